{
  "top": "viterbi_acs",
  "files": [
    "rtl/viterbi_acs.sv",
    "rtl/acs_butterfly.sv",
    "rtl/branch_metric.sv",
    "rtl/best_state_search.sv",
    "rtl/clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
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
      "rtl/baitfish_core.sv",
      "rtl/baitfish_rx.sv",
      "rtl/bank_crossbar.sv",
      "rtl/bank_port.sv",
      "rtl/bank_sram.sv",
      "rtl/clock_buffer.sv",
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
      "rtl/viterbi_control.sv",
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
    "instance": "dut.u_core.u_viterbi_acs",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mcs",
      "+test=low_snr",
      "+test=fade",
      "+test=field_starts"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/baitfish_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/viterbi_acs/config.mk",
    "sdc": [
      "flow/constraints/viterbi_acs_func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
