Chip closure: balanced clock branches, repair after global routing and ECO
==========================================================================

The first full pass (chip sign-off record) missed setup by 2.29 ns and shift
hold by 1.34 ns, because the tree builder left the clock-gate branches 1.4 to
4.0 ns apart. This run takes the balance of the earlier trials through global
and detailed routing, repairs the routed layout by ECO, and runs the sign-off
again. Every stage ran with 8 threads and OR_SEED 7, from the placement of the
first pass (same RTL, floorplan and placement settings).

Global routing
--------------

The trials had stopped in global routing. Four traps were found and fixed in
turn, each on the run before it:

- With the stock adjustments (0.65, 0.5, 0.15, 0.15) the first route left 3 or
  4 overflows, and the flow's incremental route after its power recovery then
  stops (GRT-0116), even with ``-allow_congestion`` on the first route. The
  chip keeps more tracks (Metal2 0.6, Metal3 0.3, Metal4 and Metal5 0.1), and
  the first route ends with none.
- The repair hook after global routing stopped at once with ``[ERROR EST-0104]
  inconsistent parasitics state``. The flow's antenna repair runs before the
  hook, and once its jumpers are in, the estimator takes no further repair.
  The antenna repair moved into the hook, after the repairs
  (``MAX_REPAIR_ANTENNAS_ITER_GRT`` empty), and no estimate follows it
  (EST-0005 otherwise).
- The hook's incremental routes allow congestion. Their overflow marked
  17,998 guides on 4,428 nets as congested, and the detailed router's stage
  then refused the database ("Global routing failed", ``grt::have_routes``
  0). The hook now ends with a full route of the repaired placement, which had
  no overflow.
- The repair itself: design rules with 30% margin (213 slew and 167
  capacitance misses on the first route), timing, and design rules again.

Clock branches
--------------

``clock_balance.tcl`` delays each early branch with sg13g2_buf_2 (0.195 ns
each at the slow corner). Two targets were tried:

==================================  ================  ==================
figure                              tracker's branch  viterbi_control's
==================================  ================  ==================
branch means after the tree, slow   2.89-3.78 ns      3.69-3.94 ns
func setup at the tree, slow        -0.03 ns          -0.12 ns
func setup after global routing     -1.01 ns          -3.39 ns
func setup, routed and extracted    -0.97 ns          -3.35 ns
shift hold in the ECO, before it    -0.12 ns          -0.90 ns
==================================  ================  ==================

With the tracker's branch as the target, viterbi_control stayed about 1 ns
late. Hold buffers on paths into it cost setup on paths out of it: the worst
path after global routing ran from viterbi_control's soft_req_valid through
four sg13g2_dlygate4sd3_1 (2.8 ns) into the FFT. A sign-off of that routed
layout (slack, clocks, electrical and gatesim only) read -1.64 ns of setup on
93 endpoints, shift hold -0.157 ns on 23, and port skew 1.85 ns at the
divider's register. It also passed every gate-level test, scan_idle
included, now that scan_en is gated with test_mode.

With viterbi_control's branch as the target, the first global route had 2
overflows on Metal3, which is why Metal3 keeps 70% of its tracks. After the
hook's full route one net (``_098725_``, an sg13g2_nand2_1 driving 503 fF)
took 3.1 ns, and 445 endpoints missed setup once routed. The ECO below mends
such nets on the extracted layout, so this layout went on to it.

ECO on the routed layout
------------------------

``make eco-baitfish_rx BAITFISH_RX_ECO=1`` runs three sessions on the detailed
router's result:

- ``eco.tcl`` extracts the layout and times the functional mode at both
  corners. It gives the divider's output register, the one clk_core register
  still on the root net, a chain of the balance's buffers at its clock pin
  (it lay at 1.22 ns against a mean of 3.10 ns), and a buffer to each group of
  clock pins over 0.15 ns of slew. It then repairs design rules, setup and
  hold.
- ``shift_hold.tcl`` repairs hold in scan shift.
- ``eco_route.tcl`` removes every signal wire and routes the chip again. The
  detailed router can't take up the flow's wires around changed nets: it read
  back its own wires to the off-grid pins of SRAMs and pads as non-orthogonal
  (DRT-1010), and with those nets cleared it routed every net again on top of
  the rest (576,849 shorts and spacing markers in its first pass).

Both layouts went through it. The sign-off's slack, clocks and electrical
groups read before and after:

================================  ==============  ==============  ===============
figure                            tracker's,      tracker's,      viterbi_control's,
                                  before ECO      after ECO       after ECO
================================  ==============  ==============  ===============
func setup, slow                  -1.64 ns (93)   -3.78 ns (218)  -4.21 ns (563)
func hold, fast                   met             -0.29 ns (1)    -0.06 ns (6)
shift hold, fast                  -0.157 ns (23)  -0.29 ns (34)   -0.45 ns (46)
port register skew, shift, slow   1.85 ns         met             met
clock pin slew, typical           167 ps (8)      153 ps (3)      155 ps (4)
slew over the limit, slow         52 pins         87 pins         71 pins
capacitance over the limit, slow  45 pins         55 pins         36 pins
================================  ==============  ==============  ===============

