Chip clock tree: trunk, setup margin and branch balance in the ECO
==================================================================

The tree's targets were met and both levels signed off with the sixth attempt
(commit e8c4fec, section Sixth attempt below): the fifth attempt's ECO with a
fix for each item that failed its sign-off.

The fifth attempt at the specification's tree targets (section Clock tree,
Tree targets). The fourth, a trial beside the flow (``clock_balance_trial.rst``),
balanced the gate branches on the routed layout and left four branches late,
held by the setup paths into them, the insertion at 3.17 ns on leaf-buffered
registers, and scan shift's figures in the sample FIFO's tree. This attempt
put the trial's steps into the ECO (``flow/baitfish_rx/eco.sh``) and added
three steps, each aimed at one of those causes. It was in the flow from commit
62dbd18 to commit 4b1e884, where its scripts stand (``eco_trunk.tcl``,
``eco_shift_balance.tcl``, the ECO's common session set-up and clock procedures in
``eco_common.tcl``). Its layout met every tree target, but its sign-off run
failed on four other items (below), so the flow was set back to that of
release 1.0, whose stage stamps the release build matches, until the sixth
attempt.

Causes read on the release layout
---------------------------------

The release layout (commit 7db0b91, make signoff with an empty build) was
timed at the slow corner on the ECO's extraction, clock paths walked back to
the pad:

- The clk_core pad drives the root buffers at the core's centre over about
  0.9 mm of wire: 0.34 ns in the pad, and the first root buffer, with about
  0.6 ns of input slew, takes 0.33 to 0.43 ns where the tree's other
  sg13g2_buf_16 take 0.13 to 0.2 ns. Every clk_core register carries it.
- The branches that the trial could not move are held by a few registers each:
  bank 5 to 7's input registers on the crossbar's clones 3, 6 and 7
  (setup slack 0.075 to 0.18 ns with the derates), the tracker's request bank
  registers on its clone 3 and ``shift[1]`` on its own gate, and bank 2's
  return data registers. Every other register of those branches has 1 ns or
  more. Those paths had last been repaired at global routing.
- In scan shift, clk_core reaches the sample FIFO through the sample clock
  multiplexer's A1 pin, behind a chain of two sg13g2_buf_2 that the placement
  estimate set. The sample clock's chains (the trial's third variant) delay its
  early registers in both modes, so the FIFO's tree arrived about 0.4 ns after
  clk_core's median in shift.

What the ECO did
----------------

After the clock leaves, in this order, each step a session of its own whose
changed nets alone are routed again (``eco_route.tcl``, every other wire
held):

1. ``eco_trunk.tcl``: two sg13g2_buf_16 repeaters on the trunk, one just
   inside the core at the pad and one halfway to the root buffers (908 um).
2. ``eco_repair.tcl`` with ``ECO_SETUP_MARGIN=0.3`` and hold left to the later
   sessions: 23 cells upsized and 4 pin swaps on the 40 endpoints under 0.3 ns,
   setup from +0.009 to +0.308 ns (routed, slow corner, derated).
