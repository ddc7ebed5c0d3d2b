{
  "top": "volans_chip",
  "files": [
    "rtl/volans_pkg.sv",
    "rtl/volans_async_fifo.sv",
    "rtl/volans_block_divider.sv",
    "rtl/volans_chip.sv",
    "rtl/volans_clkrst.sv",
    "rtl/volans_clock_filter.sv",
    "rtl/volans_clock_gate.sv",
    "rtl/volans_clock_mux.sv",
    "rtl/volans_code_generator.sv",
    "rtl/volans_core.sv",
    "rtl/volans_divider.sv",
    "rtl/volans_filter_engine.sv",
    "rtl/volans_lane.sv",
    "rtl/volans_lane_accumulators.sv",
    "rtl/volans_lane_record.sv",
    "rtl/volans_lane_swap.sv",
    "rtl/volans_mbist.sv",
    "rtl/volans_measure.sv",
    "rtl/volans_measurement_queue.sv",
    "rtl/volans_multiplier.sv",
    "rtl/volans_record_arbiter.sv",
    "rtl/volans_regfile.sv",
    "rtl/volans_reset_mux.sv",
    "rtl/volans_reset_sync.sv",
    "rtl/volans_sample_buffer.sv",
    "rtl/volans_sample_frontend.sv",
    "rtl/volans_spi_slave.sv",
    "rtl/volans_sram_256x32.sv",
    "rtl/volans_sram_512x32.sv",
    "rtl/volans_sram_512x64.sv",
    "rtl/volans_sram_64x64.sv",
    "rtl/volans_sram_check.sv",
    "rtl/volans_sync.sv",
    "rtl/volans_tag_corrector.sv",
    "rtl/volans_timescale.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "smp_clk",
      "period_ns": 61.09,
      "target_ns": 61.09
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "scan_clk0",
      "period_ns": null,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk1",
      "period_ns": null,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk2",
      "period_ns": null,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk3",
      "period_ns": null,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "spec": "doc/specification.rst",
  "model": "model/volans_model_pkg.sv",
  "bench": {
    "top": "volans_tb",
    "timescale": "1ns/1ps",
    "inc": [],
    "data": [],
    "seconds": 36,
    "files": [
      "model/volans_model_pkg.sv",
      "tb/volans_check_pkg.sv",
      "tb/volans_spi_host.sv",
      "tb/volans_bench_pkg.sv",
      "tb/volans_sample_source.sv",
      "tb/volans_tb.sv"
    ],
    "plusargs": [
      "+test=workload",
      "+test=chip_reset",
      "+test=sample_reset",
      "+test=track_reset",
      "+test=spi",
      "+test=timescale",
      "+test=boundary",
      "+test=bist",
      "+test=overflow",
      "+test=overrun",
      "+test=filter"
    ]
  },
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/volans_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "BeiDou Navigation Satellite System Signal In Space Interface Control Document, Open Service Signal B1I (Version 3.0)"
    ]
  }
}
