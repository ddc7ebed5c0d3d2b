{
  "top": "volans_chip",
  "files": [
    "build/volans_eco4/src/rtl/volans_pkg.sv",
    "build/volans_eco4/src/rtl/volans_async_fifo.sv",
    "build/volans_eco4/src/rtl/volans_block_divider.sv",
    "build/volans_eco4/src/rtl/volans_chip.sv",
    "build/volans_eco4/src/rtl/volans_clkrst.sv",
    "build/volans_eco4/src/rtl/volans_clock_filter.sv",
    "build/volans_eco4/src/rtl/volans_clock_gate.sv",
    "build/volans_eco4/src/rtl/volans_clock_mux.sv",
    "build/volans_eco4/src/rtl/volans_code_generator.sv",
    "build/volans_eco4/src/rtl/volans_core.sv",
    "build/volans_eco4/src/rtl/volans_divider.sv",
    "build/volans_eco4/src/rtl/volans_filter_engine.sv",
    "build/volans_eco4/src/rtl/volans_lane.sv",
    "build/volans_eco4/src/rtl/volans_lane_accumulators.sv",
    "build/volans_eco4/src/rtl/volans_lane_record.sv",
    "build/volans_eco4/src/rtl/volans_lane_swap.sv",
    "build/volans_eco4/src/rtl/volans_mbist.sv",
    "build/volans_eco4/src/rtl/volans_measure.sv",
    "build/volans_eco4/src/rtl/volans_measurement_queue.sv",
    "build/volans_eco4/src/rtl/volans_multiplier.sv",
    "build/volans_eco4/src/rtl/volans_record_arbiter.sv",
    "build/volans_eco4/src/rtl/volans_regfile.sv",
    "build/volans_eco4/src/rtl/volans_reset_mux.sv",
    "build/volans_eco4/src/rtl/volans_reset_sync.sv",
    "build/volans_eco4/src/rtl/volans_sample_buffer.sv",
    "build/volans_eco4/src/rtl/volans_sample_frontend.sv",
    "build/volans_eco4/src/rtl/volans_spi_slave.sv",
    "build/volans_eco4/src/rtl/volans_sram_256x32.sv",
    "build/volans_eco4/src/rtl/volans_sram_512x32.sv",
    "build/volans_eco4/src/rtl/volans_sram_512x64.sv",
    "build/volans_eco4/src/rtl/volans_sram_64x64.sv",
    "build/volans_eco4/src/rtl/volans_sram_check.sv",
    "build/volans_eco4/src/rtl/volans_sync.sv",
    "build/volans_eco4/src/rtl/volans_tag_corrector.sv",
    "build/volans_eco4/src/rtl/volans_timescale.sv"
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
  "model": "build/volans_eco4/src/model/volans_model_pkg.sv",
  "bench": {
    "top": "volans_tb",
    "timescale": "1ns/1ps",
    "inc": [],
    "data": [],
    "seconds": 39,
    "files": [
      "build/volans_eco4/src/model/volans_model_pkg.sv",
      "build/volans_eco4/src/tb/volans_check_pkg.sv",
      "build/volans_eco4/src/tb/volans_spi_host.sv",
      "build/volans_eco4/src/tb/volans_bench_pkg.sv",
      "build/volans_eco4/src/tb/volans_sample_source.sv",
      "build/volans_eco4/src/tb/volans_tb.sv"
    ],
    "plusargs": [
      "+test=workload",
      "+test=chip_reset",
      "+test=sample_reset",
      "+test=track_reset +then=track_stale",
      "+test=spi +then=read_ahead",
      "+test=timescale",
      "+test=boundary",
      "+test=bist",
      "+test=overflow",
      "+test=overrun",
      "+test=filter",
      "+test=pps_delay"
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
