{
  "top": "rs_tile",
  "files": [
    "rtl/lib/rs_clock_gate.sv",
    "rtl/tile/rs_result_match.sv",
    "rtl/tile/rs_grant_match.sv",
    "rtl/tile/rs_operand.sv",
    "rtl/tile/rs_entry.sv",
    "rtl/tile/rs_select.sv",
    "rtl/tile/rs_dispatch_stage.sv",
    "rtl/tile/rs_issue_stage.sv",
    "rtl/tile/rs_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_a",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_b",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": null,
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/rs_tile_func.sdc",
      "constraints/rs_tile_scan.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}