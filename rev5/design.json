{
  "top": "ofe",
  "files": [
    "build/rev5/src/rtl/ofe_pkg.sv",
    "build/rev5/src/rtl/ofe_sram.sv",
    "build/rev5/src/rtl/ofe_clock_gate.sv",
    "build/rev5/src/rtl/ofe_sync.sv",
    "build/rev5/src/rtl/ofe_reset_sync.sv",
    "build/rev5/src/rtl/ofe_input.sv",
    "build/rev5/src/rtl/ofe_history.sv",
    "build/rev5/src/rtl/ofe_window.sv",
    "build/rev5/src/rtl/ofe_lane.sv",
    "build/rev5/src/rtl/ofe_cost.sv",
    "build/rev5/src/rtl/ofe_argmin.sv",
    "build/rev5/src/rtl/ofe_smoother.sv",
    "build/rev5/src/rtl/ofe_prior.sv",
    "build/rev5/src/rtl/ofe_output.sv",
    "build/rev5/src/rtl/ofe_frame_ctrl.sv",
    "build/rev5/src/rtl/ofe_apb.sv",
    "build/rev5/src/rtl/ofe_cdc.sv",
    "build/rev5/src/rtl/ofe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "pclk",
      "period_ns": 25.0,
      "target_ns": 25.0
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
    "top": "tb_ofe",
    "files": [
      "build/rev5/src/model/ofe_model.sv",
      "build/rev5/src/tb/ofe_bench_pkg.sv",
      "build/rev5/src/tb/tb_ofe.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1 +frames=2",
      "+test=stalls +seed=2 +frames=2",
      "+test=apb,ctrl_late",
      "+test=edges,overrun",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_min +verilator+rand+reset+2",
      "+test=reset_sweep",
      "+test=reset_sweep +seed=2 +pclk_ns=25.13 +core_steps=20 +apb_steps=10",
      "+test=frame_end +seed=1",
      "+test=frame_end +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/rev5/src/model/ofe_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/ofe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
