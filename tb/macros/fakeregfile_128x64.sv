// Behavioural model of the kit's 128 x 64 register file (one read port, one
// write port, masked writes). The kit has no behavioural model of these two
// ports, so the read port follows the kit's single-port models: a read
// returns the addressed word, and an edge without a read gives unknown data.
// A read of the address written on the same edge is not defined by the
// macro: the model returns unknown data and reports an error, so the bench
// catches any such access. Until the design's reset has acted its enables are
// arbitrary, so the report starts from the first edge on which neither port
// is enabled.
//
// Unknown data is X in a four-state simulator. A two-state one turns the X
// into a constant, so the word is also scrambled by a generator that moves on
// every read edge: no word that the port held before can match it.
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
  logic [63:0] scramble_state = 64'hC2B2_AE3D_27D4_EB4F;

  // Galois shift register of the polynomial x^64 + x^4 + x^3 + x + 1
  function automatic logic [63:0] scramble_step(input logic [63:0] state);
    if (state == 64'd0) return 64'hC2B2_AE3D_27D4_EB4F;
    return {state[62:0], 1'b0} ^ (state[63] ? 64'h1B : 64'h0);
  endfunction

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

  always @(posedge rclk) begin
    scramble_state <= scramble_step(scramble_state);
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
    end else begin
      rdata_out <= scramble_step(scramble_state) ^ {64{1'bx}};
    end
  end

endmodule
