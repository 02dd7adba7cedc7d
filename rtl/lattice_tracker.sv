// Places the lattice sites of every row on the pixel beats and hands them to
// the lanes. The line logic follows frames, lines and site rows from the beats,
// and the engine issues each row's sites, fills and flushes rows and launches
// the frame markers. Site positions come from one loop that advances by up to
// LANES sites a cycle, for one to three lanes. A site that finds LANES others
// due before it is placed a cycle late, and short steps are limited to
// MIN_STEP only while a whole cycle of sites waits.
module lattice_tracker
  import vcc_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  config_t cfg,
  input  logic cfg_request,
  output logic cfg_take,
  input  logic beat_valid,
  input  logic beat_first,
  input  logic beat_start,
  input  logic beat_end,
  input  logic beat_mid_line,
  input  logic beat_long_line,
  input  logic [6:0] beat_col,
  input  slot_t [LANES-1:0] peak_slot,
  input  logic [LANES-1:0][1:0] peak,
  output slot_t [LANES-1:0] place_slot,
  output logic [LANES-1:0][3:0] place_offset,
  output logic [15:0] framing_errors,
  output logic [7:0] frame_errors
);

  localparam logic [15:0] MIN_STEP = 16'((512 + LANES - 1) / LANES);
  localparam logic [15:0] FLOOR = 16'((512 + LANES) / (LANES + 1));

  // The clamped step settles two cycles after a take, and each longer sum of
  // steps one cycle later
  localparam logic [2:0] DERIVE_CYCLES = 3'(LANES + 1);

  localparam int FRAMES = 8;

  // Positions are 11.6 and kept 3.0 pixels on, so that bits 16:9 give the beat
  // that holds the window's right-hand column and bits 8:6 its place in that
  // beat. A site up to three steps past the line end stays below 2,048 pixels
  // and never reads as due on an early beat.
  localparam logic [16:0] BIAS = 17'h000C0;

  // With m the first site not yet placed, the loop reads the codes of sites
  // m + LANES - 23 onwards from the correction queue, which at the row start
  // is entry LANES + 9 (site LANES - 23, modulo 32)
  localparam int CODES = 2 * LANES - 1;
  localparam logic [4:0] READ_START = 5'(LANES + 9);

  // Codes from LIVE_FROM up can belong to sites placed six cycles before, whose
  // peaks reach the queue only at the end of this cycle (three lanes only)
  localparam int LIVE_FROM = 23 - 7 * LANES;

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_START,
    ENGINE_OPEN,
    ENGINE_PLACE,
    ENGINE_FILL,
    ENGINE_CLOSE
  } engine_state_t;

  engine_state_t state;
  engine_state_t state_next;
  logic took;
  logic enabled;
  logic streaming;

  // Frame queue: the engine works on the head, the line logic on the newest
  logic [FRAMES-1:0] frame_take;
  logic [FRAMES-1:0] frame_done;
  logic [FRAMES-1:0][7:0] frame_count_errors;
  logic [2:0] frame_head;
  logic [3:0] frame_count;
  logic [2:0] frame_newest;
  logic [2:0] frame_tail;
  logic head_valid;
  logic head_take;
  logic head_done;
  logic next_take;

  // Line logic
  logic ll_open;
  logic [16:0] line_index;
  logic line_step;
  logic [17:0] row_wait;
  logic [17:0] wait_start;
  logic [17:0] wait_start_line;
  logic [17:0] wait_line;
  logic [17:0] wait_row;
  logic [17:0] wait_row_line;
  logic row_due;
  logic [9:0] head_rows;
  logic more_rows;
  logic last_row;
  logic row_line_open;
  logic sched;
  logic row_begin;
  logic complete;
  logic start_seen;
  logic push;
  logic drop;
  logic error_event;

  // Engine
  logic head_open;
  logic [9:0] rows_issued;
  logic [9:0] cur_row;
  logic flush;
  logic [8:0] site;
  logic [8:0] left;
  logic [1:0] since_site;
  logic [3:0] end_wait;
  logic owed;
  logic live_start;
  logic loop_run;
  logic placing;
  logic line_over;
  logic filling;
  logic [LANES-1:0] reach;
  logic [LANES-1:0] place;
  logic [LANES-1:0] late;
  logic [LANES-1:0] fill;
  logic [LANES-1:0] issue;
  logic [1:0] placed;
  logic [1:0] issued;
  logic [1:0] lane_base;
  logic row_finished;
  logic draining;
  logic [6:0] last_col;
  logic [6:0] col_now;
  logic behind;
  logic lagging;
  logic in_row;
  logic start_row;
  logic start_flush;
  logic frame_begin;
  logic close_emit;

  // Position loop
  logic [LANES-1:0][16:6] pos;
  logic [5:0] pos_fraction;
  logic [16:0] pos_base;
  logic [LANES:1][16:0] pos_sum;
  logic [LANES:1][15:0] ahead;
  logic [LANES:1][15:0] ahead_next;
  logic [4:0] read_ptr;
  logic [31:0][1:0] corr;
  logic [LANES-1:0] peak_write;
  logic [CODES-1:0][1:0] code;
  logic [LANES-1:0][1:0] next_code;

  // Steps of the current configuration
  logic [2:0] derive_left;
  logic [LANES-1:0][16:6] start_pos;
  logic [5:0] start_fraction;
  logic [16:0] step_diff;
  logic [15:0] step_sum [1:LANES][0:LANES][0:LANES];
  logic [15:0] step_limited [1:LANES][0:LANES][0:LANES];

  logic [15:0] framing_total;
  slot_t [LANES-1:0] slot_next;
  logic [LANES-1:0][3:0] offset_next;

  logic derive_clk;
  logic frame_clk;
  logic line_clk;
  logic rows_clk;
  logic issue_clk;
  logic loop_clk;
  logic count_clk;
  logic total_clk;
  logic report_clk;

  // Configuration take: at a frame start that found a commit waiting, or at
  // once while the core is disabled. The frame behind the one that closes takes
  // its commit while the end marker waits, since no stage reads cfg then.
  assign cfg_take = cfg_request && !took
      && ((state == ENGINE_IDLE && (head_valid ? head_take : !enabled))
          || (state == ENGINE_CLOSE && frame_count > 4'd1 && next_take));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      derive_left <= 3'd0;
    end else if (cfg_take) begin
      derive_left <= DERIVE_CYCLES;
    end else if (derive_left != 3'd0) begin
      derive_left <= derive_left - 3'd1;
    end
  end

  // The derived values settle over the cycles after a take. The row start
  // needs only the first cycle's, and sums with a corrected step are read no
  // sooner than the first correction arrives, six cycles into a row.
  clock_gate u_gate_derive (
    .clk(clk),
    .enable(derive_left != 3'd0),
    .test_enable(scan_en),
    .gated_clk(derive_clk)
  );

  // step_sum[n][p][q] is the sum of n steps, p of them PITCH + GAIN, q of them
  // PITCH - GAIN held to FLOOR and the rest PITCH. step_limited holds the same
  // sums with the short step held to MIN_STEP; the two differ only for q > 0.
  always_ff @(posedge derive_clk) begin
    for (int j = 0; j < LANES; j++) begin
      start_pos[j] <= 11'((cfg.origin + BIAS + 16'(j) * cfg.pitch) >> 6);
    end
    start_fraction <= 6'(cfg.origin + BIAS + 16'(LANES - 1) * cfg.pitch);

    step_diff <= {1'b0, cfg.pitch} - {1'b0, cfg.gain};
    for (int n = 1; n <= LANES; n++) begin
      step_sum[n][0][0] <= 16'(n) * cfg.pitch;
    end
    step_sum[1][1][0] <= cfg.pitch + cfg.gain;
    step_sum[1][0][1] <= (step_diff[16] || step_diff[15:0] < FLOOR) ? FLOOR : step_diff[15:0];
    step_limited[1][0][1] <= (step_diff[16] || step_diff[15:0] < MIN_STEP) ? MIN_STEP : step_diff[15:0];
    for (int n = 2; n <= LANES; n++) begin
      for (int p = 1; p <= n; p++) begin
        for (int q = 0; q <= n - p; q++) begin
          step_sum[n][p][q] <= step_sum[n - 1][p - 1][q] + step_sum[1][1][0];
          if (q > 0) begin
            step_limited[n][p][q] <= step_limited[n - 1][p - 1][q] + step_sum[1][1][0];
          end
        end
      end
      for (int q = 1; q <= n; q++) begin
        step_sum[n][0][q] <= step_sum[n - 1][0][q - 1] + step_sum[1][0][1];
        step_limited[n][0][q] <= (q == 1 ? step_sum[n - 1][0][0] : step_limited[n - 1][0][q - 1]) + step_limited[1][0][1];
      end
    end
  end

  // Frame queue
  assign head_valid = frame_count != 4'd0;
  assign head_take = frame_take[frame_head];
  assign head_done = frame_done[frame_head];
  assign next_take = frame_take[frame_head + 3'd1];
  assign frame_newest = frame_head + frame_count[2:0] - 3'd1;
  assign frame_tail = frame_head + frame_count[2:0];

  assign frame_begin = state == ENGINE_START && head_valid && !drop;
  assign drop = state == ENGINE_START && took && !cfg.enable && head_valid;

  // A frame start that finds the queue full is not taken up, so its frame is
  // neither numbered nor closed. Only a run of one-beat frames gets there.
  assign start_seen = beat_start && enabled && !drop;
  assign push = start_seen && frame_count != 4'(FRAMES);

  // A tuser in mid-line that also ends the frame early is one error
  assign error_event = streaming && (beat_long_line || (start_seen && (beat_mid_line || ll_open)));

  clock_gate u_gate_frame (
    .clk(clk),
    .enable(push || (ll_open && error_event)),
    .test_enable(scan_en),
    .gated_clk(frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    for (int i = 0; i < FRAMES; i++) begin
      if (push && frame_tail == 3'(i)) begin
        frame_count_errors[i] <= 8'd0;
      end else if (ll_open && error_event && frame_newest == 3'(i) && frame_count_errors[i] != 8'hFF) begin
        frame_count_errors[i] <= frame_count_errors[i] + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < FRAMES; i++) begin
      if (push && frame_tail == 3'(i)) begin
        frame_take[i] <= cfg_request;
        frame_done[i] <= 1'b0;
      end else if (ll_open && (start_seen || complete) && frame_newest == 3'(i)) begin
        frame_done[i] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_head <= 3'd0;
      frame_count <= 4'd0;
    end else if (drop) begin
      frame_count <= 4'd0;
    end else begin
      if (close_emit) begin
        frame_head <= frame_head + 3'd1;
      end
      frame_count <= frame_count + 4'(push) - 4'(close_emit);
    end
  end

  // Line logic: line count of the newest frame and its site rows. row_wait
  // counts the lines to the next row's placement line; a row that could not
  // begin on its line begins on the next line start.
  assign sched = ll_open && head_open && frame_count == 4'd1;
  assign line_step = ll_open && beat_end && !start_seen;
  assign row_due = row_wait[17] || row_wait == 18'd0;
  assign row_begin = sched && beat_valid && beat_first && !beat_start && more_rows && row_due;
  assign last_row = row_begin ? head_rows + 10'd1 == cfg.rows : !more_rows;
  assign complete = ll_open && !beat_start && beat_end && (row_begin || row_line_open) && last_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ll_open <= 1'b0;
      streaming <= 1'b0;
      row_line_open <= 1'b0;
      more_rows <= 1'b0;
    end else begin
      if (drop) begin
        ll_open <= 1'b0;
        streaming <= 1'b0;
      end else if (start_seen) begin
        ll_open <= push;
        streaming <= 1'b1;
      end else if (complete) begin
        ll_open <= 1'b0;
      end

      if (row_begin) begin
        row_line_open <= !beat_end;
      end else if (beat_end || beat_start) begin
        row_line_open <= 1'b0;
      end

      if (frame_begin) begin
        more_rows <= 1'b1;
      end else if (row_begin) begin
        more_rows <= !last_row;
      end
    end
  end

  clock_gate u_gate_line (
    .clk(clk),
    .enable(start_seen || line_step),
    .test_enable(scan_en),
    .gated_clk(line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (start_seen) begin
      line_index <= {16'd0, beat_end};
    end else begin
      line_index <= line_index + 17'd1;
    end
  end

  clock_gate u_gate_rows (
    .clk(clk),
    .enable(frame_begin || row_begin || line_step),
    .test_enable(scan_en),
    .gated_clk(rows_clk)
  );

  assign wait_start = {10'd0, cfg.row_first} + 18'd2 - {1'b0, line_index};
  assign wait_start_line = {10'd0, cfg.row_first} + 18'd1 - {1'b0, line_index};
  assign wait_line = row_wait - 18'd1;
  assign wait_row = row_wait + {10'd0, cfg.row_pitch};
  assign wait_row_line = row_wait + {10'd0, cfg.row_pitch} - 18'd1;

  always_ff @(posedge rows_clk) begin
    if (frame_begin) begin
      row_wait <= line_step ? wait_start_line : wait_start;
      head_rows <= 10'd0;
    end else begin
      if (row_begin) begin
        row_wait <= line_step ? wait_row_line : wait_row;
      end else begin
        row_wait <= wait_line;
      end
      head_rows <= head_rows + 10'(row_begin);
    end
  end

  // Engine
  assign owed = rows_issued != head_rows;

  // A row's first site comes at least three cycles after the last site of the
  // row before: the neighbor gather reads its row buffers for the next row in
  // the cycle after a row ends, and that read takes two cycles.
  assign live_start = state == ENGINE_OPEN && row_begin && !owed && since_site == 2'd2
      && derive_left < DERIVE_CYCLES - 3'd1;
  // The loop also runs in cycles without a beat, which place only sites that
  // are already late, and in the first fill cycle after a tlast beat that
  // left sites due (draining). A frame start blocks placement only in mid-line,
  // so the draining cycle places its sites whatever beat it carries.
  assign loop_run = state == ENGINE_PLACE || live_start || draining;
  assign placing = loop_run && (draining || !beat_start);
  assign line_over = beat_end || beat_mid_line;

  assign filling = state == ENGINE_FILL;

  // Newest beat of the placement line; a beat in the draining cycle belongs to
  // the next line
  assign col_now = (beat_valid && !draining) ? beat_col : last_col;

  always_ff @(posedge clk) begin
    if (loop_run && beat_valid && !beat_start && !draining) begin
      last_col <= beat_col;
    end
  end

  // A site is due once the beat that holds its right-hand window column has
  // come. A site placed after its beat's cycle takes its window one slab word
  // further back if a newer beat enters the slab in the cycle of placement.
  always_comb begin
    logic due;

    due = placing;
    placed = 2'd0;
    issued = 2'd0;
    for (int j = 0; j < LANES; j++) begin
      reach[j] = pos[j][16:9] <= {1'b0, col_now};
      due = due && left > 9'(j) && reach[j];
      place[j] = due;
      late[j] = (state == ENGINE_PLACE || draining) && beat_valid && pos[j][16:9] <= {1'b0, last_col};
      fill[j] = filling && left > 9'(j) && !place[j];
      issue[j] = place[j] || fill[j];
      placed = placed + 2'(place[j]);
      issued = issued + 2'(issue[j]);
    end
  end

  // Sites still due after a cycle that placed LANES of them. When the next
  // LANES are all due, a whole cycle of sites waits, and the steps chosen in
  // this cycle are limited.
  assign behind = placed == 2'(LANES) && pos_sum[1][16:9] <= {1'b0, col_now};
  assign lagging = placed == 2'(LANES) && pos_sum[LANES][16:9] <= {1'b0, col_now};

  assign row_finished = left == {7'd0, issued};
  assign in_row = state == ENGINE_PLACE || state == ENGINE_FILL;

  assign start_row = live_start || (state == ENGINE_OPEN && owed && since_site != 2'd0);
  assign start_flush = state == ENGINE_OPEN && !owed && head_done && head_rows != 10'd0 && since_site != 2'd0;
  // The packer reads frame_errors when the end marker reaches it, 14 cycles
  // after the launch, so end markers are kept at least 16 cycles apart. Only
  // frames of a few lines come that close.
  assign close_emit = state == ENGINE_CLOSE && since_site == 2'd2 && end_wait == 4'd0;

  always_comb begin
    state_next = state;
    case (state)
      ENGINE_IDLE: begin
        if (head_valid || cfg_take) begin
          state_next = ENGINE_START;
        end
      end
      ENGINE_START: begin
        state_next = frame_begin ? ENGINE_OPEN : ENGINE_IDLE;
      end
      ENGINE_OPEN: begin
        if (live_start) begin
          if (!line_over) begin
            state_next = ENGINE_PLACE;
          end else if (!row_finished) begin
            state_next = ENGINE_FILL;
          end
        end else if (start_row || start_flush) begin
          state_next = ENGINE_FILL;
        end else if (!owed && head_done && head_rows == 10'd0) begin
          state_next = ENGINE_CLOSE;
        end
      end
      ENGINE_PLACE: begin
        if (line_over) begin
          state_next = row_finished ? ENGINE_OPEN : ENGINE_FILL;
        end
      end
      ENGINE_FILL: begin
        if (row_finished) begin
          state_next = flush ? ENGINE_CLOSE : ENGINE_OPEN;
        end
      end
      ENGINE_CLOSE: begin
        if (close_emit) begin
          state_next = frame_count > 4'd1 ? ENGINE_START : ENGINE_IDLE;
        end
      end
      default: begin
        state_next = ENGINE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ENGINE_IDLE;
      took <= 1'b0;
      enabled <= 1'b0;
      head_open <= 1'b0;
      flush <= 1'b0;
      since_site <= 2'd2;
      end_wait <= 4'd0;
      draining <= 1'b0;
    end else begin
      state <= state_next;
      draining <= state == ENGINE_PLACE && beat_end && !beat_start && behind && !row_finished;
      if (cfg_take) begin
        took <= 1'b1;
      end else if (state == ENGINE_START) begin
        took <= 1'b0;
      end
      if (state == ENGINE_START && took) begin
        enabled <= cfg.enable;
      end

      if (frame_begin) begin
        head_open <= 1'b1;
      end else if (close_emit) begin
        head_open <= 1'b0;
      end

      if (start_row) begin
        flush <= 1'b0;
      end else if (start_flush) begin
        flush <= 1'b1;
      end

      if (issue[0]) begin
        since_site <= 2'd0;
      end else if (since_site != 2'd2) begin
        since_site <= since_site + 2'd1;
      end

      if (close_emit) begin
        end_wait <= 4'd15;
      end else if (end_wait != 4'd0) begin
        end_wait <= end_wait - 4'd1;
      end
    end
  end

  clock_gate u_gate_issue (
    .clk(clk),
    .enable(frame_begin || start_row || start_flush),
    .test_enable(scan_en),
    .gated_clk(issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (frame_begin) begin
      rows_issued <= 10'd0;
    end else if (start_row) begin
      rows_issued <= rows_issued + 10'd1;
      cur_row <= rows_issued;
    end else begin
      cur_row <= head_rows;
    end
  end

  // Site counters of the row being placed or filled. They load the row start
  // in OPEN, which always lies between two rows.
  clock_gate u_gate_count (
    .clk(clk),
    .enable(!in_row || issue[0]),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!issue[0]) begin
      site <= 9'd0;
      left <= cfg.sites;
    end else begin
      site <= site + 9'(issued);
      left <= left - 9'(issued);
    end
  end

  // Lane of the next site, site mod LANES, which at two lanes is bit 0 of site
  if (LANES == 3) begin : g_lane_base
    logic [2:0] lane_sum;

    assign lane_sum = {1'b0, lane_base} + {1'b0, issued};

    always_ff @(posedge count_clk) begin
      if (!issue[0]) begin
        lane_base <= 2'd0;
      end else if (lane_sum >= 3'd3) begin
        lane_base <= 2'(lane_sum - 3'd3);
      end else begin
        lane_base <= lane_sum[1:0];
      end
    end
  end else begin : g_lane_bit
    assign lane_base = LANES == 2 ? {1'b0, site[0]} : 2'd0;
  end

  // Correction queue, indexed by site modulo 32 and cleared between rows. A
  // site's peak arrives from its lane's score compare six cycles after the
  // placement. Peaks of another row, late from the one before, are not written.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      peak_write[l] = state == ENGINE_PLACE && peak_slot[l].valid && !peak_slot[l].fill
          && peak_slot[l].row == cur_row;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 32; e++) begin
      if (state != ENGINE_PLACE) begin
        corr[e] <= 2'b00;
      end else begin
        for (int l = 0; l < LANES; l++) begin
          if (peak_write[l] && peak_slot[l].col[4:0] == 5'(e)) begin
            corr[e] <= peak[l];
          end
        end
      end
    end
  end

  // Codes of sites m + LANES - 23 + r. A peak that is being written is taken
  // straight from its lane, because at three lanes the sums that it enters can
  // be due in this cycle. Peak 2'b01 is +GAIN, 2'b11 is -GAIN.
  always_comb begin
    for (int r = 0; r < CODES; r++) begin
      code[r] = corr[read_ptr + 5'(r)];
      if (r >= LIVE_FROM) begin
        for (int l = 0; l < LANES; l++) begin
          if (peak_write[l] && peak_slot[l].col[4:0] == read_ptr + 5'(r)) begin
            code[r] = peak[l];
          end
        end
      end
    end
  end

  // After k placements the next steps take codes k - 1 onwards. The window is
  // picked before the sums, because k settles well ahead of a live peak.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      next_code[i] = code[i];
      for (int k = 2; k <= LANES; k++) begin
        if (placed == 2'(k)) begin
          next_code[i] = code[k - 1 + i];
        end
      end
    end
  end

  always_comb begin
    for (int j = 1; j <= LANES; j++) begin
      logic [1:0] pluses;
      logic [1:0] minuses;

      pluses = 2'd0;
      minuses = 2'd0;
      for (int i = 0; i < j; i++) begin
        pluses = pluses + 2'(next_code[i] == 2'b01);
        minuses = minuses + 2'(next_code[i] == 2'b11);
      end

      ahead_next[j] = 16'd0;
      for (int p = 0; p <= j; p++) begin
        for (int q = 0; q <= j - p; q++) begin
          ahead_next[j] = ahead_next[j] | ({16{pluses == 2'(p) && minuses == 2'(q)}}
              & ((q > 0 && lagging) ? step_limited[j][p][q] : step_sum[j][p][q]));
        end
      end
    end
  end

  // Position loop. pos holds X(m) to X(m + LANES - 1), biased, and ahead[j]
  // the sum of the j steps that follow, so that one adder on the last position
  // gives each new one. Three steps stay below 1,024 pixels and ahead keeps 16
  // bits, which leaves the top bit of the sum to the adder's carry. Between
  // rows the loop holds the row start.
  assign pos_base = {pos[LANES-1], pos_fraction};

  always_comb begin
    for (int j = 1; j <= LANES; j++) begin
      pos_sum[j] = pos_base + {1'b0, ahead[j]};
    end
  end

  clock_gate u_gate_loop (
    .clk(clk),
    .enable(state != ENGINE_PLACE || place[0]),
    .test_enable(scan_en),
    .gated_clk(loop_clk)
  );

  always_ff @(posedge loop_clk) begin
    if (!place[0]) begin
      pos <= start_pos;
      pos_fraction <= start_fraction;
      for (int j = 1; j <= LANES; j++) begin
        ahead[j] <= step_sum[j][0][0];
      end
      read_ptr <= READ_START;
    end else begin
      ahead <= ahead_next;
      for (int k = 1; k <= LANES; k++) begin
        if (placed == 2'(k)) begin
          for (int i = 0; i < LANES; i++) begin
            if (i + k < LANES) begin
              pos[i] <= pos[(i + k) % LANES];
            end else begin
              pos[i] <= pos_sum[i + k - LANES + 1][16:6];
            end
          end
          pos_fraction <= pos_sum[k][5:0];
          read_ptr <= read_ptr + 5'(k);
        end
      end
    end
  end

  // Slots for the lanes: site n goes to lane n mod LANES
  always_comb begin
    logic [9:0] site_row;

    site_row = live_start ? rows_issued : cur_row;

    for (int l = 0; l < LANES; l++) begin
      slot_next[l] = '0;
      offset_next[l] = 4'd0;
      if (state == ENGINE_START) begin
        slot_next[l].frame_start = frame_begin;
        slot_next[l].load = took;
      end
      slot_next[l].frame_end = close_emit;
    end

    for (int j = 0; j < LANES; j++) begin
      for (int l = 0; l < LANES; l++) begin
        if (issue[j] && (32'(lane_base) + j) % LANES == l) begin
          slot_next[l].valid = 1'b1;
          slot_next[l].fill = fill[j];
          slot_next[l].row = site_row;
          slot_next[l].col = site + 9'(j);
          slot_next[l].last = left == 9'(j + 1);
          offset_next[l] = fill[j] ? 4'd0 : {!late[j], pos[j][8:6]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_slot <= '0;
    end else begin
      place_slot <= slot_next;
    end
    place_offset <= offset_next;
  end

  // Framing error counters
  clock_gate u_gate_total (
    .clk(clk),
    .enable(!rst_n || (error_event && framing_total != 16'hFFFF)),
    .test_enable(scan_en),
    .gated_clk(total_clk)
  );

  always_ff @(posedge total_clk) begin
    if (!rst_n) begin
      framing_total <= 16'd0;
    end else begin
      framing_total <= framing_total + 16'd1;
    end
  end

  clock_gate u_gate_report (
    .clk(clk),
    .enable(!rst_n || close_emit),
    .test_enable(scan_en),
    .gated_clk(report_clk)
  );

  always_ff @(posedge report_clk) begin
    if (!rst_n) begin
      frame_errors <= 8'd0;
    end else begin
      frame_errors <= frame_count_errors[frame_head];
    end
  end

  assign framing_errors = framing_total;

endmodule
