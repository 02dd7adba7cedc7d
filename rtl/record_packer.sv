// Packs the sites classified in one cycle into a record beat, and closes each
// frame with its frame-end beat. The valid lanes of a cycle hold consecutive
// columns of one row and may start at any lane, so we find the lane with the
// first column and rotate the lanes into column order. Opens and shorts are
// counted per frame, and the frame-end beat carries them with the frame number.
module record_packer #(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  vcc_pkg::config_t cfg,
  input  vcc_pkg::slot_t [LANES-1:0] site_slot,
  input  logic [LANES-1:0][1:0] site_class,
  input  logic [LANES-1:0][15:0] site_value,
  input  logic [7:0] frame_errors,
  output logic beat_valid,
  output logic [63:0] beat_data,
  output logic beat_last,
  output logic cfg_loaded,
  output logic frame_done,
  output logic [15:0] frame_number,
  output logic [15:0] frame_opens,
  output logic [15:0] frame_shorts
);

  import vcc_pkg::*;

  localparam int MAX_LANES = 3;

  // Markers are present on every lane, so lane 0 stands for all
  logic frame_start;
  logic frame_end;
  logic load;

  assign frame_start = site_slot[0].frame_start;
  assign frame_end = site_slot[0].frame_end;
  assign load = site_slot[0].load;

  // Lane fields
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0] lane_first;
  logic [LANES-1:0] lane_open;
  logic [LANES-1:0] lane_short;
  logic [LANES-1:0][14:0] lane_field;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_valid[lane] = site_slot[lane].valid;
      lane_open[lane] = lane_valid[lane] && site_class[lane] == CLASS_OPEN;
      lane_short[lane] = lane_valid[lane] && site_class[lane] == CLASS_SHORT;
      lane_field[lane][14:13] = site_class[lane];
      if (site_value[lane] == VALUE_INVALID)
        lane_field[lane][12:0] = 13'h1FFF;
      else
        lane_field[lane][12:0] = site_value[lane][12:0];
    end
  end

  // The first lane is a busy lane whose left neighbor is idle or, when every
  // lane is busy, holds a higher column
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      automatic int left = (lane + LANES - 1) % LANES;
      if (LANES == 1)
        lane_first[lane] = lane_valid[lane];
      else
        lane_first[lane] = lane_valid[lane]
                           && (!lane_valid[left] || site_slot[lane].col < site_slot[left].col);
    end
  end

  // Record beat in column order
  logic [MAX_LANES-1:0][14:0] site_field;
  logic [8:0] first_row;
  logic [8:0] first_col;
  logic [63:0] record;

  always_comb begin
    site_field = '0;
    first_row = '0;
    first_col = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_first[lane]) begin
        first_row = site_slot[lane].row[8:0];
        first_col = site_slot[lane].col;
      end
    end
    for (int position = 0; position < LANES; position++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_first[(lane + LANES - position) % LANES] && lane_valid[lane])
          site_field[position] = lane_field[lane];
      end
    end
  end

  // Absent slots stay zero, which no present site reads. The beat carries no
  // count of its sites.
  assign record = {first_row, first_col, 1'b0, site_field[2], site_field[1], site_field[0]};

  // Beat selection
  logic report_all;
  logic any_site;
  logic any_fault;
  logic write_record;
  logic write_beat;
  logic [63:0] frame_end_beat;
  logic [15:0] open_count;
  logic [15:0] short_count;
  logic [15:0] number;

  assign any_site = |lane_valid;
  assign any_fault = |lane_open || |lane_short;
  assign write_record = any_site && (report_all || any_fault);
  assign write_beat = write_record || frame_end;
  assign frame_end_beat = {8'd0, frame_errors, short_count, open_count, number};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
      frame_done <= 1'b0;
      cfg_loaded <= 1'b0;
    end else begin
      beat_valid <= write_beat;
      beat_last <= frame_end;
      frame_done <= frame_end;
      cfg_loaded <= load;
    end
  end

  logic beat_clk;

  clock_gate u_gate_beat (
    .clk(clk),
    .enable(write_beat),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (frame_end)
      beat_data <= frame_end_beat;
    else
      beat_data <= record;
  end

  // The frame-end beat holds the figures that go to the status snapshot
  assign frame_number = beat_data[15:0];
  assign frame_opens = beat_data[31:16];
  assign frame_shorts = beat_data[47:32];

  // Report setting
  always_ff @(posedge clk) begin
    if (!rst_n)
      report_all <= 1'b0;
    else if (load)
      report_all <= cfg.report_all;
  end

  // Opens and shorts of the frame, saturating
  logic [1:0] new_opens;
  logic [1:0] new_shorts;
  logic [16:0] open_sum;
  logic [16:0] short_sum;
  logic count_enable;
  logic count_clk;

  always_comb begin
    new_opens = '0;
    new_shorts = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      new_opens = new_opens + {1'b0, lane_open[lane]};
      new_shorts = new_shorts + {1'b0, lane_short[lane]};
    end
  end

  assign open_sum = {1'b0, open_count} + {15'd0, new_opens};
  assign short_sum = {1'b0, short_count} + {15'd0, new_shorts};
  assign count_enable = !rst_n || frame_end || any_fault;

  clock_gate u_gate_count (
    .clk(clk),
    .enable(count_enable),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n || frame_end) begin
      open_count <= '0;
      short_count <= '0;
    end else begin
      open_count <= open_sum[16] ? 16'hFFFF : open_sum[15:0];
      short_count <= short_sum[16] ? 16'hFFFF : short_sum[15:0];
    end
  end

  // Frame number, 0 for the first frame after reset
  logic number_started;
  logic number_enable;
  logic number_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      number_started <= 1'b0;
    else if (frame_start)
      number_started <= 1'b1;
  end

  assign number_enable = !rst_n || (frame_start && number_started);

  clock_gate u_gate_number (
    .clk(clk),
    .enable(number_enable),
    .test_enable(scan_en),
    .gated_clk(number_clk)
  );

  always_ff @(posedge number_clk) begin
    if (!rst_n)
      number <= '0;
    else
      number <= number + 16'd1;
  end

endmodule
