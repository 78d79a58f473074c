{
  "top": "juazeiro_chip",
  "files": [
    "rtl/juazeiro_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_select_latch.sv",
    "rtl/clock_inverter.sv",
    "rtl/delay_line.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2p_512x16.sv",
    "rtl/sram_1p_512x32.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/scan_output.sv",
    "rtl/prefix_adder.sv",
    "rtl/clock_reset.sv",
    "rtl/adc_capture.sv",
    "rtl/timebase.sv",
    "rtl/shaper_lane.sv",
    "rtl/carry_save_tree.sv",
    "rtl/divider_stage.sv",
    "rtl/coincidence.sv",
    "rtl/position_pipe.sv",
    "rtl/event_order.sv",
    "rtl/event_buffer.sv",
    "rtl/event_port.sv",
    "rtl/ring_ctrl.sv",
    "rtl/regs.sv",
    "rtl/mbist.sv",
    "rtl/juazeiro_core.sv",
    "rtl/juazeiro_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "adc_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    },
    {
      "port": "test_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "juazeiro_tb",
    "files": [
      "tb/adc_source.sv",
      "tb/ring_master.sv",
      "tb/event_sink.sv",
      "tb/juazeiro_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ends",
      "+test=pileup,port_rst_n",
      "+test=all_tubes",
      "+test=veto",
      "+test=veto_zero",
      "+test=kl_max",
      "+test=kl_min",
      "+test=resets +verilator+rand+reset+2",
      "+test=crossings,scan_rst_n,test_mode_exit",
      "+test=backpressure,sample_count",
      "+test=mbist_regs,bist_core_reset,bist_rst_n"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/juazeiro_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_channel_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
