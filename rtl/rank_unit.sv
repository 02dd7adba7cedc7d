// Picks the 3rd, 5th and 8th smallest of a site's ten reference values. The
// first stage compares every pair, the second counts for each value how many
// sort ahead of it (ties go to the lower index, so duplicates count), and the
// third selects the values whose counts are 2, 4 and 7.
module rank_unit (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  vcc_pkg::slot_t in_slot,
  input  logic [15:0] in_value,
  input  logic in_invalid,
  input  logic [159:0] in_refs,
  output vcc_pkg::slot_t out_slot,
  output logic [15:0] out_value,
  output logic out_invalid,
  output logic [15:0] out_v3,
  output logic [15:0] out_v5,
  output logic [15:0] out_v8
);

  import vcc_pkg::*;

  localparam int PAIRS = REFS * (REFS - 1) / 2;

  // The bit of pair (a, b) with a < b is set when value a sorts ahead of value b
  function automatic int pair_index(input int a, input int b);
    return a * REFS - a * (a + 1) / 2 + b - a - 1;
  endfunction

  // Pairwise order
  logic [PAIRS-1:0] order;
  logic [PAIRS-1:0] order_q;
  logic [159:0] refs_q1;
  slot_t slot_q1;
  logic [15:0] value_q1;
  logic invalid_q1;

  always_comb begin
    for (int a = 0; a < REFS; a++) begin
      for (int b = a + 1; b < REFS; b++) begin
        order[pair_index(a, b)] = in_refs[16*a +: 16] <= in_refs[16*b +: 16];
      end
    end
  end

  // Each stage's values load only with a site. Clocked every cycle, the three
  // stages' 1,473 flops took 1.5 mW over the lanes on the workload in release 4.0.
  logic stage_1_clk;

  clock_gate u_gate_stage_1 (
    .clk(clk),
    .enable(in_slot.valid),
    .test_enable(scan_en),
    .gated_clk(stage_1_clk)
  );

  always_ff @(posedge stage_1_clk) begin
    order_q <= order;
    refs_q1 <= in_refs;
    value_q1 <= in_value;
  end

  always_ff @(posedge clk) begin
    slot_q1 <= in_slot;
    invalid_q1 <= in_invalid;
    if (!rst_n) begin
      slot_q1.valid <= 1'b0;
      slot_q1.frame_start <= 1'b0;
      slot_q1.load <= 1'b0;
      slot_q1.frame_end <= 1'b0;
      invalid_q1 <= 1'b1;
    end
  end

  // Rank of each value
  logic [REFS-1:0] pick_3;
  logic [REFS-1:0] pick_5;
  logic [REFS-1:0] pick_8;
  logic [REFS-1:0] pick_3_q;
  logic [REFS-1:0] pick_5_q;
  logic [REFS-1:0] pick_8_q;
  logic [159:0] refs_q2;
  slot_t slot_q2;
  logic [15:0] value_q2;
  logic invalid_q2;

  always_comb begin
    for (int a = 0; a < REFS; a++) begin
      logic [3:0] ahead;
      ahead = '0;
      for (int b = 0; b < REFS; b++) begin
        if (b < a) begin
          ahead = ahead + 4'(order_q[pair_index(b, a)]);
        end else if (b > a) begin
          ahead = ahead + 4'(!order_q[pair_index(a, b)]);
        end
      end
      pick_3[a] = ahead == 4'd2;
      pick_5[a] = ahead == 4'd4;
      pick_8[a] = ahead == 4'd7;
    end
  end

  logic stage_2_clk;

  clock_gate u_gate_stage_2 (
    .clk(clk),
    .enable(slot_q1.valid),
    .test_enable(scan_en),
    .gated_clk(stage_2_clk)
  );

  always_ff @(posedge stage_2_clk) begin
    pick_3_q <= pick_3;
    pick_5_q <= pick_5;
    pick_8_q <= pick_8;
    refs_q2 <= refs_q1;
    value_q2 <= value_q1;
  end

  always_ff @(posedge clk) begin
    slot_q2 <= slot_q1;
    // Zero value: a blanked site, left unclassified
    invalid_q2 <= invalid_q1 || value_q1 == '0;
    if (!rst_n) begin
      slot_q2.valid <= 1'b0;
      slot_q2.frame_start <= 1'b0;
      slot_q2.load <= 1'b0;
      slot_q2.frame_end <= 1'b0;
      invalid_q2 <= 1'b1;
    end
  end

  // One-hot select
  logic [15:0] v3;
  logic [15:0] v5;
  logic [15:0] v8;

  always_comb begin
    v3 = '0;
    v5 = '0;
    v8 = '0;
    for (int a = 0; a < REFS; a++) begin
      v3 = v3 | ({16{pick_3_q[a]}} & refs_q2[16*a +: 16]);
      v5 = v5 | ({16{pick_5_q[a]}} & refs_q2[16*a +: 16]);
      v8 = v8 | ({16{pick_8_q[a]}} & refs_q2[16*a +: 16]);
    end
  end

  logic stage_3_clk;

  clock_gate u_gate_stage_3 (
    .clk(clk),
    .enable(slot_q2.valid),
    .test_enable(scan_en),
    .gated_clk(stage_3_clk)
  );

  always_ff @(posedge stage_3_clk) begin
    out_v3 <= v3;
    out_v5 <= v5;
    out_v8 <= v8;
    out_value <= value_q2;
  end

  always_ff @(posedge clk) begin
    out_slot <= slot_q2;
    out_invalid <= invalid_q2;
    if (!rst_n) begin
      out_slot.valid <= 1'b0;
      out_slot.frame_start <= 1'b0;
      out_slot.load <= 1'b0;
      out_slot.frame_end <= 1'b0;
      out_invalid <= 1'b1;
    end
  end

endmodule
