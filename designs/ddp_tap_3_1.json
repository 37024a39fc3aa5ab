{
  "top": "ddp_tap",
  "files": [
    "rtl/ddp_pkg.sv",
    "rtl/ddp_clock_gate.sv",
    "rtl/ddp_sram_2p_256x32.sv",
    "rtl/ddp_sram_2p_256x16.sv",
    "rtl/ddp_sram_1p_512x64.sv",
    "rtl/ddp_ring_node.sv",
    "rtl/tap_cfg.sv",
    "rtl/tap_ingress.sv",
    "rtl/release_3.1/tap_hist.sv",
    "rtl/tap_history.sv",
    "rtl/tap_rank.sv",
    "rtl/tap_score.sv",
    "rtl/ddp_tap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.667,
      "target_ns": 6.667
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
      "rtl/ddp_sync.sv",
      "rtl/ddp_reset_sync.sv",
      "rtl/ddp_reset_ctrl.sv",
      "rtl/ddp_in_station.sv",
      "rtl/ddp_kernel.sv",
      "rtl/ddp_classify.sv",
      "rtl/ddp_event_fifo.sv",
      "rtl/ddp_events.sv",
      "rtl/ddp_cfg.sv",
      "rtl/ostia_ddp.sv",
      "tb/ring_host.sv",
      "tb/ostia_ddp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/clk_6.667"
    ],
    "seconds": 40,
    "instance": "dut.u_tap0",
    "plusargs": [
      "+test=workload +cases=tests/cases/clk_6.667 +period_ns=6.667",
      "+test=config +cases=tests/cases/clk_6.667 +period_ns=6.667",
      "+test=malformed +cases=tests/cases/clk_6.667 +period_ns=6.667",
      "+test=events +cases=tests/cases/clk_6.667 +period_ns=6.667",
      "+test=core_reset,core_reset_bins +cases=tests/cases/clk_6.667 +period_ns=6.667",
      "+test=ring_reset,ring_reset_edge,ring_reset_commit,ring_reset_line0,ring_reset_early,ring_reset_switch +cases=tests/cases/clk_6.667 +period_ns=6.667",
      "+test=both_resets +cases=tests/cases/clk_6.667 +period_ns=6.667",
      "+test=restart,kernel_forward,history_partial,fifo_wrap,snapshot_again,core_release,ring_release,history_short_group,kernel_row_forward +cases=tests/cases/clk_6.667 +period_ns=6.667",
      "+test=sampling +cases=tests/cases/clk_6.667 +period_ns=6.667",
      "+test=reset_sweep +cases=tests/cases/clk_6.667 +period_ns=6.667",
      "+test=scores +cases=tests/cases/clk_6.667 +period_ns=6.667",
      "+test=threshold_commit,ev_min_off,ev_min_edges,ev_min_commit,ev_min_full,filtered_saturate,status_pending,unmapped_writes,unmapped_reset +cases=tests/cases/clk_6.667 +period_ns=6.667"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ddp_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/ddp_tap.sdc"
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
