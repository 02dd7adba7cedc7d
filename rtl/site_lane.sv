// One site lane: window, correlation, peak and footprint value for the sites
// that the tracker places on it, then rank and class once the neighborhood is
// gathered. The peak goes back to the tracker as the site's correction, in the
// cycle of the scores (T0 + 8) and ahead of peak_select's register.
module site_lane
  import vcc_pkg::*;
#(
  parameter int LANE = 0,
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  config_t cfg,
  input  slot_t place_slot,
  input  logic [3:0] place_offset,
  input  logic [4:0][191:0] slab,
  output slot_t peak_slot,
  output logic [1:0] peak,
  output slot_t fresh_slot,
  output logic [15:0] fresh_value,
  input  slot_t cls_slot,
  input  logic [15:0] cls_value,
  input  logic cls_invalid,
  input  logic [159:0] cls_refs,
  output slot_t result_slot,
  output logic [1:0] result_class,
  output logic [15:0] result_value
);

  slot_t window_slot;
  logic [279:0] window;
  slot_t score_slot;
  logic [44:0] scores;
  logic [279:0] score_window;
  slot_t value_slot;
  logic [1:0] value_peak;
  logic [279:0] peak_window;
  slot_t rank_slot;
  logic [15:0] rank_value;
  logic rank_invalid;
  logic [15:0] rank_v3;
  logic [15:0] rank_v5;
  logic [15:0] rank_v8;

  // Value of the site (T0 + 3 to T0 + 11)
  window_extract u_extract (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_slot(place_slot),
    .in_offset(place_offset),
    .slab(slab),
    .out_slot(window_slot),
    .out_window(window)
  );

  correlator u_correlator (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg(cfg),
    .in_slot(window_slot),
    .in_window(window),
    .out_slot(score_slot),
    .out_scores(scores),
    .out_window(score_window)
  );

  peak_select u_peak (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_slot(score_slot),
    .in_scores(scores),
    .in_window(score_window),
    .out_slot(value_slot),
    .out_peak(value_peak),
    .out_window(peak_window),
    .next_peak(peak)
  );

  assign peak_slot = score_slot;

  footprint_integrator u_integrator (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg(cfg),
    .in_slot(value_slot),
    .in_peak(value_peak),
    .in_window(peak_window),
    .out_slot(fresh_slot),
    .out_value(fresh_value)
  );

  // Class of the site (T0 + 12 to T0 + 17)
  rank_unit u_rank (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_slot(cls_slot),
    .in_value(cls_value),
    .in_invalid(cls_invalid),
    .in_refs(cls_refs),
    .out_slot(rank_slot),
    .out_value(rank_value),
    .out_invalid(rank_invalid),
    .out_v3(rank_v3),
    .out_v5(rank_v5),
    .out_v8(rank_v8)
  );

  site_classifier u_classifier (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg(cfg),
    .in_slot(rank_slot),
    .in_value(rank_value),
    .in_invalid(rank_invalid),
    .in_v3(rank_v3),
    .in_v5(rank_v5),
    .in_v8(rank_v8),
    .out_slot(result_slot),
    .out_class(result_class),
    .out_value(result_value)
  );

endmodule
