{
  "top": "nlb_tile",
  "files": [
    "rtl/nlb_pkg.sv",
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
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "nlb_tile_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_L.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/nlb_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/tile"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=project",
      "+test=uplink_stall",
      "+test=credits",
      "+test=reset",
      "+test=corners",
      "+test=reset_points",
      "+test=uplink_pattern",
      "+test=far_maximum",
      "+test=equal_keys",
      "+test=small_factors",
      "+test=handover"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/nlb_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/nlb_tile.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
