// site_classifier with v3 and v8 taken in order from two free inputs, as the
// rank unit delivers them for a valid site
module classifier_ordered (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  vcc_pkg::config_t cfg,
  input  vcc_pkg::slot_t in_slot,
  input  logic [15:0] in_value,
  input  logic in_invalid,
  input  logic [15:0] in_low,
  input  logic [15:0] in_v5,
  input  logic [15:0] in_high,
  output vcc_pkg::slot_t out_slot,
  output logic [1:0] out_class,
  output logic [15:0] out_value
);

  logic [15:0] v3;
  logic [15:0] v8;

  assign v3 = (in_low <= in_high) ? in_low : in_high;
  assign v8 = (in_low <= in_high) ? in_high : in_low;

  site_classifier u_classifier (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg(cfg),
    .in_slot(in_slot),
    .in_value(in_value),
    .in_invalid(in_invalid),
    .in_v3(v3),
    .in_v5(in_v5),
    .in_v8(v8),
    .out_slot(out_slot),
    .out_class(out_class),
    .out_value(out_value)
  );

endmodule
