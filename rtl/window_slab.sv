// Last three words of the five window lines, shifted on each beat. Line 0 is
// the oldest (y - 4), line 4 the live one; in each 192-bit slab line the
// oldest word is in bits 63:0 and the newest word in bits 191:128. The third
// word serves sites that the tracker places a cycle late.
module window_slab (
  input  logic clk,
  input  logic scan_en,
  input  logic [4:0][63:0] lines,
  input  logic lines_valid,
  input  logic lines_stale,
  output logic [4:0][191:0] slab
);

  logic [4:0][63:0] newest;
  logic [4:0][63:0] previous;
  logic [4:0][63:0] oldest;
  logic [4:0][63:0] incoming;
  logic slab_clk;

  // The stored line y - 1 is stale after a line of one beat: that beat was the
  // live word of the column before, which the slab still holds.
  always_comb begin
    incoming = lines;
    if (lines_stale) begin
      incoming[3] = newest[4];
    end
  end

  clock_gate u_gate_slab (
    .clk(clk),
    .enable(lines_valid),
    .test_enable(scan_en),
    .gated_clk(slab_clk)
  );

  always_ff @(posedge slab_clk) begin
    newest <= incoming;
    previous <= newest;
    oldest <= previous;
  end

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      slab[i] = {newest[i], previous[i], oldest[i]};
    end
  end

endmodule
