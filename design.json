{
  "top": "baitfish_rx",
  "files": [
    "rtl/acs_butterfly.sv",
    "rtl/baitfish_core.sv",
    "rtl/baitfish_rx.sv",
    "rtl/bank_crossbar.sv",
    "rtl/bank_port.sv",
    "rtl/bank_sram.sv",
    "rtl/best_state_search.sv",
    "rtl/branch_metric.sv",
    "rtl/clock_buffer.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/deinterleaver.sv",
    "rtl/equalizer.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_engine.sv",
    "rtl/fft_twiddle.sv",
    "rtl/frame_sequencer.sv",
    "rtl/host_bit_buffer.sv",
    "rtl/interleave_map.sv",
    "rtl/job_queue.sv",
    "rtl/ltf_table.sv",
    "rtl/metric_sram.sv",
    "rtl/output_port.sv",
    "rtl/pilot_schedule.sv",
    "rtl/pilot_sequence.sv",
    "rtl/pilot_table.sv",
    "rtl/pipelined_multiplier.sv",
    "rtl/psdu_output.sv",
    "rtl/register_file.sv",
    "rtl/reset_sync.sv",
    "rtl/sample_fifo.sv",
    "rtl/sample_writer.sv",
    "rtl/scan_enable_gate.sv",
    "rtl/spi_slave.sv",
    "rtl/spreading_map.sv",
    "rtl/survivor_sram.sv",
    "rtl/sync_2ff.sv",
    "rtl/tone_map.sv",
    "rtl/traceback.sv",
    "rtl/tracker.sv",
    "rtl/viterbi_acs.sv",
    "rtl/viterbi_control.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "smp_clk",
      "period_ns": 31.25,
      "target_ns": 31.25
    },
    {
      "port": "spi_sclk",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "baitfish_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/case_store.sv",
      "tb/output_monitor.sv",
      "tb/sample_driver.sv",
      "tb/spi_host.sv",
      "tb/baitfish_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mcs",
      "+test=fade",
      "+test=sof",
      "+test=fifo",
      "+test=resets",
      "+test=soft_reset",
      "+test=spi",
      "+test=scan_idle",
      "+test=low_snr",
      "+test=overrun",
      "+test=field_starts"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/baitfish_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "viterbi_acs"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/baitfish_rx/config.mk",
    "sdc": [
      "flow/constraints/baitfish_rx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
