// APB register file of the block. Configuration writes go to staging registers,
// and an accepted commit copies them into the committed set and runs a
// four-phase handshake with the core, during which configuration writes are
// refused. Status snapshots from the core are loaded into the status registers
// all on one edge when their synchronized request rises.
module apb_regs #(
  parameter int LANES = 2
) (
  input  logic pclk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [11:0] paddr,
  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,
  output logic commit_request,
  output logic commit_released,
  output vcc_pkg::config_t committed,
  input  logic commit_ack,
  input  logic core_restarted,
  input  logic status_request,
  input  vcc_pkg::status_t status_snapshot,
  output logic status_ack
);

  import vcc_pkg::*;

  // Word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_COMMIT = 10'h002;
  localparam logic [9:0] ADDR_ORIGIN = 10'h004;
  localparam logic [9:0] ADDR_PITCH = 10'h005;
  localparam logic [9:0] ADDR_GAIN = 10'h006;
  localparam logic [9:0] ADDR_SITES = 10'h007;
  localparam logic [9:0] ADDR_ROWS = 10'h008;
  localparam logic [9:0] ADDR_ROW_FIRST = 10'h009;
  localparam logic [9:0] ADDR_ROW_PITCH = 10'h00A;
  localparam logic [9:0] ADDR_REPEAT = 10'h00B;
  localparam logic [9:0] ADDR_K = 10'h00C;
  localparam logic [9:0] ADDR_OFFSET = 10'h00D;
  localparam logic [9:0] ADDR_TEMPLATE_POS = 10'h00E;
  localparam logic [9:0] ADDR_TEMPLATE_NEG = 10'h00F;
  localparam logic [9:0] ADDR_MASK = 10'h010;
  localparam logic [9:0] ADDR_FRAME = 10'h020;
  localparam logic [9:0] ADDR_OPENS = 10'h021;
  localparam logic [9:0] ADDR_SHORTS = 10'h022;
  localparam logic [9:0] ADDR_FRAMING_ERRORS = 10'h023;
  localparam logic [9:0] ADDR_DROPPED_RECORDS = 10'h024;
  localparam logic [9:0] ADDR_DROPPED_FRAMES = 10'h025;

  localparam logic [31:0] ID_VALUE = {16'h4C56, 8'h04, 8'(LANES)};

  // Commit limits that follow from the lane count (10.6 for MIN_STEP)
  localparam logic [15:0] MIN_STEP = LANES == 1 ? 16'd512 : LANES == 2 ? 16'd256 : 16'd171;
  localparam logic [8:0] MAX_SITES = LANES == 3 ? 9'd384 : 9'd256;

  // Transfer decode
  logic [9:0] word;
  logic write_access;
  logic config_address;
  logic commit_pending;
  logic rules_met;
  logic write_error;
  logic write_ok;
  logic commit_write;
  logic commit_accept;

  assign word = paddr[11:2];
  assign write_access = rst_n && psel && penable && pwrite;
  assign config_address = word == ADDR_CTRL || (word >= ADDR_ORIGIN && word <= ADDR_MASK);
  assign commit_write = write_access && word == ADDR_COMMIT && !commit_pending && pwdata[0];

  always_comb begin
    if (word == ADDR_COMMIT || config_address)
      write_error = commit_pending || (word == ADDR_COMMIT && pwdata[0] && !rules_met);
    else
      write_error = 1'b1;
  end

  assign write_ok = write_access && !write_error;
  assign commit_accept = commit_write && rules_met;

  assign pready = rst_n;
  assign pslverr = write_access && write_error;

  // Staging registers
  logic ctrl_enable;
  logic ctrl_report_all;
  logic [15:0] origin;
  logic [15:0] pitch;
  logic [15:0] gain;
  logic [8:0] sites;
  logic [9:0] rows;
  logic [7:0] row_first;
  logic [7:0] row_pitch;
  logic [4:0] repeat_rows;
  logic [3:0] k;
  logic [15:0] offset;
  logic [24:0] template_pos;
  logic [24:0] template_neg;
  logic [24:0] mask;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      ctrl_report_all <= 1'b0;
      repeat_rows <= 5'd4;
      k <= 4'd4;
    end else if (write_ok) begin
      if (word == ADDR_CTRL) begin
        ctrl_enable <= pwdata[0];
        ctrl_report_all <= pwdata[1];
      end
      if (word == ADDR_REPEAT)
        repeat_rows <= pwdata[4:0];
      if (word == ADDR_K)
        k <= pwdata[3:0];
    end
  end

  logic origin_clk;
  logic pitch_clk;
  logic gain_clk;
  logic sites_clk;
  logic rows_clk;
  logic row_first_clk;
  logic row_pitch_clk;
  logic offset_clk;
  logic template_pos_clk;
  logic template_neg_clk;
  logic mask_clk;

  clock_gate u_gate_origin (
    .clk(pclk),
    .enable(!rst_n || (write_ok && word == ADDR_ORIGIN)),
    .test_enable(scan_en),
    .gated_clk(origin_clk)
  );

  always_ff @(posedge origin_clk) begin
    if (!rst_n)
      origin <= 16'h00C0;
    else
      origin <= pwdata[15:0];
  end

  clock_gate u_gate_pitch (
    .clk(pclk),
    .enable(!rst_n || (write_ok && word == ADDR_PITCH)),
    .test_enable(scan_en),
    .gated_clk(pitch_clk)
  );

  always_ff @(posedge pitch_clk) begin
    if (!rst_n)
      pitch <= 16'h0200;
    else
      pitch <= pwdata[15:0];
  end

  clock_gate u_gate_gain (
    .clk(pclk),
    .enable(!rst_n || (write_ok && word == ADDR_GAIN)),
    .test_enable(scan_en),
    .gated_clk(gain_clk)
  );

  always_ff @(posedge gain_clk) begin
    if (!rst_n)
      gain <= 16'h0008;
    else
      gain <= pwdata[15:0];
  end

  clock_gate u_gate_sites (
    .clk(pclk),
    .enable(!rst_n || (write_ok && word == ADDR_SITES)),
    .test_enable(scan_en),
    .gated_clk(sites_clk)
  );

  always_ff @(posedge sites_clk) begin
    if (!rst_n)
      sites <= 9'd64;
    else
      sites <= pwdata[8:0];
  end

  clock_gate u_gate_rows (
    .clk(pclk),
    .enable(!rst_n || (write_ok && word == ADDR_ROWS)),
    .test_enable(scan_en),
    .gated_clk(rows_clk)
  );

  always_ff @(posedge rows_clk) begin
    if (!rst_n)
      rows <= 10'd16;
    else
      rows <= pwdata[9:0];
  end

  clock_gate u_gate_row_first (
    .clk(pclk),
    .enable(!rst_n || (write_ok && word == ADDR_ROW_FIRST)),
    .test_enable(scan_en),
    .gated_clk(row_first_clk)
  );

  always_ff @(posedge row_first_clk) begin
    if (!rst_n)
      row_first <= 8'd2;
    else
      row_first <= pwdata[7:0];
  end

  clock_gate u_gate_row_pitch (
    .clk(pclk),
    .enable(!rst_n || (write_ok && word == ADDR_ROW_PITCH)),
    .test_enable(scan_en),
    .gated_clk(row_pitch_clk)
  );

  always_ff @(posedge row_pitch_clk) begin
    if (!rst_n)
      row_pitch <= 8'd8;
    else
      row_pitch <= pwdata[7:0];
  end

  clock_gate u_gate_offset (
    .clk(pclk),
    .enable(!rst_n || (write_ok && word == ADDR_OFFSET)),
    .test_enable(scan_en),
    .gated_clk(offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    if (!rst_n)
      offset <= 16'h0040;
    else
      offset <= pwdata[15:0];
  end

  clock_gate u_gate_template_pos (
    .clk(pclk),
    .enable(!rst_n || (write_ok && word == ADDR_TEMPLATE_POS)),
    .test_enable(scan_en),
    .gated_clk(template_pos_clk)
  );

  always_ff @(posedge template_pos_clk) begin
    if (!rst_n)
      template_pos <= 25'd0;
    else
      template_pos <= pwdata[24:0];
  end

  clock_gate u_gate_template_neg (
    .clk(pclk),
    .enable(!rst_n || (write_ok && word == ADDR_TEMPLATE_NEG)),
    .test_enable(scan_en),
    .gated_clk(template_neg_clk)
  );

  always_ff @(posedge template_neg_clk) begin
    if (!rst_n)
      template_neg <= 25'd0;
    else
      template_neg <= pwdata[24:0];
  end

  clock_gate u_gate_mask (
    .clk(pclk),
    .enable(!rst_n || (write_ok && word == ADDR_MASK)),
    .test_enable(scan_en),
    .gated_clk(mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (!rst_n)
      mask <= 25'h00739C0;
    else
      mask <= pwdata[24:0];
  end

  // Commit rules, on the staging registers. The history check can only fail
  // above 256 sites, because R is at most 16 and a row then needs at most 8
  // words.
  logic [4:0] site_words;
  logic [9:0] history_words;
  logic history_fits;

  assign site_words = 5'({1'b0, sites[8:5]} + {4'd0, |sites[4:0]});
  assign history_words = 10'(repeat_rows * site_words);
  assign history_fits = MAX_SITES <= 9'd256 || history_words <= 10'd128;

  assign rules_met = pitch >= MIN_STEP && pitch <= 16'h1000
                     && gain <= 16'h0200
                     && origin >= 16'h00C0 && origin < 16'hFF40
                     && sites != 9'd0 && sites <= MAX_SITES
                     && rows != 10'd0 && rows <= 10'd512
                     && row_first >= 8'd2
                     && row_pitch >= 8'd3
                     && repeat_rows != 5'd0 && repeat_rows <= 5'd16 && history_fits
                     && (template_pos & template_neg) == 25'd0;

  // Committed set, without reset and loaded only by an accepted commit
  logic committed_clk;

  clock_gate u_gate_committed (
    .clk(pclk),
    .enable(commit_accept),
    .test_enable(scan_en),
    .gated_clk(committed_clk)
  );

  always_ff @(posedge committed_clk) begin
    committed.enable <= ctrl_enable;
    committed.report_all <= ctrl_report_all;
    committed.origin <= origin;
    committed.pitch <= pitch;
    committed.gain <= gain;
    committed.sites <= sites;
    committed.rows <= rows;
    committed.row_first <= row_first;
    committed.row_pitch <= row_pitch;
    committed.repeat_rows <= repeat_rows;
    committed.k <= k;
    committed.offset <= offset;
    committed.template_pos <= template_pos;
    committed.template_neg <= template_neg;
    committed.mask <= mask;
  end

  // Both handshakes wait three cycles after an APB reset before they act on
  // the core's levels. Until then the acknowledge of a dropped commit, or a
  // status request that was already answered, can still be in the
  // synchronizers.
  logic [1:0] reset_settle;
  logic settled;

  always_ff @(posedge pclk) begin
    if (!rst_n)
      reset_settle <= '0;
    else if (!settled)
      reset_settle <= reset_settle + 2'd1;
  end

  assign settled = reset_settle == 2'd3;

  // Commit handshake. After the acknowledge the request falls, and the commit
  // stays released until the acknowledge has fallen. A core reset in that
  // time clears the acknowledge before the core has the set again, so the
  // commit also waits for core_restarted to fall, which it does when the core
  // takes the set again. The acknowledge must read low on two edges, because
  // it falls on the clk edge on which core_restarted rises, and their
  // synchronizers can resolve a cycle apart.
  logic ack_sync;
  logic ack_low;
  logic restarted_sync;
  logic commit_refused;

  assign commit_pending = commit_request || commit_released;

  sync_2ff u_sync_commit_ack (
    .clk(pclk),
    .d(commit_ack),
    .q(ack_sync)
  );

  sync_2ff u_sync_core_restarted (
    .clk(pclk),
    .d(core_restarted),
    .q(restarted_sync)
  );

  always_ff @(posedge pclk) begin
    ack_low <= !ack_sync;
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      commit_request <= 1'b0;
      commit_released <= 1'b0;
    end else if (commit_accept) begin
      commit_request <= 1'b1;
    end else if (commit_request && ack_sync && settled) begin
      commit_request <= 1'b0;
      commit_released <= 1'b1;
    end else if (commit_released && !ack_sync && ack_low && !restarted_sync) begin
      commit_released <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n)
      commit_refused <= 1'b0;
    else if (commit_write)
      commit_refused <= !rules_met;
  end

  // Status registers, loaded together when the synchronized request rises
  logic request_sync;
  logic status_load;
  logic status_clk;
  status_t status;

  sync_2ff u_sync_status_request (
    .clk(pclk),
    .d(status_request),
    .q(request_sync)
  );

  assign status_load = request_sync && !status_ack && settled;

  always_ff @(posedge pclk) begin
    if (!rst_n)
      status_ack <= 1'b0;
    else if (status_load)
      status_ack <= 1'b1;
    else if (!request_sync)
      status_ack <= 1'b0;
  end

  clock_gate u_gate_status (
    .clk(pclk),
    .enable(!rst_n || status_load),
    .test_enable(scan_en),
    .gated_clk(status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (!rst_n)
      status <= '0;
    else
      status <= status_snapshot;
  end

  // Read data
  always_comb begin
    prdata = '0;
    case (word)
      ADDR_ID: prdata = ID_VALUE;
      ADDR_CTRL: prdata[1:0] = {ctrl_report_all, ctrl_enable};
      ADDR_COMMIT: prdata[1:0] = {commit_refused, commit_pending};
      ADDR_ORIGIN: prdata[15:0] = origin;
      ADDR_PITCH: prdata[15:0] = pitch;
      ADDR_GAIN: prdata[15:0] = gain;
      ADDR_SITES: prdata[8:0] = sites;
      ADDR_ROWS: prdata[9:0] = rows;
      ADDR_ROW_FIRST: prdata[7:0] = row_first;
      ADDR_ROW_PITCH: prdata[7:0] = row_pitch;
      ADDR_REPEAT: prdata[4:0] = repeat_rows;
      ADDR_K: prdata[3:0] = k;
      ADDR_OFFSET: prdata[15:0] = offset;
      ADDR_TEMPLATE_POS: prdata[24:0] = template_pos;
      ADDR_TEMPLATE_NEG: prdata[24:0] = template_neg;
      ADDR_MASK: prdata[24:0] = mask;
      ADDR_FRAME: prdata[15:0] = status.frame;
      ADDR_OPENS: prdata[15:0] = status.opens;
      ADDR_SHORTS: prdata[15:0] = status.shorts;
      ADDR_FRAMING_ERRORS: prdata[15:0] = status.framing_errors;
      ADDR_DROPPED_RECORDS: prdata[15:0] = status.dropped_records;
      ADDR_DROPPED_FRAMES: prdata[15:0] = status.dropped_frames;
      default: prdata = '0;
    endcase
  end

endmodule
