{
  "top": "ibfb",
  "files": [
    "build/eco4/rtl/ibfb_pkg.sv",
    "build/eco4/rtl/ibfb_sync.sv",
    "build/eco4/rtl/ibfb_reset_sync.sv",
    "build/eco4/rtl/ibfb_clock_gate.sv",
    "build/eco4/rtl/ibfb_sram.sv",
    "build/eco4/rtl/ibfb_regport.sv",
    "build/eco4/rtl/ibfb_coeffs.sv",
    "build/eco4/rtl/ibfb_sequencer.sv",
    "build/eco4/rtl/ibfb_forward.sv",
    "build/eco4/rtl/ibfb_bank.sv",
    "build/eco4/rtl/ibfb_mac.sv",
    "build/eco4/rtl/ibfb_inverse.sv",
    "build/eco4/rtl/ibfb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.944,
      "target_ns": 6.944
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ibfb_tb",
    "files": [
      "build/eco4/model/ibfb_model.sv",
      "build/eco4/tb/ibfb_tb_pkg.sv",
      "build/eco4/tb/ibfb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=core_reset",
      "+test=port_reset",
      "+test=both_resets",
      "+test=markers",
      "+test=enable_phase",
      "+test=commit",
      "+test=saturation",
      "+test=status",
      "+test=markers +seed=2",
      "+test=enable_phase +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/eco4/model/ibfb_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/ibfb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_kick_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
