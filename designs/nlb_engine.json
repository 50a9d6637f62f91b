{
  "top": "nlb_engine",
  "files": [
    "rtl/nlb_pkg.sv",
    "rtl/nlb_engine.sv",
    "rtl/nlb_ingress.sv",
    "rtl/nlb_seq.sv",
    "rtl/nlb_reduce.sv",
    "rtl/nlb_div_e8.sv",
    "rtl/nlb_egress.sv",
    "rtl/nlb_round_e8.sv",
    "rtl/nlb_regs.sv",
    "rtl/nlb_cfg_cdc.sv",
    "rtl/nlb_status_cdc.sv",
    "rtl/nlb_reset_sync.sv",
    "rtl/cell_sync.sv",
    "rtl/nlb_tile_stage.sv",
    "rtl/nlb_up_fifo.sv",
    "rtl/sram_256x256.sv",
    "rtl/nlb_tile.sv",
    "rtl/tile_array.sv",
    "rtl/tile_column.sv",
    "rtl/tile_ctrl.sv",
    "rtl/tile_accumulate.sv",
    "rtl/tile_uplink.sv",
    "rtl/tile_mem.sv",
    "rtl/tile_transpose.sv",
    "rtl/tile_softmax.sv",
    "rtl/tile_exp.sv",
    "rtl/fp32_add.sv",
    "rtl/fp32_mul_bf16.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/cell_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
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
    "top": "nlb_engine_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_L.sv",
      "tb/models/fakeram7_256x256.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/nlb_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/engine"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rising_max",
      "+test=stream_ahead",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=start_reset +reset_first=3133 +reset_last=3134",
      "+test=status_in_reset",
      "+test=apb_errors",
      "+test=egress_stall",
      "+test=corners",
      "+test=long_project",
      "+test=y_rounding"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/nlb_model.py",
  "macros": [
    "nlb_tile",
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/nlb_engine.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
