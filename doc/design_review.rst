Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the
plan. Each finding below gives the failing case, its severity, the fix that the specification
now carries and the test or run that covers it. A bench run is named by its plusargs in
tb/baitfish_tb.sv, and a flow run by its record under runs/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The long training field is framed 32 samples late, so (Y1 + Y2) L / 2 is zero on 26
       tones and 45 degrees off on 52.
     - serious
     - Rotate Y1 by j^m before combining, on the 160-sample grid.
     - bench run mcs (every MCS through a known channel), model self-test
   * - DR-2
     - The first estimate needs Y1 after its slot is reused when three or more channels are
       queued ahead.
     - serious
     - Build H in two passes, one per training symbol.
     - bench run workload (staggered frame starts with all channels busy)
   * - DR-3
     - A reset synchronizer on SCLK never releases before the first transfer, and spi_cs_n
       rising during the handshake can clear the word the core is taking.
     - serious
     - Shifter and counter reset asynchronously by rst_n or spi_cs_n high. Holding register
       and request toggle are not cleared by spi_cs_n.
     - bench run spi (first transfer 100 ns after rst_n, spi_cs_n rising 11 to 68 ns after
       the last bit, rst_n asserted in each core cycle of a handshake)
   * - DR-4
     - A soft reset of one side of the Gray-pointer FIFO corrupts the pointers and replays
       stale words.
     - serious
     - FIFO and pointers on rst_n only. The writer discards words during soft reset, and
       channels restart at their next smp_sof.
     - bench run soft_reset (soft reset with all channels streaming, four mid-frame)
   * - DR-5
     - Output ports launched on clk_core miss out_clk setup by 2 ns and hold by 10 ns.
     - serious
     - out_* registers on the falling edge of clk_div4.
     - func-mode output timing at every corner (sign-off timing)
   * - DR-6
     - A 2,330 um die leaves too little room between the pad rows for a 1,730 um core.
     - serious
     - Die about 2,450 um with a 17 um core ring and a 20 um routing strip. South signal
       pads face the survivor gap.
     - floorplan check (flow/check_floorplan.tcl) in CI
   * - DR-7
     - With the FFT above the tracker and deinterleaver, a same-quad FFT locks the back stage
       out for most of 511 cycles.
     - minor
     - Tracker and deinterleaver above the FFT ports.
     - bench run low_snr (even channels 80 samples ahead of odd ones, so consecutive jobs
       share a quad, STAGE_MAX at most 1,600)
   * - DR-8
     - Scrambled pad bits follow the tail, so the trellis is in state 0 at step 8L + 6, not
       at the symbol end.
     - minor
     - Stop the decoder at 8L + 6 and trace back from state 0.
     - bench run mcs (lengths that leave pad bits)
   * - DR-9
     - With 1,800-cycle stages the worst latency is 16,200 cycles, more than a symbol period.
     - minor
     - Hold each stage to 1,600 cycles.
     - bench run workload (all channels completing together, overrun count, three-period symbol window)
   * - DR-10
     - A release every 32 steps is three per MCS3 symbol, not two.
     - minor
     - The third release comes from the symbol-end traceback.
     - assertion on live survivor rows in viterbi_control (at most 96 of 128), bench run
       workload
   * - DR-11
     - viterbi_acs centred over the survivor gap forces the clock trunk and south nets to
       detour 400 to 550 um.
     - minor
     - Partition east of the gap.
     - placement picture in runs/
   * - DR-12
     - The top's TopMetal1 stripes land on the partition's TopMetal1 pins of the other net.
     - minor
     - No top TopMetal1 over the partition. Its pins are joined from TopMetal2.
     - grid and routing checks at the top (not yet run)
   * - DR-13
     - The first read data bit is due 50 ns after the last address bit, less than the
       crossing takes.
     - minor
     - One dummy byte in read frames.
     - bench run spi (back-to-back reads at 10 MHz, 100 ns between frames)
   * - DR-14
     - Slow-corner hold of 0.85 to 0.91 ns on about 1,000 macro inputs.
     - minor
     - Hold buffers counted in the channel area and cell estimate.
     - hold at every corner and the per-bank slack table (not yet run)
   * - DR-15
     - The smp_clk domain can leave reset on a Q word, and with one channel active the error
       is not visible.
     - minor
     - smp_sof marks the I word, pairing restarts at each smp_sof, and channels discard
       until their next smp_sof.
     - bench run resets (rst_n released in each smp_clk phase)
   * - DR-16
     - A 1 shifted through the soft-reset flop or spi_cs_n high would clear flops during
       shift.
     - minor
     - In test mode every reset is rst_n alone.
     - scan shift simulation (not yet run)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR-1
     - Four-bit soft values have no level scaling, so a 12 dB flat fade rounds every soft
       value of an MCS3 symbol to zero and the tracker locks onto wrong decisions.
     - serious
     - A power-of-two shift per channel-symbol from the estimate's power, applied before
       rounding.
     - bench run fade, model case with the shift forced to 0
   * - SR-2
     - No unit descrambles the PSDU, and the host is not given the seed.
     - serious
     - Descrambler after the host bit reversal, seeded from the PHR at each PSDU start. The
       tracker keeps working on the bits before descrambling.
     - bench run mcs and workload (stimulus scrambled by the model)
   * - SR-3
     - rst_n released during an SPI frame lets the rest of the frame be taken as a command
       and can commit a false write.
     - serious
     - The core takes requests only after it has seen spi_cs_n high since reset.
     - bench run spi (rst_n released after 0, 5, 10 and 15 bits of a frame)
   * - SR-4
     - A new smp_sof before the old frame ends has no defined outcome.
     - minor
     - Queued symbols carry a frame tag. An early smp_sof discards the old frame's queued
       symbols and closes its output with out_end and out_error before the new out_start.
     - bench run sof
   * - SR-5
     - smp_sof could mean the short or the long training field.
     - serious
     - smp_sof marks the first sample of the long training field's 64-sample prefix. The
       short training field is not passed on.
     - specification and interface, every bench case
