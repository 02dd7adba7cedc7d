// Lampasas-VCC voltage-contrast site classifier
module lampasas_vcc
  import vcc_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic clk,
  input  logic pclk,
  input  logic rst_n,
  input  logic presetn,
  input  logic [63:0] s_axis_pix_tdata,
  input  logic s_axis_pix_tvalid,
  input  logic s_axis_pix_tuser,
  input  logic s_axis_pix_tlast,
  output logic [63:0] m_axis_rec_tdata,
  output logic m_axis_rec_tvalid,
  output logic m_axis_rec_tlast,
  input  logic m_axis_rec_tready,
  input  logic [11:0] paddr,
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  logic core_rst_n;
  logic apb_rst_n;

  // Pixel path
  logic read_valid;
  logic read_first;
  logic [6:0] read_col;
  logic beat_valid;
  logic beat_first;
  logic beat_start;
  logic beat_end;
  logic beat_mid_line;
  logic beat_long_line;
  logic [6:0] beat_col;
  logic [63:0] beat_data;
  logic [4:0][63:0] lines;
  logic lines_valid;
  logic lines_stale;
  logic [4:0][191:0] slab;

  // Sites
  slot_t [LANES-1:0] place_slot;
  logic [LANES-1:0][3:0] place_offset;
  slot_t [LANES-1:0] peak_slot;
  logic [LANES-1:0][1:0] peak;
  slot_t [LANES-1:0] fresh_slot;
  logic [LANES-1:0][15:0] fresh_value;
  slot_t [LANES-1:0] cls_slot;
  logic [LANES-1:0][15:0] cls_value;
  logic [LANES-1:0] cls_invalid;
  logic [LANES-1:0][159:0] cls_refs;
  slot_t [LANES-1:0] result_slot;
  logic [LANES-1:0][1:0] result_class;
  logic [LANES-1:0][15:0] result_value;

  // Records
  logic beat_out_valid;
  logic [63:0] beat_out_data;
  logic beat_out_last;
  logic [7:0] frame_errors;
  logic [15:0] framing_errors;
  logic [15:0] dropped_records;
  logic [15:0] dropped_frames;
  logic cfg_loaded;
  logic frame_done;
  logic [15:0] frame_number;
  logic [15:0] frame_opens;
  logic [15:0] frame_shorts;

  // Configuration and status
  config_t cfg;
  config_t committed;
  logic commit_request;
  logic commit_released;
  logic commit_ack;
  logic core_restarted;
  logic cfg_request;
  logic cfg_take;
  logic status_request;
  status_t status_snapshot;
  logic status_ack;

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

  // Resets
  reset_sync u_reset_core (
    .clk(clk),
    .reset_pin_n(rst_n),
    .test_mode(test_mode),
    .reset_n(core_rst_n)
  );

  reset_sync u_reset_apb (
    .clk(pclk),
    .reset_pin_n(presetn),
    .test_mode(test_mode),
    .reset_n(apb_rst_n)
  );

  // Front end
  pixel_in u_pixel_in (
    .clk(clk),
    .rst_n(core_rst_n),
    .s_axis_pix_tdata(s_axis_pix_tdata),
    .s_axis_pix_tvalid(s_axis_pix_tvalid),
    .s_axis_pix_tuser(s_axis_pix_tuser),
    .s_axis_pix_tlast(s_axis_pix_tlast),
    .read_valid(read_valid),
    .read_first(read_first),
    .read_col(read_col),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_start(beat_start),
    .beat_end(beat_end),
    .beat_mid_line(beat_mid_line),
    .beat_long_line(beat_long_line),
    .beat_col(beat_col),
    .beat_data(beat_data)
  );

  line_buffers u_line_buffers (
    .clk(clk),
    .rst_n(core_rst_n),
    .read_valid(read_valid),
    .read_first(read_first),
    .read_col(read_col),
    .beat_valid(beat_valid),
    .beat_col(beat_col),
    .beat_data(beat_data),
    .lines(lines),
    .lines_valid(lines_valid),
    .lines_stale(lines_stale)
  );

  window_slab u_window (
    .clk(clk),
    .scan_en(scan_en),
    .lines(lines),
    .lines_valid(lines_valid),
    .lines_stale(lines_stale),
    .slab(slab)
  );

  lattice_tracker #(
    .LANES(LANES)
  ) u_tracker (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .cfg(cfg),
    .cfg_request(cfg_request),
    .cfg_take(cfg_take),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_start(beat_start),
    .beat_end(beat_end),
    .beat_mid_line(beat_mid_line),
    .beat_long_line(beat_long_line),
    .beat_col(beat_col),
    .peak_slot(peak_slot),
    .peak(peak),
    .place_slot(place_slot),
    .place_offset(place_offset),
    .framing_errors(framing_errors),
    .frame_errors(frame_errors)
  );

  // Lanes
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    site_lane #(
      .LANE(i),
      .LANES(LANES)
    ) u_lane (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .cfg(cfg),
      .place_slot(place_slot[i]),
      .place_offset(place_offset[i]),
      .slab(slab),
      .peak_slot(peak_slot[i]),
      .peak(peak[i]),
      .fresh_slot(fresh_slot[i]),
      .fresh_value(fresh_value[i]),
      .cls_slot(cls_slot[i]),
      .cls_value(cls_value[i]),
      .cls_invalid(cls_invalid[i]),
      .cls_refs(cls_refs[i]),
      .result_slot(result_slot[i]),
      .result_class(result_class[i]),
      .result_value(result_value[i])
    );
  end

  neighbor_gather #(
    .LANES(LANES)
  ) u_gather (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .cfg(cfg),
    .fresh_slot(fresh_slot),
    .fresh_value(fresh_value),
    .cls_slot(cls_slot),
    .cls_value(cls_value),
    .cls_invalid(cls_invalid),
    .cls_refs(cls_refs)
  );

  // Records
  record_packer #(
    .LANES(LANES)
  ) u_packer (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .cfg(cfg),
    .site_slot(result_slot),
    .site_class(result_class),
    .site_value(result_value),
    .frame_errors(frame_errors),
    .beat_valid(beat_out_valid),
    .beat_data(beat_out_data),
    .beat_last(beat_out_last),
    .cfg_loaded(cfg_loaded),
    .frame_done(frame_done),
    .frame_number(frame_number),
    .frame_opens(frame_opens),
    .frame_shorts(frame_shorts)
  );

  record_fifo u_fifo (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .beat_valid(beat_out_valid),
    .beat_data(beat_out_data),
    .beat_last(beat_out_last),
    .m_axis_rec_tdata(m_axis_rec_tdata),
    .m_axis_rec_tvalid(m_axis_rec_tvalid),
    .m_axis_rec_tready(m_axis_rec_tready),
    .m_axis_rec_tlast(m_axis_rec_tlast),
    .dropped_records(dropped_records),
    .dropped_frames(dropped_frames)
  );

  // Configuration and status
  apb_regs #(
    .LANES(LANES)
  ) u_apb (
    .pclk(pclk),
    .rst_n(apb_rst_n),
    .scan_en(scan_en),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .commit_request(commit_request),
    .commit_released(commit_released),
    .committed(committed),
    .commit_ack(commit_ack),
    .core_restarted(core_restarted),
    .status_request(status_request),
    .status_snapshot(status_snapshot),
    .status_ack(status_ack)
  );

  config_sync u_config (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .commit_request(commit_request),
    .commit_released(commit_released),
    .committed(committed),
    .commit_ack(commit_ack),
    .core_restarted(core_restarted),
    .cfg_request(cfg_request),
    .cfg_take(cfg_take),
    .cfg(cfg),
    .cfg_loaded(cfg_loaded),
    .frame_done(frame_done),
    .frame_number(frame_number),
    .frame_opens(frame_opens),
    .frame_shorts(frame_shorts),
    .framing_errors(framing_errors),
    .dropped_records(dropped_records),
    .dropped_frames(dropped_frames),
    .status_request(status_request),
    .status_snapshot(status_snapshot),
    .status_ack(status_ack)
  );

endmodule
