{
  "top": "castlegar_bpe_top",
  "files": [
    "rtl/apb_module.sv",
    "rtl/apb_param_block.sv",
    "rtl/apb_slave_block.sv",
    "rtl/apb_status_block.sv",
    "rtl/castlegar_bpe_top.sv",
    "rtl/cell_clkgate.sv",
    "rtl/cell_rstsync.sv",
    "rtl/cell_sync2.sv",
    "rtl/census_cost_block.sv",
    "rtl/census_module.sv",
    "rtl/column_module.sv",
    "rtl/column_msg_block.sv",
    "rtl/column_regfile_block.sv",
    "rtl/column_seq_block.sv",
    "rtl/depth_beat_fifo.sv",
    "rtl/depth_merge_block.sv",
    "rtl/depth_module.sv",
    "rtl/linebuf_512x32_dpram.sv",
    "rtl/linebuf_module.sv",
    "rtl/msgstore_512x32_dpram.sv",
    "rtl/msgstore_merge_block.sv",
    "rtl/msgstore_module.sv",
    "rtl/perf_module.sv",
    "rtl/pixel_module.sv",
    "rtl/reset_module.sv",
    "rtl/sequencer_module.sv",
    "rtl/sequencer_station_block.sv",
    "rtl/wrap_module.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "IO_core_clk",
      "period_ns": 10.416,
      "target_ns": 10.416
    },
    {
      "port": "IO_apb_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "IO_core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "IO_apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "castlegar_bpe_tb",
    "files": [
      "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "tb/castlegar_bpe_checker.sv",
      "tb/castlegar_bpe_irq_checker.sv",
      "tb/castlegar_bpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=wrap +seed=2",
      "+test=backpressure +seed=3",
      "+test=apb +seed=4",
      "+test=resets +seed=5",
      "+test=reset_sweep +seed=6",
      "+test=params_tile_row +seed=7",
      "+test=errors_tile_row +seed=8",
      "+test=disable_tile_row +seed=9",
      "+test=messages +seed=10",
      "+test=messages_odd_flat +seed=11",
      "+test=early_rows +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/castlegar_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "column_module"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/castlegar_bpe_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
