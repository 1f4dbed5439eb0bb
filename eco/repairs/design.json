{
  "top": "acq_chip",
  "files": [
    "build/eco/repairs/rtl/acq_capture.sv",
    "build/eco/repairs/rtl/acq_chip.sv",
    "build/eco/repairs/rtl/acq_clock_gate.sv",
    "build/eco/repairs/rtl/acq_codegen.sv",
    "build/eco/repairs/rtl/acq_combiner.sv",
    "build/eco/repairs/rtl/acq_combiner_best.sv",
    "build/eco/repairs/rtl/acq_combiner_magnitude.sv",
    "build/eco/repairs/rtl/acq_combiner_peaks.sv",
    "build/eco/repairs/rtl/acq_combiner_radix4.sv",
    "build/eco/repairs/rtl/acq_combiner_radix4_signed.sv",
    "build/eco/repairs/rtl/acq_combiner_transform.sv",
    "build/eco/repairs/rtl/acq_combiner_twiddle.sv",
    "build/eco/repairs/rtl/acq_core.sv",
    "build/eco/repairs/rtl/acq_correlator.sv",
    "build/eco/repairs/rtl/acq_correlator_quantizer.sv",
    "build/eco/repairs/rtl/acq_fft.sv",
    "build/eco/repairs/rtl/acq_fft_compressor.sv",
    "build/eco/repairs/rtl/acq_fft_multiplier.sv",
    "build/eco/repairs/rtl/acq_fft_twiddle.sv",
    "build/eco/repairs/rtl/acq_fft_twiddle_rom.sv",
    "build/eco/repairs/rtl/acq_mbist.sv",
    "build/eco/repairs/rtl/acq_regs.sv",
    "build/eco/repairs/rtl/acq_reset_sync.sv",
    "build/eco/repairs/rtl/acq_revision_tie.sv",
    "build/eco/repairs/rtl/acq_sequencer.sv",
    "build/eco/repairs/rtl/acq_spi.sv",
    "build/eco/repairs/rtl/acq_sram_1024x64.sv",
    "build/eco/repairs/rtl/acq_sram_512x64.sv",
    "build/eco/repairs/rtl/acq_sync.sv",
    "build/eco/repairs/rtl/acq_wipeoff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 9.433,
      "target_ns": 9.433
    },
    {
      "port": "clk_sample",
      "period_ns": 488.281,
      "target_ns": 488.281
    },
    {
      "port": "spi_sclk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "acq_chip_tb",
    "files": [
      "build/eco/repairs/tb/acq_tb_pkg.sv",
      "build/eco/repairs/tb/acq_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/repairs/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=beidou",
      "+test=no_edge",
      "+test=registers",
      "+test=chip_reset",
      "+test=part_reset",
      "+test=bist",
      "+test=strong_period",
      "+test=two_searches",
      "+test=capture_restart",
      "+test=search_at_end",
      "+test=abort_restart"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/repairs/model/search.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/acq_chip_func.sdc",
      "constraints/acq_chip_scan_window.sdc"
    ]
  },
  "goal": {
    "figure": "bench_search_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
