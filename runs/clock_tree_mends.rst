Clock tree mends in the ECO
===========================

Release 1.5 (the layout of commit b0b17cf) is release 1.4's routed chip (the
layout of commit 23e2a73, whose stages up to routing it keeps) with the ECO
run again with new clock tree steps, and a stage after the ECO that resizes
cells over their capacitance limit and then repairs hold at the fast corner
in both modes. Release 1.4's chip sign-off had failed on one pin's
capacitance, and its tree had missed the specification's tree targets.

Capacitance
-----------

``u_core.u_sample_writer.head_chan[2]`` drove 313.5 fF at sign-off's slow
extraction against the 300 fF limit of its sg13g2_sdfrbpq_1 (a 350 um net to
five gates of the crossbar's address path). The stage of commit 4293590 ran
repair_design on the ECO's result, but on a routed database repair_design
reads the placement estimate, not the extracted wires (EST-0027): it never
saw the pin, left it at 313.1 fF, and buffered fanout on the Viterbi
control's gate enables (setup -0.772 ns at sign-off).

``flow/baitfish_rx/eco_electrical.tcl`` (commit dfc497a) extracts the ECO's
result at sign-off's slow scale (1.12 times the nominal capacitance, the
same rules file), lists each output over 90% of its Liberty limit, and gives
the cell the smallest larger size of the same cell that takes the load with
that margin; the resized cells alone are placed again and their nets routed.
It read the pin at 313.5 fF, as sign-off did, and resized that one flop to
sg13g2_sdfrbpq_2 (600 fF): 175 pins were over 270 fF, and every other one
was a pad or a cell with a higher limit. On release 1.4's ECO result (commit
dfc497a) and on release 1.5's (312.2 fF there), sign-off then found no pin
over its limit.

Causes in the tree
------------------

Traced on release 1.4's sign-off netlist and parasitics (slow corner, the
SDC's 5% late derate included, so 3.0 ns of insertion reads 3.15 ns here):

- The sample writer's clock gate and its balance chain stood in the 26 um
  channel between the Viterbi metric SRAM and banks 0 and 1, while the trunk
  leaf that drives the chain and the gate's own tree stood below the metric
  SRAM. The branch went round the SRAM (784 um wide) twice: 1,767 um from the
  trunk leaf to the gate's loads, against 86 um through the best point. Its
  registers arrived up to 3.648 ns, the latest of the chip.
- Some of them were reached through two far-leaf buffers of the ECO in
  series, the first at the detour round the SRAM's east end.
- Bank 0's 200 or so registers had two buffers more below the crossbar's
  gate than the other banks: the tree builder's register branch of a net
  that also clocks an SRAM starts with a buffer that drives one other buffer
  14 um away (``clkbuf_regs_3_clk_core``). They arrived at 3.14 to 3.25 ns.
- ``u_core.equalizer_active_reg`` and ``u_core.memtest_owner_reg`` hung on
  the partition's clock branch, whose chain is set for the partition's own
  tree, and arrived 0.41 and 0.22 ns before their root's median.
- Banks 0 and 2 were clocked 0.1 ns after some of their registers, and bank
  4 0.605 ns before its latest request register (a bank 0 branch register).

Changes (commit 3849e7e)
------------------------

``flow/baitfish_rx/eco_tree.tcl`` runs in two rounds after the ECO's clock
leaves, each on the routed result of the one before, and before the branch
balance:

0. A clock gate, with its balance chain and drive buffer, whose route from
   the cell above the chain and on to its loads' centre (macro detours
   counted) is longer by more than 150 um than through the best point within
   400 um goes to that point.
1. A clock buffer that drives one other clock cell alone, within 200 um of
   its own driver, above a register later than the median by 0.1 ns, is
   taken out. A gate's drive buffer stays.
2. A register clocked more than 0.2 ns from its root's median (its gate and
   the clones with the same enable, or the free tree) moves to the nearest
   leaf of the same root within 150 um whose registers lie within 0.08 ns of
   that median and which has room under the fanout limit of 8. A late one
   that finds none gets a leaf buffer of its own, fed from the nearest net
   above its leaf with room; an early one a chain of balance stages, which
   the balance then sets like any branch.

``flow/baitfish_rx/eco_sram_taps.tcl`` runs after the balance steps and
before the timing repair: each SRAM whose lead on the extracted layout is
outside the window (less 0.03 ns at each end) goes to the net, among those
above the leaves of its own registers near its clock pin and of its own
clock root, whose driver leaves the widest margin to both ends.

What the steps did
------------------

In ``make signoff`` in a clean checkout of commit 3849e7e, on a copy of
release 1.4's build (the stages up to routing matched their stamps); logs in
the build's ``baitfish_rx/eco``:

