// Picks a site's 5 x 7 window out of the slab. The slot and its offset are
// registered first, while the slab shifts in the site's beat. The offset is
// (x + 3) mod 8, plus 8 unless the site was placed a cycle late and a newer
// word has come in since, and the window starts at slab pixel 2 + offset.
module window_extract
  import vcc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  slot_t in_slot,
  input  logic [3:0] in_offset,
  input  logic [4:0][191:0] slab,
  output slot_t out_slot,
  output logic [279:0] out_window
);

  slot_t slot_hold;
  logic [3:0] offset_hold;
  logic [279:0] window;
  logic window_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_hold <= '0;
      out_slot <= '0;
    end else begin
      slot_hold <= in_slot;
      out_slot <= slot_hold;
    end
    offset_hold <= in_offset;
  end

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      for (int k = 0; k < 7; k++) begin
        window[8 * (7 * i + k) +: 8] = slab[i][8 * (5'd2 + 5'(offset_hold) + 5'(k)) +: 8];
      end
    end
  end

  // Fill sites and markers carry no pixels
  clock_gate u_gate_window (
    .clk(clk),
    .enable(slot_hold.valid && !slot_hold.fill),
    .test_enable(scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    out_window <= window;
  end

endmodule
