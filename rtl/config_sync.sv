// Core side of the two handshakes with the APB registers. A synchronized
// commit request is offered to the tracker, which takes the committed set into
// the core copy, and the acknowledge rises once the load marker has reached
// the packer. At each frame end the figures go into a snapshot, which is
// offered to the APB side unless the previous one is still crossing.
module config_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic commit_request,
  input  logic commit_released,
  input  vcc_pkg::config_t committed,
  output logic commit_ack,
  output logic core_restarted,
  output logic cfg_request,
  input  logic cfg_take,
  output vcc_pkg::config_t cfg,
  input  logic cfg_loaded,
  input  logic frame_done,
  input  logic [15:0] frame_number,
  input  logic [15:0] frame_opens,
  input  logic [15:0] frame_shorts,
  input  logic [15:0] framing_errors,
  input  logic [15:0] dropped_records,
  input  logic [15:0] dropped_frames,
  output logic status_request,
  output vcc_pkg::status_t status_snapshot,
  input  logic status_ack
);

  // Crossings
  logic request_sync;
  logic released_sync;
  logic status_ack_sync;

  sync_2ff u_sync_commit_request (
    .clk(clk),
    .d(commit_request),
    .q(request_sync)
  );

  sync_2ff u_sync_commit_released (
    .clk(clk),
    .d(commit_released),
    .q(released_sync)
  );

  sync_2ff u_sync_status_ack (
    .clk(clk),
    .d(status_ack),
    .q(status_ack_sync)
  );

  // Commit handshake. The committed set is read only while the synchronized
  // request or released level is high, when the APB side holds it still.
  // A core reset after the take would lose a set whose handshake has not yet
  // returned, so a core that has been reset since its last take takes the set
  // again while the APB side waits for the acknowledge to fall. That take
  // finishes without an acknowledge, like a dropped one.
  logic taken;
  logic dropped;
  logic take;

  assign cfg_request = (request_sync || (released_sync && core_restarted)) && !taken && !commit_ack;
  assign take = cfg_take && cfg_request;

  // A request that falls while its load marker is in flight was dropped by an
  // APB reset. We then finish the take without an acknowledge, because a new
  // request may already be up and must not see this one's.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
      dropped <= 1'b0;
      commit_ack <= 1'b0;
    end else begin
      if (take) begin
        taken <= 1'b1;
        dropped <= 1'b0;
      end else if (taken && cfg_loaded) begin
        taken <= 1'b0;
      end else if (taken && !request_sync) begin
        dropped <= 1'b1;
      end

      if (taken && cfg_loaded)
        commit_ack <= request_sync && !dropped;
      else if (!request_sync)
        commit_ack <= 1'b0;
    end
  end

  // Reset since the last take
  always_ff @(posedge clk) begin
    if (!rst_n)
      core_restarted <= 1'b1;
    else if (take)
      core_restarted <= 1'b0;
  end

  // Core copy
  logic cfg_clk;

  clock_gate u_gate_cfg (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg <= committed;
  end

  // Status handshake. A core reset can cut a request short just as the APB
  // side captures it, up to three pclk cycles later, so we leave the snapshot
  // alone for 64 cycles after a reset.
  logic [5:0] settle_count;
  logic snapshot_load;

  always_ff @(posedge clk) begin
    if (!rst_n)
      settle_count <= '0;
    else if (!(&settle_count))
      settle_count <= settle_count + 6'd1;
  end

  assign snapshot_load = frame_done && !status_request && !status_ack_sync && &settle_count;

  always_ff @(posedge clk) begin
    if (!rst_n)
      status_request <= 1'b0;
    else if (snapshot_load)
      status_request <= 1'b1;
    else if (status_ack_sync)
      status_request <= 1'b0;
  end

  logic snapshot_clk;

  clock_gate u_gate_snapshot (
    .clk(clk),
    .enable(snapshot_load),
    .test_enable(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    status_snapshot.frame <= frame_number;
    status_snapshot.opens <= frame_opens;
    status_snapshot.shorts <= frame_shorts;
    status_snapshot.framing_errors <= framing_errors;
    status_snapshot.dropped_records <= dropped_records;
    status_snapshot.dropped_frames <= dropped_frames;
  end

endmodule
