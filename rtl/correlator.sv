// Template correlator of one site lane
//
// Scores the 5 x 5 template against the window at column offsets -1, 0 and +1.
// A +1 tap adds its pixel and a -1 tap adds the complement (255 - p), so every
// term is an unsigned byte, and a bias of -255 for each -1 tap is added at the end.
// Each score is summed by rows, then in two halves, then whole, over three stages.
module correlator (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  vcc_pkg::config_t cfg,
  input  vcc_pkg::slot_t in_slot,
  input  logic [279:0] in_window,
  output vcc_pkg::slot_t out_slot,
  output logic [44:0] out_scores,
  output logic [279:0] out_window
);

  import vcc_pkg::*;

  localparam int OFFSETS = 3;
  localparam int SIDE = 5;
  localparam int COLUMNS = 7;

  // Template copy
  logic template_clk;
  logic [24:0] template_pos;
  logic [24:0] template_neg;

  clock_gate u_gate_template (
    .clk(clk),
    .enable(in_slot.load || !rst_n),
    .test_enable(scan_en),
    .gated_clk(template_clk)
  );

  always_ff @(posedge template_clk) begin
    if (!rst_n) begin
      template_pos <= '0;
      template_neg <= '0;
    end else begin
      template_pos <= cfg.template_pos;
      template_neg <= cfg.template_neg;
    end
  end

  // Count of complemented taps
  // The count follows the template copy a cycle late, which is still a cycle before
  // the first site behind a load marker reaches stage 3.
  logic [4:0] negative_taps_d;
  logic [4:0] negative_taps;

  always_comb begin
    negative_taps_d = '0;
    for (int t = 0; t < SIDE * SIDE; t++) begin
      negative_taps_d = negative_taps_d + 5'(template_neg[t]);
    end
  end

  always_ff @(posedge clk) begin
    negative_taps <= negative_taps_d;
  end

  // Slot pipeline
  slot_t slot_1;
  slot_t slot_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_1 <= '0;
      slot_2 <= '0;
      out_slot <= '0;
    end else begin
      slot_1 <= in_slot;
      slot_2 <= slot_1;
      out_slot <= slot_2;
    end
  end

  // Stage 1 row sums
  logic [OFFSETS-1:0][SIDE-1:0][10:0] row_sum_d;
  logic [OFFSETS-1:0][SIDE-1:0][10:0] row_sum;
  logic [279:0] window_1;
  logic stage_1_clk;

  always_comb begin
    for (int d = 0; d < OFFSETS; d++) begin
      for (int i = 0; i < SIDE; i++) begin
        row_sum_d[d][i] = '0;
        for (int j = 0; j < SIDE; j++) begin
          logic [7:0] pixel;
          logic [7:0] term;
          pixel = in_window[8 * (COLUMNS * i + j + d) +: 8];
          term = (pixel & {8{template_pos[SIDE * i + j]}}) | (~pixel & {8{template_neg[SIDE * i + j]}});
          row_sum_d[d][i] = row_sum_d[d][i] + 11'(term);
        end
      end
    end
  end

  clock_gate u_gate_stage_1 (
    .clk(clk),
    .enable(in_slot.valid && !in_slot.fill),
    .test_enable(scan_en),
    .gated_clk(stage_1_clk)
  );

  always_ff @(posedge stage_1_clk) begin
    row_sum <= row_sum_d;
    window_1 <= in_window;
  end

  // Stage 2 half sums
  logic [OFFSETS-1:0][11:0] upper_half;
  logic [OFFSETS-1:0][11:0] lower_half;
  logic [279:0] window_2;
  logic stage_2_clk;

  clock_gate u_gate_stage_2 (
    .clk(clk),
    .enable(slot_1.valid && !slot_1.fill),
    .test_enable(scan_en),
    .gated_clk(stage_2_clk)
  );

  always_ff @(posedge stage_2_clk) begin
    for (int d = 0; d < OFFSETS; d++) begin
      upper_half[d] <= 12'(row_sum[d][0]) + 12'(row_sum[d][1]) + 12'(row_sum[d][2]);
      lower_half[d] <= 12'(row_sum[d][3]) + 12'(row_sum[d][4]);
    end
    window_2 <= window_1;
  end

  // Stage 3 scores
  logic stage_3_clk;

  clock_gate u_gate_stage_3 (
    .clk(clk),
    .enable(slot_2.valid && !slot_2.fill),
    .test_enable(scan_en),
    .gated_clk(stage_3_clk)
  );

  // A bias of -255 per complemented tap is written as {-n - 1, 3'b000, n} + 256 for n taps.
  // Scores are held in 14 bits and widened at the port, because |score| <= 6375.
  logic [13:0] bias;
  logic [OFFSETS-1:0][13:0] score;

  assign bias = {~6'(negative_taps), 3'b000, negative_taps};

  always_ff @(posedge stage_3_clk) begin
    for (int d = 0; d < OFFSETS; d++) begin
      score[d] <= 14'(upper_half[d]) + 14'(lower_half[d]) + bias + 14'd256;
    end
    out_window <= window_2;
  end

  always_comb begin
    for (int d = 0; d < OFFSETS; d++) begin
      out_scores[15 * d +: 15] = {score[d][13], score[d]};
    end
  end

endmodule
