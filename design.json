{
  "top": "eldfell_pce",
  "files": [
    "rtl/pce_clock_gate.v",
    "rtl/pce_tie_pair.v",
    "rtl/pce_sync.v",
    "rtl/pce_reset_sync.v",
    "rtl/pce_delay_ram.v",
    "rtl/pce_delay_line.v",
    "rtl/pce_booth_row.v",
    "rtl/pce_csa_tree.v",
    "rtl/pce_lfsr.v",
    "rtl/pce_rotator.v",
    "rtl/pce_drift.v",
    "rtl/pce_phase.v",
    "rtl/pce_coef.v",
    "rtl/pce_fd_fir.v",
    "rtl/pce_regfile.v",
    "rtl/eldfell_pce.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eldfell_pce_tb",
    "files": [
      "tb/eldfell_pce_tb.sv",
      "sim/fakeregfile_128x64.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=matrix",
      "+test=delays",
      "+test=taps",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_resets",
      "+test=registers",
      "+test=drift_max",
      "+test=trailing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pce_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/eldfell_pce.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gsps_per_pol",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
