// History RAM as in history_read_gate, with a macro whose output may change on
// every cycle
module history_read_gate_free #(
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

// Macro output taken from wd_in on every cycle, writes included
module fakeram7_256x256 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [7:0] addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  always_ff @(posedge clk) begin
    rd_out <= wd_in;
  end

endmodule
