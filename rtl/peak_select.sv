// Peak offset of a site from its three correlator scores
module peak_select (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  vcc_pkg::slot_t in_slot,
  input  logic [44:0] in_scores,
  input  logic [279:0] in_window,
  output vcc_pkg::slot_t out_slot,
  output logic [1:0] out_peak,
  output logic [279:0] out_window,
  output logic [1:0] next_peak
);

  import vcc_pkg::*;

  localparam logic [1:0] PEAK_CENTRE = 2'b00;
  localparam logic [1:0] PEAK_PLUS = 2'b01;
  localparam logic [1:0] PEAK_MINUS = 2'b11;

  logic signed [14:0] score_minus;
  logic signed [14:0] score_centre;
  logic signed [14:0] score_plus;
  logic site;
  logic [1:0] peak;

  assign score_minus = in_scores[14:0];
  assign score_centre = in_scores[29:15];
  assign score_plus = in_scores[44:30];
  assign site = in_slot.valid && !in_slot.fill;

  // Strict winner, ties stay centred
  always_comb begin
    peak = PEAK_CENTRE;
    if (site) begin
      if (score_plus > score_centre && score_plus > score_minus) begin
        peak = PEAK_PLUS;
      end else if (score_minus > score_centre && score_minus > score_plus) begin
        peak = PEAK_MINUS;
      end
    end
  end

  // The tracker takes the peak ahead of the register, because at three lanes a
  // site's correction can be due in its step sums in the cycle of the scores
  assign next_peak = peak;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_slot <= '0;
      out_peak <= PEAK_CENTRE;
    end else begin
      out_slot <= in_slot;
      out_peak <= peak;
    end
  end

  // Window to the integrator
  // The window is loaded only with a site, as in the correlator's stages. Loaded
  // every cycle, its 280 flops took 0.35 mW a lane on the workload in release 4.0.
  logic window_clk;

  clock_gate u_gate_window (
    .clk(clk),
    .enable(site),
    .test_enable(scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    out_window <= in_window;
  end

endmodule
