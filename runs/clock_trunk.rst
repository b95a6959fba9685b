Chip clock trunk before the tree
================================

In release 1.1 the clk_core trunk was the ECO's: ``eco_trunk.tcl`` set two
sg13g2_buf_16 repeaters from the pad to the root buffers on the routed chip,
after the tree had been built and balanced around a trunk of one wire. The
trunk is fixed by the floorplan (the pad on the south side, the root's loads
about the core's centre), so it now goes in before the tree
(``flow/baitfish_rx/pre_cts.tcl``, section CLOCK TRUNK), where the tree builder
and the branch balance see it, and the ECO's trunk step is gone. This record
is of two development runs (sections First attempt and Second attempt), against
release 1.1 (the layout of commit e8c4fec, its build's databases and logs).

Trunk
-----

The repeaters go from 5 um inside the core at the pad to the centre of the
pad net's loads, one for each 450 um: ``Clock trunk: 1051 um from (1260, 368)
to the centre of 93 loads (1510, 1169), 2 repeaters``, at (1260, 368) and
(1385, 768). The first try left the tree unbuilt above the gates:

::

    [WARNING CTS-0105] Net "clock_trunk_net_1" already has clock buffer clock_trunk_1. Skipping...

The tree builder skips every net on a buffer that the resizer inserted
(source type TIMING), so the 93 loads hung on the last repeater. The trunk's
segments keep that skip, and the last repeater is now marked as the netlist's
(``setSourceType NETLIST``), so the builder builds its H-tree on the net it
drives:

::

    [WARNING CTS-0105] Net "core_clk_core" already has clock buffer clock_trunk_0. Skipping...
    [WARNING CTS-0105] Net "clock_trunk_net_0" already has clock buffer clock_trunk_0. Skipping...
    [INFO CTS-0011]  Clock net "clock_trunk_net_1" for macros has 70 sinks.
    [INFO CTS-0011]  Clock net "clock_trunk_net_1_regs" for registers has 23 sinks.

At the tree, on the placement estimate at the slow corner with the functional
mode's constraints, the root buffer's input slew fell from 0.756 to 0.176 ns and the H-tree's first
level clocks 0.1 ns earlier:

.. list-table::
   :header-rows: 1

   * - pin
     - release 1.1 (ns)
     - first attempt (ns)
   * - pad p2c
     - 0.273
     - 0.140
   * - clock_trunk_0/X
     - -
     - 0.296
   * - clock_trunk_1/X
     - -
     - 0.516
   * - root buffer X (clkbuf_0_core_clk_core, clkbuf_0_clock_trunk_net_1)
     - 0.886
     - 0.798
   * - first H-tree level X
     - 1.039
     - 0.940

First attempt: the clk_core trunk alone
---------------------------------------

Commit 1245bd3 (with the spare cells and the RTL scan enable gate, so the chip
was rebuilt from synthesis and the partition from its floorplan), in a
development build, through the ECO, the final stage and ``make signoff``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - first attempt
   * - tree, branches before the balance: latest, median, earliest (ns, slow, placement estimate)
     - 2.775, 2.219, 1.138
     - 2.928, 2.140, 1.066
   * - tree, balance buffers (sg13g2_buf_2)
     - 395
     - 536
   * - tree, branches after the balance: median, latest (ns)
     - 2.778, 2.882
     - 2.921, 3.023
   * - at the tree, func setup (slow) and hold (fast) (ns)
     - +0.143, +0.054
     - +0.152, +0.051
   * - at the tree, shift hold (slow, fast) (ns)
     - +0.090, +0.050
     - +0.049, +0.051
   * - at global route, func setup (slow): WNS, endpoints below zero, TNS (ns)
     - -0.404, 8, -1.263
     - -0.025, 4, -0.061
   * - at global route, func hold (fast), shift hold (slow, fast) (ns)
     - +0.054, +0.086, +0.051
     - +0.052, +0.067, +0.050
   * - global route overflow
     - 0
     - 0
   * - ECO clock cells added, removed, resized (all steps)
     - 60, 32, 1
     - 66, 52, 1
   * - clk_core insertion, func and shift (slow, no derate) (ns)
     - 2.933, 2.933
     - 3.452, 3.736
   * - clk_core skew between communicating registers, func and shift (slow) (ns)
     - 0.230, 0.229
     - 0.624, 0.899
   * - smp_clk insertion and skew (slow) (ns)
     - 1.657, 0.169
     - 2.469, 0.568
   * - sign-off: chip setup (slow) and hold (fast, both modes) (ns)
     - +0.204, +0.041
     - +0.248, +0.031
   * - sign-off: shift hold (slow) (ns)
     - +0.107
     - +0.035
   * - sign-off: placed cells, wire length
     - 60,765, 3.954 m
     - 60,756, 3.772 m
   * - sign-off: power on the workload, IR drop on VDD
     - 28.81 mW, 0.39%
     - 29.30 mW, 0.36%
   * - sign-off verdicts
     - PASS, PASS
     - PASS, PASS (the tree check fails)

Stage timing is ``flow/stage_timing.sh`` on each stage's database, one
corner's Liberty a session, with the sign-off modes' constraints; the tree
figures are ``scripts/clock_tree_check.sh`` on each run's sign-off parasitics.

The ECO's clock changes per step (``scripts/clock_eco_changes.py``, clock
network cells traced from the three clock pads):

.. list-table::
   :header-rows: 1

   * - step
     - release 1.1: added, removed, resized
     - first attempt: added, removed, resized
   * - clock leaves
     - 13, 0, 0
     - 12, 0, 0
   * - trunk
     - 2, 0, 0
     - (none)
   * - gate branch balance
     - 23, 30, 0
     - 29, 51, 0
   * - smp_clk chains
     - 22, 0, 0
     - 22, 0, 0
   * - scan shift balance
     - 0, 2, 1
     - 0, 1, 1
   * - timing repair
     - 0, 0, 0
     - 0, 0, 0
   * - antenna diodes on clock nets
     - 0, 0, 0
     - 3, 0, 0

The trunk did what it was for at the top of the tree: the H-tree starts 0.1 ns
earlier and the median branch arrives 0.08 ns earlier. The tree as a whole came
out later, though. The balance at the tree delays every branch to the latest
one, and the latest branch was 0.15 ns later than in release 1.1, so the
median after the balance moved from 2.78 to 2.92 ns. On the extracted layout
every unit's mean arrival is 0.1 to 0.2 ns later than in release 1.1, and a few
registers are far later still (the FFT's latest at 3.452 ns, the crossbar's at
3.276 ns, bank 5's SRAM clock 0.44 ns after the other banks'). The ECO's
balance removed 51 clock cells to pull the branches down, against 30 in
release 1.1, so the ECO changes more of the clock network, not less.

A second cause is smp_clk. Its test clock multiplexer now sits south of bank
0, at (554, 730) against (555, 949) in release 1.1, and the pad at (140, 1220)
on the west side drives the 0.9 mm to it. On the extracted layout the sample
FIFO's gated registers arrived 0.8 ns later than in release 1.1 (ECO sample
balance: mean 2.621 against 1.793 ns, derated), and in scan shift, where
clk_core reaches the FIFO through the same multiplexer, its 295 registers
arrived 1.0 ns after clk_core's median with no chain left to take out.

