{
  "top": "dmap",
  "files": [
    "rtl/dmap.sv",
    "rtl/dmap_arith_pkg.sv",
    "rtl/dmap_booth_recode.sv",
    "rtl/dmap_clock_gate.sv",
    "rtl/dmap_copy.sv",
    "rtl/dmap_counter_rf.sv",
    "rtl/dmap_credit.sv",
    "rtl/dmap_desc.sv",
    "rtl/dmap_input.sv",
    "rtl/dmap_lane.sv",
    "rtl/dmap_mult.sv",
    "rtl/dmap_record.sv",
    "rtl/dmap_record_ram.sv",
    "rtl/dmap_regs.sv",
    "rtl/dmap_reset_sync.sv",
    "rtl/dmap_seed.sv",
    "rtl/dmap_stats.sv",
    "rtl/dmap_tables.sv",
    "rtl/dmap_update.sv",
    "rtl/dmap_write_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dmap_tb",
    "files": [
      "tb/dmap_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=quarter",
      "+test=modulation",
      "+test=short_groups",
      "+test=credits",
      "+test=records",
      "+test=updates",
      "+test=tables",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_cfg"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dmap_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dmap.sdc"
    ]
  },
  "goal": {
    "figure": "bench_re_layer_rate_mps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
