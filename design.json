{
  "top": "demod",
  "files": [
    "rtl/apb_regs.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/core.sv",
    "rtl/core_cfg_rx.sv",
    "rtl/ctx_ram.sv",
    "rtl/ctx_shadow.sv",
    "rtl/derot.sv",
    "rtl/dfe.sv",
    "rtl/fe_cfg_rx.sv",
    "rtl/fe_cond.sv",
    "rtl/ffe.sv",
    "rtl/gate_enable.sv",
    "rtl/interp.sv",
    "rtl/lms.sv",
    "rtl/occ.sv",
    "rtl/out_fifo.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_ptr.sv",
    "rtl/ring_ram.sv",
    "rtl/sched.sv",
    "rtl/sine_cosine_table.sv",
    "rtl/sine_table.sv",
    "rtl/sync_2ff.sv",
    "rtl/tag_monitor.sv",
    "rtl/demod.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.272,
      "target_ns": 7.272
    },
    {
      "port": "clk_fe",
      "period_ns": 9.765,
      "target_ns": 9.765
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fe_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "demod_tb",
    "files": [
      "tb/demod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=four",
      "+test=idle",
      "+test=core_reset",
      "+test=fe_reset",
      "+test=apb_reset",
      "+test=reset_sweep",
      "+test=gain",
      "+test=stall",
      "+test=errors",
      "+test=starve",
      "+test=starve_disable"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/demod_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_channel_msym_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}