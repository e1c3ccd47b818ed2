{
  "top": "tqm",
  "files": [
    "rtl/tqm_pkg.sv",
    "rtl/tqm_sync.sv",
    "rtl/tqm_reset_sync.sv",
    "rtl/tqm_clock_mux.sv",
    "rtl/tqm_clock_gate.sv",
    "rtl/tqm_regfile_128x64.sv",
    "rtl/tqm_ram_256x64.sv",
    "rtl/clock_reset.sv",
    "rtl/sym_tap.sv",
    "rtl/history.sv",
    "rtl/ingest_write.sv",
    "rtl/ingest_read.sv",
    "rtl/ingest.sv",
    "rtl/window_stats.sv",
    "rtl/window.sv",
    "rtl/lane.sv",
    "rtl/bank_rmw.sv",
    "rtl/bank_tile.sv",
    "rtl/bank_counts.sv",
    "rtl/bank_control.sv",
    "rtl/banks.sv",
    "rtl/solver_divider.sv",
    "rtl/solver_multiplier.sv",
    "rtl/solver.sv",
    "rtl/tap_out.sv",
    "rtl/trim_out.sv",
    "rtl/core_regs.sv",
    "rtl/host.sv",
    "rtl/tqm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sym",
      "period_ns": 0.6776,
      "target_ns": 0.6776
    },
    {
      "port": "clk_smp",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "clk_fab",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_sym_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_smp_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tqm_tb",
    "files": [
      "views/sampler/sampler_model.sv",
      "tb/tqm_model.sv",
      "tb/tqm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=line_delay",
      "+test=same_word",
      "+test=bins",
      "+test=host",
      "+test=taps",
      "+test=stamps",
      "+test=solver",
      "+test=sequence",
      "+test=fabric_reset",
      "+test=timeout"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/tqm_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tqm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_accepted_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
