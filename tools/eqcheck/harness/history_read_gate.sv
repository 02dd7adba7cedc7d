// History RAM with its macro replaced by the read behaviour alone, seen at one
// bit of the read data. The proof runs once for each bit, because eqcheck finds
// no relation between the registers with two or more bits in view (exit 2).
module history_read_gate #(
  parameter int BIT = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic enable,
  input  logic write_enable,
  input  logic [7:0] address,
  input  logic [255:0] write_data,
  output logic read_bit
);

  logic [255:0] read_data;
  logic read_pending;
  logic read_returned;

  ram_1p_256x256 u_ram (
    .clk(clk),
    .scan_en(scan_en),
    .enable(enable),
    .write_enable(write_enable),
    .address(address),
    .write_data(write_data),
    .read_data(read_data)
  );

  // Read data shown from the first return on
  //
  // Until a read has returned, the register and the macro output each hold a
  // power-up value, and the mutant copies one into the other on a write. The
  // output is held at 0 over that stretch, so the claim starts at the first read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_returned <= 1'b0;
    end else begin
      read_pending <= enable && !write_enable;
      read_returned <= read_returned || read_pending;
    end
  end

  assign read_bit = read_returned && read_data[BIT];

endmodule

// The macro's read port as the kit's model has it. A read returns any value and
// a write leaves the output as it was. The value comes from wd_in, which the
// macro ignores on a read, so it stands for every possible content of the array.
module fakeram7_256x256 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [7:0] addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= wd_in;
    end
  end

endmodule
