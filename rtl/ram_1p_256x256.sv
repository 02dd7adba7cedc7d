// 256 x 256 single-port SRAM. Read data is registered at the macro's pins, so
// a read returns two cycles after its address. The macro's output changes only
// on a read, so the register loads only in the cycle after one.
module ram_1p_256x256 (
  input  logic clk,
  input  logic scan_en,
  input  logic enable,
  input  logic write_enable,
  input  logic [7:0] address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic [255:0] macro_read_data;

  fakeram7_256x256 u_macro (
    .clk(clk),
    .ce_in(enable),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(macro_read_data)
  );

  logic read_issued;
  logic read_clk;

  always_ff @(posedge clk) begin
    read_issued <= enable && !write_enable;
  end

  clock_gate u_gate_read (.clk(clk), .enable(read_issued), .test_enable(scan_en), .gated_clk(read_clk));

  always_ff @(posedge read_clk) begin
    read_data <= macro_read_data;
  end

endmodule
