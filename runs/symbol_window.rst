Symbol window of the workload
=============================

The exit criterion asks for a run of three symbol periods with all eight channels mid-frame, in
which every channel-symbol completes within its 1,800-cycle slot and the sequencer counts no
overrun. We check it inside the bench's workload run, on commit 4ed085e.

The window
----------

The workload run sends the eight MCS3 frames of the ``workload`` case (70 octets, six PSDU
symbols, eleven blocks) with their smp_sof in the same sample period, so every channel completes
each block in the same bus period. The window starts with the bus period that carries the last
sample of block 5 and runs for 43,200 clk_core cycles. It holds the 24 channel-symbols of blocks
5 to 7, the first three PSDU symbols, and every frame is open from before it to after it.

The bench already had all eight channels mid-frame for about eleven symbol periods, but it read
STAGE_MAX and OVERRUN_COUNT only once, after the whole run, and stated no window. The run is
extended rather than added, because the bench already has the twelve runs that sign-off allows.

The checks
----------

The bench sees only the pins, so it cannot time each stage itself. Each channel-symbol is
covered as follows:

- The sequencer compares every front and back stage with its 1,600-cycle limit and counts each
  one that runs over, as well as each slot still held when its block restarts. With every
  interrupt enabled, irq must stay low for the whole window, and OVERRUN_COUNT must read 0 after
  it.
- STAGE_MAX is cleared in the idle end of the period before the window and must read 0 just
  after the clear, so no earlier stage is still running. STAGE_MAX takes in the running time of
  every stage, so the value read at the window's end bounds every stage of the 24
  channel-symbols. It must not exceed the slot, 1,800 cycles or the value of ``+slot_limit``.
- Before each channel's next block completes, the channel must have released the bytes that its
  last symbol decodes (all but the last 48 trellis steps of the PSDU so far). Each of these 24
  checks counts as one channel-symbol checked.
- CHANNEL_STATUS shows state 4 (PSDU) on all eight channels at both ends of the window.

The bench prints the window and the count, and the figures ``window_cycles``,
``window_symbols`` and ``window_slot_cycles``. STAGE_MAX over the whole run, for
``slot_cycles``, is the larger of the reads before and after the window's clear.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
   * - ``signoff run signoff/baitfish_rx.toml --only lock,design,bench -j 4``, RTL
     - bench 17 of 17 items pass. Window 732.8 to 1,092.8 us, 43,200 cycles, 24 of 24
       channel-symbols checked, STAGE_MAX 1,287 cycles, OVERRUN_COUNT 0
     - 94 s in all, 1.4 s for the workload run
   * - the same bench with ``+test=workload +slot_limit=1200``
     - BENCH FAIL, STAGE_MAX 1,287 cycles in the symbol window exceeds the 1,200-cycle slot
     - 1.6 s
   * - ``signoff run signoff/baitfish_rx.toml --only gatesim -j 4``, synthesized and final
       netlists
     - 24 of 24 items pass. In the workload run, from each of the four starts on both
       netlists, 24 of 24 channel-symbols checked, STAGE_MAX 1,287 (ones, seed 1) or 1,288
       (seeds 2 and 3), OVERRUN_COUNT 0
     - 1,208 s, 64 s for one workload run on the final netlist
   * - the final netlist's bench with ``+test=workload +slot_limit=1200``, seed 1
     - BENCH FAIL, STAGE_MAX 1,287 cycles in the symbol window exceeds the 1,200-cycle slot
     - 60 s
   * - ``signoff run signoff/baitfish_rx.toml --only mutants,coverage -j 4``
     - mutants 27 of 30 and 15 of 20 in control, coverage 99.08% of lines and 98.32% of
       branches, as before
     - 546 s and 156 s

The gate-level runs read the same synthesized netlist and routed database as the last full
sign-off run (their SHA-256 sums match that run's report). Each start also reseeds the bus's
word order, which moves the largest stage by a cycle. The bench lines of the RTL run:

.. code-block:: text

   bench: symbol window 732.8 to 1092.8 us, 3 symbol periods, 43200 clk_core cycles, all eight channels in the PSDU
   bench: symbol window 24 of 24 channel-symbols checked, every stage at most STAGE_MAX 1287 of the 1800-cycle slot, OVERRUN_COUNT 0

STAGE_MAX over the whole run now reads 1,287 cycles, against 1,288 in the last full sign-off
run. The window's register accesses are the only change to the run.
``make ci`` has a new step, ``symbol_window_low_slot``, that repeats the run with the 1,200-cycle
slot and passes only if the window check fails. We ran its command on the bench above, but not
``make ci`` as a whole.

What is left
------------

- The bench bounds each stage by the window's largest. Single stage times are not visible at
  the pins, so the run cannot list them.
- The per-channel-symbol byte check is a completion deadline of one symbol period, not of one
  slot. The slot itself is held by the stage limit and STAGE_MAX.
- The lock check of the same run failed, because the repository's limits file differs from the
  locked one (``top_layer`` and the die area goal). That is not changed here.
