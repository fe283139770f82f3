{
  "top": "sheave_ren",
  "files": [
    "rtl/ren_clock_gate.sv",
    "rtl/ren_sync.sv",
    "rtl/ren_reset_sync.sv",
    "rtl/ren_snapshot_ram.sv",
    "rtl/ren_history_ram.sv",
    "rtl/ren_input.sv",
    "rtl/ren_depend.sv",
    "rtl/ren_map.sv",
    "rtl/ren_fold.sv",
    "rtl/ren_output.sv",
    "rtl/ren_freelist.sv",
    "rtl/ren_retire.sv",
    "rtl/ren_checkpoint.sv",
    "rtl/ren_register_bridge.sv",
    "rtl/ren_revision.sv",
    "rtl/ren_register_block.sv",
    "rtl/ren_regport.sv",
    "rtl/ren_mbist.sv",
    "rtl/sheave_ren.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9009,
      "target_ns": 0.9009
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sheave_ren_tb",
    "files": [
      "model/sheave_ren_model_pkg.sv",
      "tb/sheave_ren_random_pkg.sv",
      "tb/sheave_ren_decode_pkg.sv",
      "tb/sheave_ren_dispatch_pkg.sv",
      "tb/sheave_ren_reorder_buffer_pkg.sv",
      "tb/sheave_ren_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=half",
      "+test=idle",
      "+test=fold",
      "+test=redirect",
      "+test=flush",
      "+test=stall",
      "+test=regport",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sheave_ren_model_pkg.sv",
  "macros": [
    "fakeram_32x46",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sheave_ren_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_groups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
