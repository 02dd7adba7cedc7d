// Classifies a site by the band of half width m + OFFSET around v5, where
// m = (K * (v8 - v3)) >> 2. The band's clamps at 0 and 65535 never change the
// outcome for a 16-bit value, and with the shift taken exactly both tests come
// to 4 * |value - v5| > K * v8 - K * v3 + 4 * OFFSET. The first stage forms the
// two sides of that test and the second compares them.
module site_classifier (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  vcc_pkg::config_t cfg,
  input  vcc_pkg::slot_t in_slot,
  input  logic [15:0] in_value,
  input  logic in_invalid,
  input  logic [15:0] in_v3,
  input  logic [15:0] in_v5,
  input  logic [15:0] in_v8,
  output vcc_pkg::slot_t out_slot,
  output logic [1:0] out_class,
  output logic [15:0] out_value
);

  import vcc_pkg::*;

  // Threshold settings
  logic [3:0] spread;
  logic [15:0] offset;
  logic settings_enable;
  logic settings_clk;

  assign settings_enable = (!in_slot.valid && in_slot.load) || !rst_n;

  clock_gate u_gate_settings (.clk(clk), .enable(settings_enable), .test_enable(scan_en), .gated_clk(settings_clk));

  always_ff @(posedge settings_clk) begin
    if (!rst_n) begin
      spread <= '0;
      offset <= '0;
    end else begin
      spread <= cfg.k;
      offset <= cfg.offset;
    end
  end

  // Both sides of the test
  logic below;
  logic [15:0] distance;
  logic [20:0] band;
  logic [20:0] spread_low;
  logic [20:0] band_q;
  logic [20:0] spread_low_q;
  logic [15:0] distance_q;
  logic below_q;
  slot_t slot_q;
  logic [15:0] value_q;
  logic invalid_q;

  assign below = in_value < in_v5;
  assign distance = below ? in_v5 - in_value : in_value - in_v5;
  assign band = {17'd0, spread} * {5'd0, in_v8} + {3'd0, offset, 2'b00};
  assign spread_low = {17'd0, spread} * {5'd0, in_v3};

  // Both sides and the value load only with a site
  logic test_clk;

  clock_gate u_gate_test (.clk(clk), .enable(in_slot.valid), .test_enable(scan_en), .gated_clk(test_clk));

  always_ff @(posedge test_clk) begin
    band_q <= band;
    spread_low_q <= spread_low;
    distance_q <= distance;
    below_q <= below;
    value_q <= in_value;
  end

  always_ff @(posedge clk) begin
    slot_q <= in_slot;
    invalid_q <= in_invalid;
    if (!rst_n) begin
      slot_q.valid <= 1'b0;
      slot_q.frame_start <= 1'b0;
      slot_q.load <= 1'b0;
      slot_q.frame_end <= 1'b0;
      invalid_q <= 1'b1;
    end
  end

  // Class
  logic outside;
  logic [1:0] site_class;

  assign outside = spread_low_q + {3'd0, distance_q, 2'b00} > band_q;

  always_comb begin
    if (!slot_q.valid || invalid_q) begin
      site_class = CLASS_UNCLASSIFIED;
    end else if (!outside) begin
      site_class = CLASS_NORMAL;
    end else if (below_q) begin
      site_class = CLASS_OPEN;
    end else begin
      site_class = CLASS_SHORT;
    end
  end

  logic value_clk;

  clock_gate u_gate_value (.clk(clk), .enable(slot_q.valid), .test_enable(scan_en), .gated_clk(value_clk));

  always_ff @(posedge value_clk) begin
    out_value <= value_q;
  end

  always_ff @(posedge clk) begin
    out_class <= site_class;
    out_slot <= slot_q;
    if (!rst_n) begin
      out_slot.valid <= 1'b0;
      out_slot.frame_start <= 1'b0;
      out_slot.load <= 1'b0;
      out_slot.frame_end <= 1'b0;
      out_class <= CLASS_UNCLASSIFIED;
    end
  end

endmodule
