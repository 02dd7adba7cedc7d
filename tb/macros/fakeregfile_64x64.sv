// Behavioural model of the kit's 64 x 64 register file (one read port, one
// write port, masked writes). A read of the address written on the same edge
// is not defined by the macro: the model returns unknown data and reports an
// error, so the bench catches any such access.
module fakeregfile_64x64 (
  input  logic rclk,
  input  logic ren_in,
  input  logic [5:0] raddr_in,
  output logic [63:0] rdata_out,
  input  logic wclk,
  input  logic wen_in,
  input  logic [5:0] waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [0:63];

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && raddr_in == waddr_in) begin
        rdata_out <= 'x;
        $error("fakeregfile_64x64 %m: read and write of address %0d on one edge", raddr_in);
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

endmodule
