{
  "top": "mpt_tile",
  "files": [
    "rtl/mpt_tile*.v",
    "rtl/mpt_clock_gate.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mpt_top_tb",
    "files": [
      "rtl/mpt_cfg*.v",
      "rtl/mpt_column*.v",
      "rtl/mpt_edge_intake.v",
      "rtl/mpt_feeder*.v",
      "rtl/mpt_geometry*.v",
      "rtl/mpt_node_update_path.v",
      "rtl/mpt_regfile.v",
      "rtl/mpt_sequencer.v",
      "rtl/mpt_sram_1p.v",
      "rtl/mpt_sync.v",
      "rtl/mpt_tensor*.v",
      "rtl/mpt_top.v",
      "tb/mpt_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=framing",
      "+test=node_large",
      "+test=groups",
      "+test=runs",
      "+test=slices",
      "+test=regport",
      "+test=reset_core",
      "+test=reset_cfg"
    ],
    "instance": "dut.u_tile_0"
  },
  "spec": "doc/specification.rst",
  "model": "model/mpt_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/mpt_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
