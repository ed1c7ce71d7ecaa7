{
  "top": "aradec_top",
  "files": [
    "build/eco/rtl/lib/clk_gate.sv",
    "build/eco/rtl/lib/clk_mux.sv",
    "build/eco/rtl/lib/rst_sync.sv",
    "build/eco/rtl/lib/sram_256x32.sv",
    "build/eco/rtl/lib/sram_512x32.sv",
    "build/eco/rtl/lib/sync_2ff.sv",
    "build/eco/rtl/core/app_array.sv",
    "build/eco/rtl/core/app_mux4.sv",
    "build/eco/rtl/core/aradec_core.sv",
    "build/eco/rtl/core/bist_collar.sv",
    "build/eco/rtl/core/dec_out.sv",
    "build/eco/rtl/core/lane.sv",
    "build/eco/rtl/core/layer_sched.sv",
    "build/eco/rtl/core/llr_load.sv",
    "build/eco/rtl/core/row_map_rom.sv",
    "build/eco/rtl/core/var_unit.sv",
    "build/eco/rtl/core/xbar.sv",
    "build/eco/rtl/core/xbar_inv.sv",
    "build/eco/rtl/top/ahb_regs.sv",
    "build/eco/rtl/top/aradec_top.sv",
    "build/eco/rtl/top/bist_run_sync.sv",
    "build/eco/rtl/top/bist_status_sync.sv",
    "build/eco/rtl/top/cfg_sync.sv",
    "build/eco/rtl/top/event_sync.sv",
    "build/eco/rtl/top/frame_dispatch.sv",
    "build/eco/rtl/top/jtag_tap.sv",
    "build/eco/rtl/top/mbist_ctrl.sv",
    "build/eco/rtl/top/out_merger.sv",
    "build/eco/rtl/top/sym_loader.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dec_clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "hclk",
      "period_ns": 20.833,
      "target_ns": 20.833
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "dec_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aradec_top_tb",
    "files": [
      "build/eco/tb/aradec_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=decode",
      "+test=workload",
      "+test=backpressure",
      "+test=ahb",
      "+test=config",
      "+test=reset_dec",
      "+test=reset_h",
      "+test=reset_t",
      "+test=reset_all",
      "+test=bist",
      "+test=bist_fault +sram_fault=u_core0.u_e0:A:lost,u_core0.u_e1:B:stuck1:9,u_core0.u_e2:B:lost,u_core0.u_l:A:stuck0:22,u_core1.u_e2:A:stuck1:17,u_core3.u_d:B:stuck0:5",
      "+test=test_mode"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/aradec.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "aradec_core"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/aradec_top/config.mk",
    "sdc": [
      "constraints/aradec_top_func.sdc"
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
