{
  "top": "nueces_csc",
  "files": [
    "rtl/nueces_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/sync_2ff_clear.sv",
    "rtl/sync_2ff_sclr.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_sync_both.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/gated_register.sv",
    "rtl/sram_replica.sv",
    "rtl/sram_trace.sv",
    "rtl/sram_state.sv",
    "rtl/adc_capture.sv",
    "rtl/adc_fifo.sv",
    "rtl/clk_monitor.sv",
    "rtl/clkctl.sv",
    "rtl/revision_ties.sv",
    "rtl/ahb_regs_core.sv",
    "rtl/ahb_regs.sv",
    "rtl/chan.sv",
    "rtl/corr.sv",
    "rtl/fuse.sv",
    "rtl/out_stream.sv",
    "rtl/nueces_csc.sv"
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
      "period_ns": 31.25,
      "target_ns": 31.25
    },
    {
      "port": "hclk",
      "period_ns": 16.667,
      "target_ns": 16.667
    },
    {
      "port": "scan_clk",
      "period_ns": null,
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
      "port": "adc_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nueces_tb",
    "files": [
      "model/nueces_model_pkg.sv",
      "tb/bench/nueces_tb_pkg.sv",
      "tb/bench/nueces_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=ppm +seed=2 +replica_wait",
      "+test=stop +seed=3",
      "+test=stop +seed=11",
      "+test=resets +seed=4",
      "+test=resets +seed=12 +command_delay=0",
      "+test=sweep +seed=5 +verilator+rand+reset+2",
      "+test=bands +seed=6",
      "+test=apply +seed=7",
      "+test=pause +seed=8",
      "+test=stall +seed=9",
      "+test=windows +seed=10"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/nueces_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bin_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
