{
  "top": "lampasas_vcc",
  "files": [
    "rtl/vcc_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/ram_1r1w_128x64.sv",
    "rtl/ram_1p_256x256.sv",
    "rtl/pixel_in.sv",
    "rtl/line_buffers.sv",
    "rtl/window_slab.sv",
    "rtl/lattice_tracker.sv",
    "rtl/window_extract.sv",
    "rtl/correlator.sv",
    "rtl/peak_select.sv",
    "rtl/footprint_integrator.sv",
    "rtl/neighbor_gather.sv",
    "rtl/rank_unit.sv",
    "rtl/site_classifier.sv",
    "rtl/site_lane.sv",
    "rtl/record_packer.sv",
    "rtl/record_fifo.sv",
    "rtl/config_sync.sv",
    "rtl/apb_regs.sv",
    "rtl/lampasas_vcc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lampasas_vcc_tb",
    "files": [
      "tb/lampasas_vcc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/v1_3/tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=random +then=close_scores,workload_512",
      "+test=backpressure +then=drops_holding,drops_lost_frame,midframe_line_end",
      "+test=backpressure +seed=2 +then=drops_saturation,drops_across_end,midframe_placement,waiting_early_frame",
      "+test=framing +then=long_lines,crowded_rows,line_lengths,overlong_lines",
      "+test=core_reset +then=drops_core_reset,drops_reset_waiting,zero_partial_blank,commit_core_reset",
      "+test=apb_reset +then=zero_blank_row,stream_bound,zero_blank_row_r1,commit_apb_reset",
      "+test=commits +then=commit_retry,origin_end",
      "+test=apb_errors +then=zero_lone_sites,limits_1k,zero_eight_refs",
      "+test=clamp_origin +then=tall_frame,zero_edges_mask,history_alternate",
      "+test=history_limit +then=rising_rows,zero_ref_thresholds,mask_at_frame_end,far_column_sisters,waiting_next_frame",
      "+test=short_rows +then=fill_sisters,zero_beat_slots,history_1k"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vcc_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/lampasas_vcc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sites_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
