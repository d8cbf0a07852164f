{
  "top": "ddp_chip",
  "files": [
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/sync_cell.v",
    "rtl/reset_sync.v",
    "rtl/sram_512x64.v",
    "rtl/sram_512x32.v",
    "rtl/mbist_collar.v",
    "rtl/mbist_sequencer.v",
    "rtl/clock_gen.v",
    "rtl/adc_capture.v",
    "rtl/sample_fifo.v",
    "rtl/position_tracker.v",
    "rtl/spi_slave.v",
    "rtl/register_file.v",
    "rtl/matched_filter.v",
    "rtl/haze_baseline.v",
    "rtl/classifier.v",
    "rtl/coincidence_engine.v",
    "rtl/ddp_channel.v",
    "rtl/report_arbiter.v",
    "rtl/report_queue.v",
    "rtl/report_serializer.v",
    "rtl/ddp_core.v",
    "rtl/ddp_chip.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "adc_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_sck",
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
    "top": "ddp_chip_tb",
    "files": [
      "tb/ddp_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=overrate",
      "+test=resets",
      "+test=spi",
      "+test=merge",
      "+test=wrap",
      "+test=position",
      "+test=queueburst",
      "+test=haze",
      "+test=bist",
      "+test=bistfault +sram_fault=u_ch1.u_way0.u_macro,37,5,1",
      "+test=bistmacro0 +sram_fault=u_ch0.u_way0.u_macro,300,17,0"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ddp_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ddp_chip.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sample_rate_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
