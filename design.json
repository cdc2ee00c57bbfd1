{
  "top": "jcu",
  "files": [
    "rtl/jcu_clock_gate.sv",
    "rtl/jcu_sram_256x128.sv",
    "rtl/jcu_round_sat.sv",
    "rtl/jcu_cmul.sv",
    "rtl/jcu_array.sv",
    "rtl/jcu_crossbar.sv",
    "rtl/jcu_tables.sv",
    "rtl/jcu_sequencer.sv",
    "rtl/jcu_input_stage.sv",
    "rtl/jcu_out_buffer.sv",
    "rtl/jcu_detinv.sv",
    "rtl/jcu_regs.sv",
    "rtl/jcu_axi_slave.sv",
    "rtl/jcu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "jcu_tb",
    "files": [
      "model/jcu_model_pkg.sv",
      "tb/jcu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=dircount",
      "+test=arith",
      "+test=swap",
      "+test=backpressure",
      "+test=axi",
      "+test=framing",
      "+test=reset",
      "+test=scan",
      "+test=swap +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=backpressure +seed=3 +first_reset=compute +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset +seed=4 +first_reset=axi +verilator+rand+reset+2 +verilator+seed+4"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/jcu_model_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/jcu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_matrix_rate_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Wordlength Optimization lecture (Markovic, EE216B)"
    ]
  }
}
