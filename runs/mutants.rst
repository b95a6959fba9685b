Mutant survivors
================

From ``make ci`` on commit fa526cb, and the same figures on commit 5ef6b94,
whose draw differs by the tracker's clock gate row below. The chip's bench
catches 27 of 30 mutants over all modules and 15 of 20 in control logic. The partition, tested where it
stands in the chip's bench, catches 29 of 30 and 15 of 20. The low_snr,
overrun and field_starts runs were added for survivors of earlier draws. The
remaining survivors change no output that a bench can see, for these reasons.

.. list-table::
   :header-rows: 1

   * - place and mutation
     - why no output changes
   * - host_bit_buffer.sv:67, busy stuck at 1
     - hb_bit then also loads while idle, but it is read only with hb_valid, which always
       loads with it
   * - tracker.sv:175, ~rst_n stuck at 1 in the clock gate's enable
     - the tracker's gate stays open, which costs power only
   * - frame_sequencer.sv:706, front_abandon inverted (eq_parity)
     - the equalizer never starts while its channel's back job is queued or running, so the
       two soft buffers are never in use together and a stuck parity reads the same values
   * - frame_sequencer.sv:431, queue-full term stuck at 1
     - the job queue refuses a push when full, and the dropped block kills the channel one
       cycle later either way
   * - tracker.sv:418, advance stuck at 1
     - the stage behind a Y read always holds the H read of the same tone, so the flag it
       passes on never differs
   * - equalizer.sv:872, ~req_valid stuck at 1 in finished
     - done comes a cycle or two early while the last soft write waits for a higher port; the
       write lands long before the deinterleaver reads it, and only STAGE_MAX moves
   * - bank_port.sv:44, bank 1 sram_enable stuck at 1
     - the bank repeats reads that nobody takes, or a held write with the same data
   * - reset_sync.sv:12, clk_div4 reset stage stuck at 1
     - the output domain leaves reset one clk_div4 cycle earlier; out_clk's phase after reset
       is not specified
   * - viterbi_acs.sv:316, 331, 138, 140 (best-state scan and metric store)
     - best_request and pm_store_request are always raised together and only with a step, and
       the store data is read only under its registered valid, so the altered terms are
       never observed
   * - viterbi_acs.sv:87, clock enable stuck at 1
     - the gate stays open, which costs power only

These reasons were argued from the RTL and are not proved. The mutant check
leaves each of them as a survivor.
