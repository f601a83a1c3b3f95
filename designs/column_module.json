{
  "top": "column_module",
  "files": [
    "rtl/cell_clkgate.sv",
    "rtl/cell_rstsync.sv",
    "rtl/cell_sync2.sv",
    "rtl/column_module.sv",
    "rtl/column_msg_block.sv",
    "rtl/column_regfile_block.sv",
    "rtl/column_seq_block.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "I_core_clk",
      "period_ns": 10.416,
      "target_ns": 10.416
    }
  ],
  "reset": {
    "port": "I_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "column_module_tb",
    "files": [
      "tb/column_module_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/column_workload",
      "tests/cases/column_tiles"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=tiles +seed=2 +parity=0",
      "+test=tiles +seed=3 +parity=1",
      "+test=reset_sweep +seed=4 +parity=0",
      "+test=reset_sweep +mode=test +seed=5 +parity=1",
      "+test=reset_edges +seed=6"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/castlegar_model.py",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/column/config.mk",
    "sdc": [
      "constraints/column_module.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_turnaround_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
