{
  "top": "dursley_aoa",
  "files": [
    "rtl/aoa_pkg.sv",
    "rtl/aoa_clock_gate.sv",
    "rtl/aoa_sync.sv",
    "rtl/aoa_reset_sync.sv",
    "rtl/aoa_sram_256x128.sv",
    "rtl/aoa_sram_256x64.sv",
    "rtl/aoa_sram_128x64.sv",
    "rtl/aoa_async_fifo.sv",
    "rtl/aoa_ring_node.sv",
    "rtl/aoa_regs.sv",
    "rtl/aoa_ingress.sv",
    "rtl/aoa_meas_buffer.sv",
    "rtl/aoa_corr_lane.sv",
    "rtl/aoa_correlator.sv",
    "rtl/aoa_dictionary.sv",
    "rtl/aoa_gram_schmidt.sv",
    "rtl/aoa_solver.sv",
    "rtl/aoa_squint.sv",
    "rtl/aoa_report.sv",
    "rtl/dursley_aoa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aoa_tb",
    "files": [
      "tb/aoa_bench_pkg.sv",
      "tb/aoa_tb_source.sv",
      "tb/aoa_tb_ring.sv",
      "tb/aoa_tb_report.sv",
      "tb/aoa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=repetitions",
      "+test=special",
      "+test=threshold",
      "+test=framing",
      "+test=backpressure",
      "+test=short_solves",
      "+test=midsolve",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets +seed=3 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/aoa_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dursley_aoa.sdc"
    ]
  },
  "goal": {
    "figure": "bench_occasion_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
