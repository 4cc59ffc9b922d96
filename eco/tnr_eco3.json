{
  "top": "tnr",
  "files": [
    "build/tnr_eco3/src/rtl/tnr_pkg.sv",
    "build/tnr_eco3/src/rtl/models/fakeram7_128x64.sv",
    "build/tnr_eco3/src/rtl/models/fakeram7_64x256.sv",
    "build/tnr_eco3/src/rtl/tnr_sync.sv",
    "build/tnr_eco3/src/rtl/tnr_reset_sync.sv",
    "build/tnr_eco3/src/rtl/tnr_clock_gate.sv",
    "build/tnr_eco3/src/rtl/tnr_sram_128x64.sv",
    "build/tnr_eco3/src/rtl/tnr_sram_64x256.sv",
    "build/tnr_eco3/src/rtl/tnr_regs.sv",
    "build/tnr_eco3/src/rtl/tnr_cfg_sync.sv",
    "build/tnr_eco3/src/rtl/tnr_status_sync.sv",
    "build/tnr_eco3/src/rtl/tnr_search_col.sv",
    "build/tnr_eco3/src/rtl/tnr_search_pick.sv",
    "build/tnr_eco3/src/rtl/tnr_search.sv",
    "build/tnr_eco3/src/rtl/tnr_update_csa.sv",
    "build/tnr_eco3/src/rtl/tnr_update_add.sv",
    "build/tnr_eco3/src/rtl/tnr_update.sv",
    "build/tnr_eco3/src/rtl/tnr_input.sv",
    "build/tnr_eco3/src/rtl/tnr_window.sv",
    "build/tnr_eco3/src/rtl/tnr_history.sv",
    "build/tnr_eco3/src/rtl/tnr_sequencer.sv",
    "build/tnr_eco3/src/rtl/tnr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tnr_tb",
    "files": [
      "build/tnr_eco3/src/tb/tnr_tb.sv"
    ],
    "inc": [
      "build/tnr_eco3/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=drain",
      "+test=small",
      "+test=commit",
      "+test=resets +seed=1 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=resets +seed=2 +verilator+rand+reset+2 +verilator+seed+12",
      "+test=corners",
      "+test=bankhold",
      "+test=apbbusy",
      "+test=search",
      "+test=wide"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tnr_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tnr_func.sdc",
      "constraints/tnr_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": 64
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