The clock fixes worked: the divider's register met the port skew limit, and
fewer clock pins broke the slew limit. The full route did not. Long nets such
as the one from ``_097282_`` (an sg13g2_o21ai_1) took new paths and reached
522 fF, so setup after the ECO was worse than before it. The root tree's
net to the balance chain of u_cs_n_sync's second stage grew to 442 fF, and
that synchronizer pair missed hold by 0.29 to 0.34 ns. The ECO
stays opt-in, and the chip's sign-off below reads the layout before it. The
next step is a route that keeps the unchanged nets' wires, which needs the
off-grid pin problem solved first.

Sign-off of the chip
--------------------

The layout balanced to the tracker's branch, before any ECO, went through the
full run (``signoff run signoff/baitfish_rx.toml -j 8 --record``), with the
partition's views and results from its own passing run. Verdict: SIGNOFF OPEN
(26 passed; open: routing, slack, clocks, electrical).
The tool's lines for the misses::

    OPEN  slack        38 of 42 items passed, 305 s
            fail setup/func/slow_1p08V_125C: -1.6363 ns (at least 0), u_core.u_viterbi_control.reader.soft_req_valid$_DFFE_PN0P_/Q to u_core.u_crossbar.banks[6].registers.sram_wdata[20]$_DFF_PN0_/D; 93 of 14287 endpoints miss, by 28.07 ns in all
            fail hold/shift/fast_1p32V_m40C: -0.15738 ns (at least 0), u_core.u_sample_writer.spare_addr[5]$_DFFE_PN0P_/Q to u_core.u_fft.slot_rank[0]$_DFFE_PN0P_/SCD; 23 of 14278 endpoints miss, by 1.546 ns in all
    OPEN  clocks       12 of 16 items passed, 476 s
            fail port_skew/shift/slow_1p08V_125C/clk_core: 1.8488 ns (at most 1.2), u_core.u_clock_reset.div4_phase[1]$_DFF_PN0_/CLK at 1.205, mean 3.054; 1 of 6613 port registers over
            fail slew/func/typ_1p20V_25C: 167.28 ps (at most 150), u_core.u_sample_fifo.pointer_sync[3].read_to_write.q$_DFF_PN0_/CLK; 8 of 6613 pins over
    OPEN  electrical   11 of 19 items passed, 302 s
            fail slew/func/slow_1p08V_125C: 52 pins over; worst u_core.u_crossbar.banks[7].registers.sram_wdata[13]$_DFF_PN0_/D 3.517 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 45 pins over; worst u_core.u_crossbar.banks[2].registers.return_data[21]$_DFF_PN0_/Q 448.6 fF (at most 300)
    OPEN  routing      5 of 6 items passed, 588 s
            fail top_layer: 52 nets above Metal5: clk_core on TopMetal2 at 1260.000 105.000 um, ...
    PASS  gatesim      24 of 24 items passed, 1390 s
    PASS  lvs          26 of 26 items passed, 2080 s
    PASS  drc          3 of 3 items passed, 5195 s
    SIGNOFF OPEN baitfish_rx (not signed off): 26 passed; open: routing, slack, clocks, electrical

Against the first pass:

==================================  ==================  ==================
figure (sign-off)                   first pass          balanced branches
==================================  ==================  ==================
func setup, slow                    -2.29 ns (439)      -1.64 ns (93)
func hold, fast                     -0.006 ns (2)       met
shift hold                          -1.34 ns (37)       -0.157 ns (23)
port register skew, shift, slow     1.67 ns (126)       1.85 ns (1)
clock pin slew, typical             1,289 ps (15)       167 ps (8)
slew over the limit, slow           282 pins            52 pins
capacitance over the limit, slow    162 pins            45 pins
gate-level runs                     23 of 24            24 of 24
static IR drop, VDD and VSS         0.31%, 0.30%        0.32%, 0.31%
power                               26.7 mW             28.0 mW
==================================  ==================  ==================

The own checks ran on the same files (``make signoff``'s steps, run one by
one): scan_shift passes (chains 1 and 2 at 1,878 cycles, which the check now
expects for a chain that leads with falling-edge flops), and so do four_state,
bank_slack (worst bank return path +0.502 ns, bank 2) and chip_targets. Each
fails on its bad input as it must. flat_timing fails with the same misses as
sign-off's slack (-1.636 ns setup, -0.157 ns shift hold) and finds no
unannotated net, now that the output pads' bond-pad nets are left out of the
count.

What is open
------------

- Setup: viterbi_control's branch. Balancing all branches to it (the second
  layout) cost more setup than it saved once routed, through long nets that
  the repair at global routing did not buffer. The next trial is a tree for
  viterbi_control that is not deeper than the rest, for example with its SRAM
  clock pins and registers on separate leaves.
- Port skew: the divider's output register. The ECO's chain fixed it on both
  layouts, so the same chain belongs in ``clock_balance.tcl``.
- Clock slew: 8 smp_clk register pins, 17 ps over. The ECO's leaf buffers cut
  them to 3.
- Slew and capacitance: long crossbar nets that the repair after global
  routing judged within the limits. A larger margin there, or a wire-length
  bound, is the next step.
- The ECO's route must keep the unchanged nets' wires, which needs the
  router to read its wires to off-grid macro and pad pins.
- The 142 minimum-area markers (M2.d, M3.d, M4.d) inside the partition, which
  sign-off does not count inside the black box. They lie in sign-off's view of
  the black box alone, and the finished GDS has none (run record, fill over
  viterbi_acs).
