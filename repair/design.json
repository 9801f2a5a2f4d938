{
  "top": "mse",
  "files": [
    "build/repair/src/rtl/mse_sync.sv",
    "build/repair/src/rtl/mse_clock_gate.sv",
    "build/repair/src/rtl/mse_clock_mux2.sv",
    "build/repair/src/rtl/mse_clock_mux3.sv",
    "build/repair/src/rtl/mse_sram_256x64.sv",
    "build/repair/src/rtl/mse_sram_256x32.sv",
    "build/repair/src/rtl/mse_sram_256x34.sv",
    "build/repair/src/rtl/mse_regfile_64x64.sv",
    "build/repair/src/rtl/mse_front.sv",
    "build/repair/src/rtl/mse_tracker_buffer.sv",
    "build/repair/src/rtl/mse_tracker_ctr_buffer.sv",
    "build/repair/src/rtl/mse_tracker_outcome_queue.sv",
    "build/repair/src/rtl/mse_tracker.sv",
    "build/repair/src/rtl/mse_pending_first.sv",
    "build/repair/src/rtl/mse_pending.sv",
    "build/repair/src/rtl/mse_issue.sv",
    "build/repair/src/rtl/mse_throttle.sv",
    "build/repair/src/rtl/mse_spec_fifo.sv",
    "build/repair/src/rtl/mse_async_fifo.sv",
    "build/repair/src/rtl/mse_link.sv",
    "build/repair/src/rtl/mse_rate_ctrl.sv",
    "build/repair/src/rtl/mse_csr.sv",
    "build/repair/src/rtl/mse_regport.sv",
    "build/repair/src/rtl/mse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "fab_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/repair/src/tb/mse_tb.sv"
    ],
    "inc": [
      "build/repair/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +pending_entries=76 +id=4D534504 +control_reset=4",
      "+test=half_miss +pending_entries=76 +id=4D534504 +control_reset=4",
      "+test=credit_starve +pending_entries=76 +id=4D534504 +control_reset=4",
      "+test=rate_switch +pending_entries=76 +id=4D534504 +control_reset=4",
      "+test=hazard +pending_entries=76 +id=4D534504 +control_reset=4",
      "+test=stride +pending_entries=76 +id=4D534504 +control_reset=4",
      "+test=reset_fab +pending_entries=76 +id=4D534504 +control_reset=4",
      "+test=reset_link +pending_entries=76 +id=4D534504 +control_reset=4",
      "+test=reset_reg +pending_entries=76 +id=4D534504 +control_reset=4",
      "+test=reset_all +verilator+rand+reset+2 +verilator+seed+7 +pending_entries=76 +id=4D534504 +control_reset=4",
      "+test=stress +seed=1 +pending_entries=76 +id=4D534504 +control_reset=4",
      "+test=stress +seed=2 +pending_entries=76 +id=4D534504 +control_reset=4"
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
    "config": "flow/config_1g.mk",
    "sdc": [
      "build/repair_flow/constraints/func_full.sdc"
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
