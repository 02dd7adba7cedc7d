// Behavioural model of the kit's 128 x 64 register file (one read port, one
// write port, masked writes). A read of the address written on the same edge
// is not defined by the macro: the model returns unknown data and reports an
// error, so the bench catches any such access. Until the design's reset has
// acted its enables are arbitrary, so the report starts from the first edge on
// which neither port is enabled.
module fakeregfile_128x64 (
  input  logic rclk,
  input  logic ren_in,
  input  logic [6:0] raddr_in,
  output logic [63:0] rdata_out,
  input  logic wclk,
  input  logic wen_in,
  input  logic [6:0] waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [0:127];
  logic armed = 1'b0;

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

  always @(posedge rclk) begin
    if (!ren_in && !wen_in) begin
      armed <= 1'b1;
    end
    if (ren_in) begin
      if (wen_in && raddr_in == waddr_in) begin
        rdata_out <= 'x;
        if (armed) begin
          $error("fakeregfile_128x64 %m: read and write of address %0d on one edge", raddr_in);
        end
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

endmodule
