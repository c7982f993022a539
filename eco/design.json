{
  "top": "mbist",
  "files": [
    "build/eco/src/rtl/mbist_sync.sv",
    "build/eco/src/rtl/mbist_reset_sync.sv",
    "build/eco/src/rtl/mbist_clock_gate.sv",
    "build/eco/src/rtl/mbist_sram_512x16.sv",
    "build/eco/src/rtl/mbist_sram_64x64.sv",
    "build/eco/src/rtl/mbist_sram_256x64.sv",
    "build/eco/src/rtl/mbist_sram_2p_512x32.sv",
    "build/eco/src/rtl/mbist_bus_port.sv",
    "build/eco/src/rtl/mbist_generator.sv",
    "build/eco/src/rtl/mbist_delay_line.sv",
    "build/eco/src/rtl/mbist_compare.sv",
    "build/eco/src/rtl/mbist_fail_encoder.sv",
    "build/eco/src/rtl/mbist_fail_queue.sv",
    "build/eco/src/rtl/mbist_analyzer.sv",
    "build/eco/src/rtl/mbist_bus.sv",
    "build/eco/src/rtl/mbist_sequencer.sv",
    "build/eco/src/rtl/mbist_allocator.sv",
    "build/eco/src/rtl/mbist_fuse_link.sv",
    "build/eco/src/rtl/mbist_log.sv",
    "build/eco/src/rtl/mbist_test_ctrl.sv",
    "build/eco/src/rtl/mbist_apb.sv",
    "build/eco/src/rtl/mbist.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "test_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "apb_pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "test_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "defines": [
    "FUNCTIONAL"
  ],
  "bench": {
    "top": "mbist_tb",
    "files": [
      "build/eco/src/tb/mbist_apb_master.sv",
      "build/eco/src/tb/mbist_collar.sv",
      "build/eco/src/tb/mbist_fuse_sink.sv",
      "build/eco/src/tb/mbist_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 60,
    "timescale": "1ns/1ps",
    "defines": [],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=repair +seed=2",
      "+test=limits +seed=3",
      "+test=deadcols +seed=4",
      "+test=twobus +seed=5",
      "+test=apb +seed=6",
      "+test=resets +seed=7",
      "+test=resets +seed=8",
      "+test=review +seed=9",
      "+test=hazards +seed=10",
      "+test=window +seed=11",
      "+test=summary +seed=12 +also=abortlog"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/model/mbist_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mbist.sdc"
    ]
  },
  "goal": {
    "figure": "bench_march_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
