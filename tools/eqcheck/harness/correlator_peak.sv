// Correlator and peak select of one lane, connected as in site_lane
module correlator_peak (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  vcc_pkg::config_t cfg,
  input  vcc_pkg::slot_t in_slot,
  input  logic [279:0] in_window,
  output vcc_pkg::slot_t out_slot,
  output logic [1:0] out_peak,
  output logic [279:0] out_window,
  output logic [1:0] next_peak
);

  vcc_pkg::slot_t score_slot;
  logic [44:0] scores;
  logic [279:0] score_window;

  correlator u_correlator (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg(cfg),
    .in_slot(in_slot),
    .in_window(in_window),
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
    .out_slot(out_slot),
    .out_peak(out_peak),
    .out_window(out_window),
    .next_peak(next_peak)
  );

endmodule
