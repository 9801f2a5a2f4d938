{
  "top": "mse",
  "files": [
    "build/eco/src/rtl/mse_sync.sv",
    "build/eco/src/rtl/mse_clock_gate.sv",
    "build/eco/src/rtl/mse_clock_mux2.sv",
    "build/eco/src/rtl/mse_clock_mux3.sv",
    "build/eco/src/rtl/mse_sram_256x64.sv",
    "build/eco/src/rtl/mse_sram_256x32.sv",
    "build/eco/src/rtl/mse_sram_256x34.sv",
    "build/eco/src/rtl/mse_regfile_64x64.sv",
    "build/eco/src/rtl/mse_front.sv",
    "build/eco/src/rtl/mse_tracker_buffer.sv",
    "build/eco/src/rtl/mse_tracker_ctr_buffer.sv",
    "build/eco/src/rtl/mse_tracker_outcome_queue.sv",
    "build/eco/src/rtl/mse_tracker.sv",
    "build/eco/src/rtl/mse_pending_first.sv",
    "build/eco/src/rtl/mse_pending.sv",
    "build/eco/src/rtl/mse_issue.sv",
    "build/eco/src/rtl/mse_throttle.sv",
    "build/eco/src/rtl/mse_spec_fifo.sv",
    "build/eco/src/rtl/mse_async_fifo.sv",
    "build/eco/src/rtl/mse_link.sv",
    "build/eco/src/rtl/mse_rate_ctrl.sv",
    "build/eco/src/rtl/mse_csr.sv",
    "build/eco/src/rtl/mse_regport.sv",
    "build/eco/src/rtl/mse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "fab_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "lnk_clk_f",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lnk_clk_h",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "fab_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lnk_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mse_tb",
    "files": [
      "build/eco/src/tb/mse_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=half_miss",
      "+test=credit_starve",
      "+test=rate_switch",
      "+test=hazard",
      "+test=stride",
      "+test=reset_fab",
      "+test=reset_link",
      "+test=reset_reg",
      "+test=reset_all +verilator+rand+reset+2 +verilator+seed+7",
      "+test=stress +seed=1",
      "+test=stress +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mse_ref.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_256x34",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func_full.sdc"
    ]
  },
  "goal": {
    "figure": "accept_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Design of Multiplier Over GF(2^m) using the Irreducible Trinomial"
    ]
  }
}
