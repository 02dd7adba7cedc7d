// 128 x 64 register file, one read and one write port on one clock. Read data
// is registered at the macro's pins, so a read returns two cycles after its
// address. A read and a write of one address on the same edge is not defined
// by the macro and must never be issued.
module ram_1r1w_128x64 (
  input  logic clk,
  input  logic read_enable,
  input  logic [6:0] read_address,
  output logic [63:0] read_data,
  input  logic write_enable,
  input  logic [6:0] write_address,
  input  logic [63:0] write_data
);

  logic [63:0] macro_read_data;

  fakeregfile_128x64 u_macro (
    .rclk(clk),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .rdata_out(macro_read_data),
    .wclk(clk),
    .wen_in(write_enable),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}})
  );

  always_ff @(posedge clk) begin
    read_data <= macro_read_data;
  end

endmodule
