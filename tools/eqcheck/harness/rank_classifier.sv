// Rank unit and classifier of one lane, connected as in site_lane
module rank_classifier (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  vcc_pkg::config_t cfg,
  input  vcc_pkg::slot_t in_slot,
  input  logic [15:0] in_value,
  input  logic in_invalid,
  input  logic [159:0] in_refs,
  output vcc_pkg::slot_t out_slot,
  output logic [1:0] out_class,
  output logic [15:0] out_value
);

  vcc_pkg::slot_t rank_slot;
  logic [15:0] rank_value;
  logic rank_invalid;
  logic [15:0] rank_v3;
  logic [15:0] rank_v5;
  logic [15:0] rank_v8;

  rank_unit u_rank (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_slot(in_slot),
    .in_value(in_value),
    .in_invalid(in_invalid),
    .in_refs(in_refs),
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
    .out_slot(out_slot),
    .out_class(out_class),
    .out_value(out_value)
  );

endmodule