3. ``eco_balance.tcl`` (the trial's second variant), ``eco_sample_balance.tcl``
   (its third) and ``eco_shift_balance.tcl``, new: each test clock
   multiplexer's branch is moved towards clk_core's median in the shift mode by
   stages out of or into its A1 chain (the sample clock's lost its two stages;
   the SPI clock's and the divided clock's gained one each).
4. The timing repair, as before.

Two faults found on the way are fixed in the same change. The resizer's pin
swaps change a cell's connections without moving it, which the ECO's
bookkeeping did not see: the swapped pins kept their old wires, and eight
drivers came out of extraction not fully connected (the clock-tree check
counts that as a miss). ``eco_write_changes`` now lists the old and new nets of
every pin whose net changed. The resizer crashes (signal 11 in the global
router's callback) when it swaps a cell's master on a database that
``eco_route.tcl`` wrote, so the setup margin session runs on the trunk
session's database, before the trunk's nets are routed. The router's
iterations are cut from 64 to 20 a routing attempt, since markers against a
held net stay to the last iteration (25 s each), and six attempts are allowed.

Results
-------

Development runs
~~~~~~~~~~~~~~~~

Each ran ``eco.sh`` from a working copy on the release layout's routed database
(5_3_fillcell.odb of the empty-build run of commit 7db0b91), and the
measurement of the trial record (the ECO's extraction at the three corners with
the sign-off's capacitance scales, the partition's sign-off netlist and
parasitics, ``scripts/clock_tree_check.sh``). Figures in ns, slow corner unless
named, without derates.

.. list-table::
   :header-rows: 1

   * - figure
     - release layout
     - A: the steps above
     - B: A with pin swaps routed
     - C: B with leaf buffers halfway
     - D: C with the stronger sample clock multiplexer
   * - clk_core insertion, func / shift
     - 3.183 / 3.226
     - 2.993 / 2.993
     - 3.016 / 3.016
     - 2.970 / 3.049
     - 2.961 / 2.961
   * - clk_core skew, func / shift
     - 0.457 / 0.512
     - 0.320 / 0.319
     - 0.321 / 0.319
     - 0.257 / 0.346
     - 0.257 / 0.249
   * - smp_clk skew
     - 0.522
     - 0.265
     - 0.265
     - 0.279
     - 0.279
   * - SRAM leads, slow corner
     - -0.050 to 0.517 (all corners)
     - 0.225 to 0.388
     - 0.225 to 0.388
     - 0.225 to 0.391
     - 0.225 to 0.391
   * - drivers not fully extracted (a miss a session)
     - 0
     - 8
     - 0
     - 0
     - 0
   * - misses of the check
     - 14
     - 8
     - 4
     - 2
     - 0
   * - setup / hold (func, fast) / hold (shift, fast), ECO sessions
     - +0.052 / +0.031 / -
     - +0.207 / +0.041 / +0.031
     - +0.208 / +0.041 / +0.036
     - +0.207 / +0.041 / +0.041
     - not run (D measured before the timing repair)

A ran at 8 threads, B and C side by side at 7 (the thread count changes the
router's result), and D from C's database before its scan shift step, with
that step, its routing and the measurement alone. In A, setup rose from
+0.009 to +0.308 ns in the margin step and the balance left it at +0.205 ns
before the repair, with no branch held: the branch means lay within 2.79 to
2.90 ns (derated) after it, against 2.82 to 3.21 ns in the trial. The trunk
took the clk_core pad's delay from 0.344 to 0.127 ns and the first root
buffer's from 0.429 to 0.256 ns: 0.08 ns at that buffer's output, with the two
repeaters. A and B's last misses were the leaf-buffered registers of the sample
writer and the tracker, 0.3 ns after their branches (``word_data[0]``, 2.993
ns). With the buffers halfway (C) they came within the others, and what was
left lay in scan shift, in the sample FIFO's tree: with its A1 chain gone, the
sample clock multiplexer's branch was still 0.17 ns (derated) after clk_core's
median, and the chained early registers of its reset synchronizer arrived
latest (3.049 ns). The sg13g2_mux2_2 (D) took that away.

Sign-off run
~~~~~~~~~~~~

``make signoff`` ran in a clean clone of commit 4b1e884, with ``build/``
holding a copy of the release build's stages (the empty-build run of commit
7db0b91): every stage up to routing matched its stamp, and the ECO, final and
GDS stages were rebuilt (2,612 s, the ECO with eight threads). The ECO's
decisions were those of run C and D: two trunk repeaters; 23 cells upsized and
4 pin swaps for the margin; 30 stages out and 23 in for the balance; five
sample clock chains; the sample clock multiplexer's two A1 stages out and its
sg13g2_mux2_2, one stage in at the SPI and divided clocks' multiplexers. The
ECO sessions left setup at +0.205 ns and hold at +0.041 ns in both modes at
the fast corner.

- viterbi_acs: SIGNOFF PASS (unchanged partition, 291 s).
- baitfish_rx: SIGNOFF FAIL, 26 groups passed, antenna, slack and clocks
  failed (4,734 s). DRC (the kit's deck), LVS 26 of 26, routing, IR, power
  (28.81 mW), gate-level simulation, equivalence and mutants passed. Setup
  +0.206 ns; hold at the fast corner +0.041 ns in both modes (release:
  +0.026 ns).
- The own checks: 19 of 21 steps passed (``make signoff``: 22 steps passed,
  3 failed; excerpts in ``clock_tree_eco_signoff.txt``), the ECO wire check
  among them (59,810 other nets unchanged, 224 ECO nets routed, 32 removed
  nets gone). ``scripts/clock_tree_check.sh`` passed on the sign-off's
  parasitics, every target at every corner and in both modes (table), and
  its narrowed-target run failed as it must; scan shift, four-state and bank
  slack passed; flat timing and the board timing sheet failed on the shift
  hold below.

.. list-table::
   :header-rows: 1

   * - figure (ns, slow corner unless named, no derates)
     - target
     - release 1.0
     - commit 4b1e884
   * - clk_core insertion, func / shift
     - 3.0
     - 3.183 / 3.226
     - 2.962 / 2.962
   * - clk_core skew, func slow / typ / fast
     - 0.3
     - 0.457 / 0.348 / 0.271
     - 0.257 / 0.185 / 0.159
   * - clk_core skew, shift slow / typ / fast
     - 0.3
     - 0.512 / - / -
     - 0.249 / 0.184 / 0.139
   * - smp_clk insertion and skew
     - 2.5, 0.3
     - -, 0.522
     - 1.747, 0.279
   * - SRAM leads, every corner, both modes
     - 0 to 0.5
     - -0.050 to 0.517
     - 0.014 to 0.391

What failed, with its cause:

- Antenna: net18563 on Metal3 at hold23251/A, ratio 225.72 against 200. The
  net is one that the setup margin step changed; ``eco_route.tcl`` found it
  (``ECO: net net18563 breaks the antenna rule``) but only reports such nets,
  since its diode repair can't reach access points with the other nets held.
  Fix: stop the ECO on such a net, and give it a diode or route it again
  before the ECO ends.
- Slack, hold in scan shift at the slow corner: -0.044 ns from smp_data[0] to
  the sample FIFO's ``capture_word[0]``. The sample clock's chains delay the
  capture registers in both modes, and in shift they run on clk_core while
  the sample bus keeps its 2.0 ns minimum input delay, which does not grow
  with the clock's insertion; the ECO repairs shift hold at the fast corner
  only, where the insertion is small. Fix: repair shift hold at the slow
  corner as well, or leave the registers that take the sample bus out of the
  chains.
- Clocks, slew at the typical corner: 190.5 ps against 150 at 19 register
  clock pins, the sample FIFO's pointer synchronizers among them. The chains'
  last sg13g2_buf_2 drives the leaf's whole wire. Fix: a stronger last stage,
  or the chain at the leaf net's driver with the leaf's own buffer after it.
- Clocks, port register skew in scan shift at the slow corner: 1.247 ns
  against 1.2, the SPI's falling-edge ``miso_shift_reg[7]`` at 3.986 ns
  against a mean of 2.739 ns. The scan shift step added a stage at the SPI
  clock multiplexer's A1 to bring its rising-edge registers to the median,
  which also moved the falling-edge port registers. Fix: count the port
  registers' skew limit in that step, or leave the SPI branch alone.

None of these was seen in the development runs, which measured the tree alone
and not the sign-off.

Fixes tried after the run
~~~~~~~~~~~~~~~~~~~~~~~~~

A working copy of commit 4b1e884 with three of the fixes (not committed): a
shift-mode hold session at the slow corner after the fast ones in ``eco.sh``,
an sg13g2_buf_8 as the last stage of each sample clock chain, and no stage
added in the scan shift step. The ECO, final and GDS stages ran on a copy of
the release build (2,703 s), then ``signoff run signoff/baitfish_rx.toml
--only antenna,slack,clocks`` and the tree measurement on the ECO's
extraction:

- slack: 42 of 42 items pass (setup +0.206 ns, hold +0.041 ns); the shift
  hold on the sample bus is closed.
- clocks: 14 of 16; the port register skew in shift passes, and the slew at
  the typical corner still fails at 190.51 ps on
  ``pointer_sync[3].read_to_write.stage1_reg`` (11 pins, 19 before). That
  register is not behind a chain's last stage, so the stronger stage did not
  reach it; from the figure's sameness, the likelier cause is the leaf buffers
  placed halfway (run C), which leave half of the long route after the buffer
  (release 1.0's leaf buffers gave 105.6 ps at most). This is reasoning, not a
  measured finding.
- antenna: net18563 as before; the three fixes do not touch it.
- The tree: ``scripts/clock_tree_check.sh`` on the ECO's extraction passes
  every target (insertion 2.962 ns, skew 0.257 ns, 0.249 ns in shift, smp_clk
  0.280 ns).

DRC, LVS and the other groups were not run on that layout. Left open: the
antenna net (the ECO must stop or repair on it) and the halfway leaf buffers'
slew (a split that keeps the far pins' slew within the bound).

Sixth attempt: the fixes in the flow
------------------------------------

Commit e8c4fec puts the fifth attempt's ECO back into the flow with the three
fixes above and two more, one for each item that the trial left open:

- Leaf buffers. The slew at ``pointer_sync[3].read_to_write.stage1_reg`` came
  from its leaf buffer: halfway between the leaf's driver (in the channel
  between bank 0 and bank 2) and its four registers (south of the Viterbi
  metric SRAM), the buffer stood between bank 0 and the metric SRAM, and its
  route to the registers had to go round one end of that SRAM. Its net
  carried
  194 fF of wire against 12 fF of pins, and the buffer's sg13g2_buf_8 gave
  190.5 ps. The macros block Metal2 to Metal4 and Metal5 runs east and west,
  so a route can cross a macro from side to side but not from top to bottom.
  ``eco_leaves.tcl`` now tests both halves of the straight split for a macro
  that cuts across them from west to east, and where one does, it puts the
  buffer on a 10 um grid point, outside the macros and placement blockages,
  whose longer half (the Manhattan length plus the detour round the nearest
  macro corner) is shortest. Twelve of the thirteen leaf buffers moved so.
- Antennas. ``eco_antennas.tcl`` checks the whole routed chip after the
  repair's routing, puts an sg13g2_antennanp beside each gate pin that the
  report names as violated, and ``eco_route.tcl`` routes the diodes' nets,
  up to three rounds; the ECO fails if a violation is left.

Development run
~~~~~~~~~~~~~~~

The ECO, final and GDS stages ran on a copy of the release build (the
working copy of the fix trial with these changes, eight threads, 2,850 s to
the GDS), then ``signoff run signoff/baitfish_rx.toml --only
antenna,slack,clocks,electrical`` (115 s) and ``scripts/clock_tree_check.sh``
on that run's netlist and parasitics.

- The ECO: 13 leaf buffers, 30 stages out and 23 in for the balance, eight
  sample clock chains, two stages out at the sample clock multiplexer and its
  sg13g2_mux2_2, none added; hold repaired from -0.011 to +0.041 ns (func,
  fast), +0.020 to +0.041 ns (shift, fast), +0.107 ns with nothing to repair
  (shift, slow), setup +0.204 ns. The first antenna round found net18563 and
  gave hold23251/A a diode; the second round found none.
- Sign-off, the four groups: PASS. Setup +0.204 ns, hold +0.041 ns, clock
  pins' slew at most 105.6 ps at the typical corner (0 of 6,613 pins over),
  port register skew in shift 1.134 ns against 1.2, no antenna violation, no
  slew, capacitance or fanout miss.
- ``scripts/clock_tree_check.sh``: PASS, every target at every corner in both
  modes: clk_core insertion 2.933 ns, skew 0.230 ns (0.229 ns in shift), smp_clk
  1.657 ns and 0.169 ns, SRAM leads 0.014 to 0.389 ns.
- ``scripts/eco_wires_check.sh``: PASS, 59,817 other nets unchanged, 216 ECO
  nets routed, 32 removed nets gone.

Sign-off run
~~~~~~~~~~~~

``make signoff`` ran in a clean clone of commit e8c4fec, with ``build/``
holding the stages of release 1.0's empty-build run (commit 7db0b91): every
stage up to the chip's routing, and the partition's, matched its stamp, and
the chip's ECO, final and GDS stages were rebuilt (2,769 s, the ECO at eight
threads). Every ECO log of the run equals that of the development run, and
so do the figures below. Excerpts are in ``clock_tree_eco_sixth_signoff.txt``.

- viterbi_acs: SIGNOFF PASS (26 checks, 296 s).
- baitfish_rx: SIGNOFF PASS (29 groups, 4,621 s). Setup +0.204 ns, hold
  +0.041 ns at the fast corner in both modes and +0.107 ns in shift at the
  slow corner (was -0.044 ns), clock pins' slew 105.6 ps (was 190.5 ps),
  shift port register skew 1.134 ns (was 1.247 ns), no antenna violation
  (was one), DRC (the kit's deck, 863 rules and density), LVS 26 of 26, IR
  0.39% and 0.31%, 28.81 mW.
- The own checks: 21 of 21 steps passed, each bad input failing as it must
  (``make signoff``: 25 passed, 0 failed). Scan shift, four-state, flat
  timing (setup +0.204 ns, hold +0.041 ns), bank slack (return +0.302 ns at
  bank 2, the worst), the board timing sheet, the ECO wire check (59,817
  other nets unchanged, 216 ECO nets routed, 32 removed nets gone), the chip
  targets and the hand-off all passed.

.. list-table::
   :header-rows: 1

   * - figure (ns, slow corner unless named, no derates)
     - target
     - release 1.0
     - commit 4b1e884
     - commit e8c4fec
   * - clk_core insertion, func / shift
     - 3.0
     - 3.183 / 3.226
     - 2.962 / 2.962
     - 2.933 / 2.933
   * - clk_core skew, func slow / typ / fast
     - 0.3
     - 0.457 / 0.348 / 0.271
     - 0.257 / 0.185 / 0.159
     - 0.230 / 0.172 / 0.159
   * - clk_core skew, shift slow / typ / fast
     - 0.3
     - 0.512 / - / -
     - 0.249 / 0.184 / 0.139
     - 0.229 / 0.182 / 0.138
   * - smp_clk insertion and skew
     - 2.5, 0.3
     - -, 0.522
     - 1.747, 0.279
     - 1.657, 0.169
   * - SRAM leads, every corner, both modes
     - 0 to 0.5
     - -0.050 to 0.517
     - 0.014 to 0.391
     - 0.014 to 0.389
   * - chip sign-off
     - PASS
     - PASS
     - FAIL (4 items)
     - PASS

``signoff/pending`` held the clock_tree row alone, and is removed with it.

Attempts
~~~~~~~~

1. Cloned clock gates with the tree builder's balance (chip tree runs c to i).
2. Location rules for the far pins (runs j and k).
3. The ECO's leaf buffers (chip ECO record).
4. The branch balance on the routed layout, beside the flow
   (``clock_balance_trial.rst``).
5. The balance in the ECO with a trunk, a setup margin step and a scan shift
   balance (commit 4b1e884): every tree target met, sign-off failed on four
   other items.
6. The fifth with a fix for each of those items (commit e8c4fec): every tree
   target met and both levels signed off.
