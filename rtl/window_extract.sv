// Picks a site's 5 x 7 window out of the slab. The slot and its offset,
// (x + 3) mod 8, are registered first, while the slab shifts in the site's
// beat; the window then starts at slab pixel 2 + offset of each line.
module window_extract
  import vcc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  slot_t in_slot,
  input  logic [2:0] in_offset,
  input  logic [4:0][127:0] slab,
  output slot_t out_slot,
  output logic [279:0] out_window
);

  slot_t slot_hold;
  logic [2:0] offset_hold;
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
        window[8 * (7 * i + k) +: 8] = slab[i][8 * (4'd2 + 4'(offset_hold) + 4'(k)) +: 8];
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