``make signoff`` passed 24 of its 25 steps (``clock_trunk_first_signoff.txt``):
SIGNOFF PASS at both levels, the partition's figures equal to release 1.1's,
and every own check but the tree's, the board timing sheet (every pin's margin
met at three corners), flat timing, the per-bank slack and the ECO wire check
among them. The layout is not signed off against the tree targets: clk_core's
insertion and skew and smp_clk's skew miss them (signoff/pending).

Second attempt: trunks for every clock pad, multiplexers at their loads
-----------------------------------------------------------------------

A development run on the first attempt's placement (its stages up to
placement reused), not taken into the flow. The pre-tree hook gave smp_clk and
spi_sclk the same kind of trunk from their pads, moved each test clock
multiplexer to the centre of its output's loads, where its tree's root stands,
and made it an sg13g2_mux2_2. It ran through the ECO's balance steps and was
stopped there.

- The smp_clk path at the tree got shorter: the multiplexer, now at (615,
  730), drives 0.088 pF instead of the pad driving the whole 0.9 mm, and the
  sample FIFO's register clocks at 1.823 ns against 1.952 ns in the first
  attempt and 1.636 ns in release 1.1 (placement estimate).
- At global route, func setup was +0.093 ns with no endpoint below zero, hold
  +0.059 ns fast, shift hold +0.059 and +0.050 ns.
- On the extracted layout nothing came back: the ECO's balance target rose to
  3.079 ns (derated, against 3.031 in the first attempt and 2.861 in release
  1.1), the sample FIFO's gated registers still arrived at a mean of 2.437 ns
  (against 2.621 and 1.793 ns), and in scan shift its 295 registers still came
  1.2 ns after clk_core's median.

Both attempts leave the sample clock's tree late once routed while the
placement estimate shows it only 0.2 ns late, so the cause lies in its routes:
the multiplexer and the tree's root sit in the 26 um gap between the Viterbi
metric SRAM and bank 0 in both, where release 1.1 had them in channel A. The
tree's overall lateness comes from the balance at the tree, which delays every
branch to the latest one: the trunk made the H-tree faster, but the latest
branch later. A third attempt should first find the branch that sets the
balance's target at the tree and why it is later with the trunk than without
it, and keep the sample clock's multiplexer and root out of the gap south of
bank 0.
