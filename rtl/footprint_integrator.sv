// Footprint integrator of one site lane
//
// Adds up the window pixels that the footprint mask selects, with the mask moved
// to the peak offset. Stage 1 picks each tap's pixel and sums the five rows, and
// stage 2 adds the rows. Fill sites and markers leave with the invalid value.
module footprint_integrator (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  vcc_pkg::config_t cfg,
  input  vcc_pkg::slot_t in_slot,
  input  logic [1:0] in_peak,
  input  logic [279:0] in_window,
  output vcc_pkg::slot_t out_slot,
  output logic [15:0] out_value
);

  import vcc_pkg::*;

  localparam int SIDE = 5;
  localparam int COLUMNS = 7;

  // Mask copy
  logic mask_clk;
  logic [24:0] mask;

  clock_gate u_gate_mask (
    .clk(clk),
    .enable(in_slot.load || !rst_n),
    .test_enable(scan_en),
    .gated_clk(mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (!rst_n) begin
      mask <= '0;
    end else begin
      mask <= cfg.mask;
    end
  end

  // Slot pipeline
  slot_t slot_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_1 <= '0;
      out_slot <= '0;
    end else begin
      slot_1 <= in_slot;
      out_slot <= slot_1;
    end
  end

  // Stage 1 taps at the peak and row sums
  logic take_minus;
  logic take_centre;
  logic take_plus;
  logic [SIDE-1:0][10:0] row_sum_d;
  logic [SIDE-1:0][10:0] row_sum;
  logic stage_1_clk;

  assign take_minus = in_peak == 2'b11;
  assign take_plus = in_peak == 2'b01;
  assign take_centre = !take_minus && !take_plus;

  always_comb begin
    for (int i = 0; i < SIDE; i++) begin
      row_sum_d[i] = '0;
      for (int j = 0; j < SIDE; j++) begin
        logic [7:0] tap;
        tap = (in_window[8 * (COLUMNS * i + j) +: 8] & {8{take_minus}})
          | (in_window[8 * (COLUMNS * i + j + 1) +: 8] & {8{take_centre}})
          | (in_window[8 * (COLUMNS * i + j + 2) +: 8] & {8{take_plus}});
        row_sum_d[i] = row_sum_d[i] + 11'(tap & {8{mask[SIDE * i + j]}});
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
  end

  // Stage 2 value
  // A sum fits 13 bits. The three upper bits of the port repeat the invalid flag
  // instead of having flops of their own, which synthesis would merge.
  logic [12:0] value_d;
  logic [12:0] value;
  logic invalid;

  always_comb begin
    value_d = '0;
    for (int i = 0; i < SIDE; i++) begin
      value_d = value_d + 13'(row_sum[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (slot_1.valid && !slot_1.fill) begin
      value <= value_d;
      invalid <= 1'b0;
    end else begin
      value <= '1;
      invalid <= 1'b1;
    end
  end

  assign out_value = {{3{invalid}}, value};

endmodule
