{
  "top": "ostia_ddp",
  "files": [
    "rtl/ddp_pkg.sv",
    "rtl/release_4.0/ddp_cadence_pkg.sv",
    "rtl/ddp_clock_gate.sv",
    "rtl/ddp_sram_1p_256x32.sv",
    "rtl/ddp_sram_1p_256x16.sv",
    "rtl/ddp_sram_1p_512x64.sv",
    "rtl/ddp_ring_node.sv",
    "rtl/tap_cfg.sv",
    "rtl/release_4.0/tap_ingress.sv",
    "rtl/release_4.0/tap_hist.sv",
    "rtl/tap_history.sv",
    "rtl/tap_rank.sv",
    "rtl/tap_score.sv",
    "rtl/release_4.0/ddp_tap.sv",
    "rtl/ddp_sync.sv",
    "rtl/ddp_reset_sync.sv",
    "rtl/ddp_reset_ctrl.sv",
    "rtl/release_4.0/ddp_in_station.sv",
    "rtl/release_4.0/ddp_kernel.sv",
    "rtl/ddp_classify.sv",
    "rtl/ddp_event_fifo.sv",
    "rtl/ddp_events.sv",
    "rtl/ddp_cfg.sv",
    "rtl/ostia_ddp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ostia_ddp_tb",
    "files": [
      "tb/ring_host.sv",
      "tb/ostia_ddp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/half_rate"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=tests/cases/half_rate +period_ns=8.0 +word_cycles=2",
      "+test=config +cases=tests/cases/half_rate +period_ns=8.0 +word_cycles=2",
      "+test=malformed +cases=tests/cases/half_rate +period_ns=8.0 +word_cycles=2",
      "+test=events,both_resets +cases=tests/cases/half_rate +period_ns=8.0 +word_cycles=2",
      "+test=core_reset,core_reset_bins +cases=tests/cases/half_rate +period_ns=8.0 +word_cycles=2",
      "+test=ring_reset,ring_reset_edge,ring_reset_commit,ring_reset_line0,ring_reset_early,ring_reset_switch +cases=tests/cases/half_rate +period_ns=8.0 +word_cycles=2",
      "+test=cadence_fill,cadence_full,cadence_words +cases=tests/cases/half_rate +period_ns=8.0 +word_cycles=2",
      "+test=restart,kernel_forward,history_partial,fifo_wrap,snapshot_again,core_release,ring_release,history_short_group +cases=tests/cases/half_rate +period_ns=8.0 +word_cycles=2",
      "+test=sampling +cases=tests/cases/half_rate +period_ns=8.0 +word_cycles=2",
      "+test=reset_sweep +cases=tests/cases/half_rate +period_ns=8.0 +word_cycles=2",
      "+test=scores +cases=tests/cases/half_rate +period_ns=8.0 +word_cycles=2",
      "+test=threshold_commit,ev_min_off,ev_min_edges,ev_min_commit,ev_min_full,filtered_saturate,status_pending,unmapped_writes,unmapped_reset +cases=tests/cases/half_rate +period_ns=8.0 +word_cycles=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ddp_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "ddp_tap"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/ostia_ddp.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
