{
  "top": "rs_cluster",
  "files": [
    "rtl/lib/rs_clock_gate.sv",
    "rtl/lib/rs_clock_mux.sv",
    "rtl/lib/rs_sync.sv",
    "rtl/tile/rs_result_match.sv",
    "rtl/tile/rs_grant_match.sv",
    "rtl/tile/rs_operand.sv",
    "rtl/tile/rs_entry.sv",
    "rtl/tile/rs_select.sv",
    "rtl/tile/rs_dispatch_stage.sv",
    "rtl/tile/rs_issue_stage.sv",
    "rtl/tile/rs_tile.sv",
    "rtl/top/rs_operand_capture.sv",
    "rtl/top/rs_dispatch_lane.sv",
    "rtl/top/rs_dispatch_router.sv",
    "rtl/top/rs_result_stage.sv",
    "rtl/top/rs_core_counters.sv",
    "rtl/top/rs_core_read.sv",
    "rtl/top/rs_ahb_slave.sv",
    "rtl/top/rs_ahb_regs.sv",
    "rtl/top/rs_shift_clocks.sv",
    "rtl/top/rs_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": null,
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/cluster/config.mk",
    "sdc": [
      "constraints/rs_cluster_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}