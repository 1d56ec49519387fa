{
  "top": "ofe",
  "files": [
    "rtl/ofe_pkg.sv",
    "rtl/ofe_sram.sv",
    "rtl/ofe_clock_gate.sv",
    "rtl/ofe_sync.sv",
    "rtl/ofe_reset_sync.sv",
    "rtl/ofe_input.sv",
    "rtl/ofe_history.sv",
    "rtl/ofe_window.sv",
    "rtl/ofe_lane.sv",
    "rtl/ofe_cost.sv",
    "rtl/ofe_argmin.sv",
    "rtl/ofe_smoother.sv",
    "rtl/ofe_prior.sv",
    "rtl/ofe_output.sv",
    "rtl/ofe_frame_ctrl.sv",
    "rtl/ofe_apb.sv",
    "rtl/ofe_cdc.sv",
    "rtl/ofe.sv"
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
      "model/ofe_model.sv",
      "tb/ofe_bench_pkg.sv",
      "tb/tb_ofe.sv"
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
      "+test=edges",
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
  "model": "model/ofe_model.sv",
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
