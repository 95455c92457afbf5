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
  "bench": {
    "top": "rs_cluster_tb",
    "files": [
      "model/rs_model_pkg.sv",
      "tb/rs_rename_pkg.sv",
      "tb/rs_execute_pkg.sv",
      "tb/rs_ahb_master_pkg.sv",
      "tb/rs_cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/100fs",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=resets +seed=4",
      "+test=credits +seed=5",
      "+test=wakeup +seed=6",
      "+test=late_pick +seed=7",
      "+test=handshake +seed=8",
      "+test=bus_reset +seed=9",
      "+test=disable +seed=10",
      "+test=registers +seed=11",
      "+test=resets +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rs_model_pkg.sv",
  "macros": [
    "rs_tile"
  ],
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