- Round 1 moved the sample writer's gate and chain (1,767 um to 86 um) and
  the crossbar's (278 to 66 um), took out ``clkbuf_regs_3_clk_core`` and the
  series leaf buffer ``clock_leaf23258``, and gave the four early registers
  (the two above and the core reset synchronizer's two stages) two to four
  balance stages. The registers' span went from 2.520 to 3.698 ns to 2.717
  to 3.447 ns.
- Round 2 gave ``u_clock_reset.div4_phase[0]`` and ``[1]`` and six of the
  sample writer's ``word_data`` registers balance stages. The two
  ``div4_phase`` registers start the generated clock clk_div4, which the
  balance leaves alone; their stages moved clk_div4's registers by about
  0.2 ns (4.249 ns in place of 4.058 ns after clk_core's edge). Two late
  registers found no net above with room and were left.
- The balance ended with branch means from 2.809 to 3.049 ns (target
  2.936 ns), against 2.856 to 2.959 ns in release 1.4: one branch was held by
  setup (0.101 ns into it), and the tracker's gate branch swung from 3.215 ns
  to 2.613 ns when a stage came out and back as stages went in, since a
  removed stage's net has no wire until it is routed. On the routed result
  the tracker's registers arrived at up to 3.535 ns.
- The SRAM step re-tapped banks 0, 2, 3 and 4 (margins -0.098, -0.093,
  0.025 and -0.077 ns to 0.065, 0.071, 0.101 and 0.061 ns on the estimate).
- The ECO took 99 minutes (release 1.4's 74), the resize stage 4.5.

Hold in scan shift
------------------

The chip's sign-off of the layout of commit 3849e7e (run at commit 93912de,
which takes the capacitance rows out of signoff/pending) was stopped when
its hold report, the flat timing check and the board timing check showed one
miss: the scan link from ``u_core.u_crossbar.banks[2].registers.return_data[5]``
to ``u_core.u_tracker.write_fifo[130]``, -0.026 ns in scan shift at the fast
corner, the capture register on the tracker's late branch. The ECO's shift
session had left it at +0.030 ns on its own extraction, but its setup session
and the routing of every change come after its hold sessions. Commit b0b17cf
adds a last hold repair at the fast corner, functional mode then scan shift,
to the resize stage: it read the link at -0.026 ns, as sign-off had, and left
+0.031 ns with 6 nets changed.

Results
-------

In a clean checkout of commit b0b17cf on the same build, ``make gds-baitfish_rx``
ran the resize stage with the last hold repair, the final stage and the GDS
(973 s), and ``signoff run signoff/baitfish_rx.toml -j 14 --record`` gave
SIGNOFF PASS (30 checks, 5,808 s; setup +0.086 ns, hold +0.031 ns, 29.50 mW).
The partition's sign-off in ``make signoff`` at commit 3849e7e gave SIGNOFF
PASS (27 checks). ``make signoff-checks`` passed every step but the clock tree
check. ``make release`` was not run.

``scripts/clock_tree_check.sh`` on the sign-off netlist and parasitics of
commit b0b17cf (no derates; the same figures on the layout of 3849e7e):

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 1.2
     - release 1.4
     - release 1.5
   * - clk_core insertion, slow (ns)
     - 3.0
     - 2.783
     - 3.474
     - 3.367
   * - clk_core skew, slow, func / shift (ns)
     - 0.3
     - 0.330 / 0.321
     - 0.750 / 0.690
     - 0.603 / 0.621
   * - clk_core skew, typical / fast (ns)
     - 0.3
     -
     - 0.684 / 0.571
     - 0.545 / 0.466
   * - smp_clk skew, slow (ns)
     - 0.3
     -
     - 0.347
     - 0.373
   * - SRAM leads outside 0 to 0.5 ns, slow
     - none
     - 1 of 11 (-0.032)
     - 3 of 11 (0.605)
     - none (0.049 to 0.369)
   * - SRAM leads outside, typical / fast
     - none
     - (-0.058 at worst)
     - 2 / 2 of 11 (-0.150)
     - 2 / 4 of 11 (-0.089, bank 0's read lead)

The sample writer (3.648 to 3.089 ns with the derate, before the repair), bank
0's registers and the early registers came into line. The tracker's gate
branch is now the latest: the worst pair is its ``req_wdata[1]`` with bank
5's ``sram_wdata[1]``. Before the SRAM step and the repair, with the derate,
the tracker had 42 registers after 3.15 ns (up to 3.535 ns) and the crossbar
115 (up to 3.218 ns); every other unit lay within 2.868 and 3.167 ns. Release 1.2's figures are
not reached, and release 1.5's tree misses the targets as listed in
signoff/pending.

Causes left
-----------

- The tracker's gate is fed from a trunk leaf below the metric SRAM and stands
  above bank 0; step 0 moves a gate along its route, which does not shorten
  a route that has to cross the SRAMs. The gate needs a trunk leaf on its own
  side.
- The balance judges a removed stage on a net that has no wire yet, so a
  branch whose chain drives a long wire swings. It needs the removed stage's
  net estimated (or a round on the routed result) before it is judged.
- Balance stages on registers that start a generated clock: step 2 should
  leave them alone, as the balance does.
- At the typical and fast corners bank 0's SRAM now leads some read
  registers by up to -0.089 ns: the tap was chosen at the slow corner alone.
