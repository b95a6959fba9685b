Chip clock trunk before the tree
================================

In release 1.1 the clk_core trunk was the ECO's: ``eco_trunk.tcl`` set two
sg13g2_buf_16 repeaters from the pad to the root buffers on the routed chip,
after the tree had been built and balanced around a trunk of one wire. The
trunk is fixed by the floorplan (the pad on the south side, the root's loads
about the core's centre), so it now goes in before the tree
(``flow/baitfish_rx/pre_cts.tcl``, section CLOCK TRUNK), where the tree builder
and the branch balance see it, and the ECO's trunk step is gone. This record
is of six development runs (sections First attempt to Sixth attempt),
against release 1.1 (the layout of commit e8c4fec, its build's databases and
logs).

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

Third attempt: the partition's own repeater, narrow channels blocked, far gate loads buffered
--------------------------------------------------------------------------------------------

The second attempt's advice was followed first: each branch's arrival before
the balance was read off the first attempt's tree (the chain of each branch
traced back to its start, on the tree's database at the slow corner with the
placement estimate).

.. list-table::
   :header-rows: 1

   * - branch before the balance (first attempt)
     - arrival at its root (ns)
     - depth below it (ns)
     - branch (ns)
   * - viterbi_acs's clock pin
     - 1.919
     - 1.014 (the partition's own tree)
     - 2.933
   * - smp_clk's test clock multiplexer
     - 1.457
     - 1.469
     - 2.926
   * - the crossbar gate's sixth clone
     - 1.449
     - 1.408
     - 2.857
   * - the sample writer's gate
     - 1.393
     - 1.349
     - 2.742
   * - median of 70 branches
     - 1.392
     - 0.716
     - 2.105

Three causes came out of it:

- The partition sits south-east of the root, by the pad, and was hung on the
  H-tree at the core's centre, so its pin came 0.53 ns after a median gate's
  root pin, and its own tree is 0.3 ns deeper than a median gate's. In release
  1.1 it was the latest branch too (2.882 ns), only less late.
- The tree builder puts each gate's root buffer at the middle of its registers.
  Where a macro splits the registers, the legalizer moves that buffer away, and
  the gate (an sg13g2_slgcp_1) then drives 250 to 420 um to it: the FFT gate
  0.157 pF with 0.99 ns of slew and 0.815 ns of delay. On the first attempt's
  sign-off layout the FFT's latest register, behind that gate with its chain
  taken out by the ECO, arrived at 3.452 ns: the insertion figure.
- The halos of banks 0 and 1 and of the metric SRAM leave a strip 6 um high
  between them. The sample FIFO's root, two of its gates, the sample writer's
  root and the smp_clk multiplexer were legalized into it.

The third attempt (commit f19c21f, with the ECO's leaf rounds of commit
1d120cb) answers each: an sg13g2_buf_16 of its own for the partition's clock
pin on the trunk's first segment, beside the second repeater
(``pre_cts.tcl``, PARTITION TAP); a hard blockage over each channel narrower
than 40 um between two macros before the tree, with the 26 cells in them
legalized out (NARROW CHANNELS); and an sg13g2_buf_16 beside every clock gate
or test clock multiplexer for its loads more than 100 um away, 16 of them
(``clock_gate_drive.tcl``). A development run on the first attempt's
placement went through the ECO, the final stage and the GDS; the chip's
sign-off ran on it with the first attempt's partition run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - first attempt
     - third attempt
   * - tree, branches before the balance: latest, median, earliest (ns, slow, placement estimate)
     - 2.775, 2.219, 1.138
     - 2.928, 2.140, 1.066
     - 2.637, 2.140, 1.082
   * - tree, balance buffers (sg13g2_buf_2)
     - 395
     - 536
     - 355
   * - tree, branches after the balance: median, latest (ns)
     - 2.778, 2.882
     - 2.921, 3.023
     - 2.628, 2.674
   * - at the tree, func setup (slow) and hold (fast) (ns)
     - +0.143, +0.054
     - +0.152, +0.051
     - +0.211, +0.051
   * - at the tree, shift hold (slow, fast) (ns)
     - +0.090, +0.050
     - +0.049, +0.051
     - +0.098, +0.051
   * - at global route, func setup (slow): WNS, endpoints below zero, TNS (ns)
     - -0.404, 8, -1.263
     - -0.025, 4, -0.061
     - -0.649, 19, -6.370
   * - at global route, func hold (fast), shift hold (slow, fast) (ns)
     - +0.054, +0.086, +0.051
     - +0.052, +0.067, +0.050
     - +0.058, +0.076, +0.051
   * - global route overflow
     - 0
     - 0
     - 0
   * - ECO clock cells added, removed, resized (all steps)
     - 60, 32, 1
     - 66, 52, 1
     - 73, 23, 1
   * - clk_core insertion, func and shift (slow, no derate) (ns)
     - 2.933, 2.933
     - 3.452, 3.736
     - 3.331, 3.521
   * - clk_core skew between communicating registers, func and shift (slow) (ns)
     - 0.230, 0.229
     - 0.624, 0.899
     - 0.771, 0.843
   * - smp_clk insertion and skew (slow) (ns)
     - 1.657, 0.169
     - 2.469, 0.568
     - 1.877, 0.445
   * - SRAM leads (slow, request and read) (ns)
     - 0.014 to 0.389
     - -0.136 to 0.662
     - -0.110 to 0.647
   * - sign-off: chip setup (slow) and hold (fast, both modes) (ns)
     - +0.204, +0.041
     - +0.248, +0.031
     - +0.269, +0.031 (shift slow hold +0.072)
   * - sign-off: placed cells, wire length
     - 60,765, 3.954 m
     - 60,756, 3.772 m
     - 975,980 um2 of cells, 3.777 m
   * - sign-off: power on the workload
     - 28.81 mW
     - 29.30 mW
     - 29.07 mW
   * - sign-off verdicts
     - PASS, PASS
     - PASS, PASS (the tree check fails)
     - chip PASS (lock not compared, see below), the partition's run of the first attempt; the tree check fails

The global route's -0.649 ns was one reset fan-out buffer (an sg13g2_buf_1
that the repair at global routing added) driving 0.46 pF after the antenna
jumpers; on the routed and extracted layout the ECO began at +0.149 ns.

The ECO's clock changes per step (``scripts/clock_eco_changes.py``, from the
router's database):

.. list-table::
   :header-rows: 1

   * - step
     - third attempt: added, removed, resized
   * - clock leaves, first round
     - 29, 0, 0
   * - clock leaves, second and third rounds
     - 7, 0, 0 and 1, 0, 0 (a fourth buffered nothing)
   * - gate branch balance
     - 27, 23, 0
   * - smp_clk chains
     - 8, 0, 0
   * - scan shift balance
     - 0, 0, 1
   * - timing repair
     - 0, 0, 0
   * - antenna diodes on clock nets
     - 1, 0, 0

What came back:

- The balance target at the tree fell by 0.29 ns against the first attempt
  and 0.14 ns against release 1.1, and the gate balance in the ECO removed 23
  clock cells against 51. On the extracted layout eleven of the thirteen units'
  mean arrivals lie between 2.55 and 2.66 ns (the sample writer's 2.83 and the
  partition's 2.87 ns), against 2.83 to 2.96 ns in the first attempt.
- The sample FIFO's gated registers came back to a mean of 1.658 ns (derated,
  ECO sample balance; release 1.1 1.793 ns, first attempt 2.621 ns), and
  smp_clk's insertion to 1.877 ns.
- With one round of clock leaves, sign-off's clocks check failed on 12 clock
  pins of the sample FIFO (0.255 ns at the typical corner against 0.150):
  their leaves reached registers south of the metric SRAM from buffers north
  of it, round two macros (83 pins over 0.14 ns before that round and 16
  after it, on the ECO's extraction). The ECO now repeats the leaf step on its
  routed result until a round buffers nothing (commit 1d120cb). With two
  rounds sign-off still found 3 pins at 0.152 ns; in this run the rounds
  buffered 29, 7, 1 and 0 groups of pins, and the clocks check passes.

What still misses the tree targets, from ``scripts/clock_tree_check.sh`` on
the sign-off parasitics:

- The sample writer's registers arrive up to 3.331 ns (the insertion), against
  2.56 to 2.66 ns for the crossbar registers that they send to (the skew of
  0.771 ns). The sample writer's gate takes its clock over a long route from
  its H-tree leaf (0.231 ns of slew at the typical corner at its CLK pin).
- The partition's registers arrive at a mean of 2.868 ns, 0.25 ns after the
  other units'. Its chain was set at the tree on the placement estimate, and
  the ECO's balance, which measures a branch by the flops below its chain,
  passes over a chain that drives the partition's pin.
- In scan shift, smp_clk's test clock multiplexer passes clk_core to the sample
  FIFO's 295 registers 0.52 ns after clk_core's median (ECO shift balance,
  derated) with no chain to take out: the shift figures 3.521 and 0.843 ns.
  The tree builder moved the multiplexer from (872, 1285), where clk_core's
  H-tree put the leaf for its A1 input, to (408, 786), the middle of its own
  output's loads, so that leaf drives about 0.95 mm to it. The tree builder
  of this OpenROAD moves a clock gating cell to the centre of its output
  net's box; in its log clk_core's nets are built before smp_clk's.
- Three of the eleven SRAMs lead outside 0 to 0.5 ns (bank 4's request lead
  0.647 ns at the slow corner, bank 0's -0.111 ns at the typical corner).

The chip's sign-off on the development run (``signoff run
signoff/baitfish_rx.toml -j 12 --record``, 5,310 s for the DRC deck) gave
SIGNOFF PASS with 29 checks passing: lvs 26 of 26, levels, the kit's DRC
deck, routing, antenna, slack, clocks (clock pin slew included), electrical,
power, IR, gate-level simulation 24 of 24, equivalence, rtl and mutants among
them. Its lock check was N/A: the run's checkout lay in a folder with no
lock beside it, so nothing was compared there (the lock passes in the
project's own checkout and in CI). The partition's run was the first
attempt's (the partition is unchanged). The check lines, the own checks'
steps and the tree check's table are in ``clock_trunk_third_signoff.txt``, and
the routed picture is ``baitfish_rx_route_trunk3.png``.

The own checks (``make signoff-checks`` on the development run) passed 19 of
21 steps. Besides the tree check, the ECO wire check fails: the routing of the
ECO's repair step changed one net that no step lists,
``u_core.u_crossbar.banks[2].bank.mask[28]`` (37 wire segments on the router's
database and every ECO step's before the repair, 45 after), beside
``banks[0].bank.mask[28]``, which the repair did list. The chip's other 58,688
nets kept their wiring.

A fourth attempt would place each test clock multiplexer, before the tree,
where the tree builder will move it, so that clk_core's leaf for its A1 input
is built beside it; count the partition's pin as a branch, 1.0 ns deep, in
the ECO's balance; and give the sample writer's gate its clock from a leaf
beside it.

Fourth attempt: smp_clk's multiplexer on the trunk, the partition's chain in the ECO balance, no leaf buffers in series
---------------------------------------------------------------------------------------------------------------------

The third attempt's causes were read on its sign-off parasitics (the clock
path of the latest register, traced with ``report_checks -format
full_clock_expanded``) and on its databases:

- The sample writer's latest register (3.331 ns) sat behind two leaf buffers
  in series, one from the ECO's first leaf round and one from its second,
  which added about 0.33 ns to those registers alone. Four more such pairs
  were on the sample FIFO's leaves.
- smp_clk's multiplexer was moved by the tree builder from (872, 1285) to
  (408, 786), while its A1 input stayed on the leaf built at the old place
  (0.95 mm of route).
- The partition's chain, a branch whose only load is the partition's pin,
  was passed over by the ECO's balance, which counted flops alone.
- The ECO wire miss: the first hold repair session (``func_fast``) dropped
  the wire of ``u_core.u_crossbar.banks[2].bank.mask[28]`` without changing
  its cells or pins, so no list named it. The session's log shows the hold
  repair at work on bank 2's mask inputs, and its end state kept that net's
  cells, places and pins: a move tried and undone there is the likely cause.

The fourth attempt (commit 58b8000): smp_clk's multiplexer takes clk_core at
A1 from an sg13g2_buf_16 of its own on the trunk's first segment
(``pre_cts.tcl``, SAMPLE CLOCK MULTIPLEXER TAP), which the tree builder leaves
alone wherever it moves the multiplexer; the ECO's balance counts the
partition's pin as a register 1.0 ns (derated, 1.05 ns) after it; a later
leaf round gives an earlier round's sg13g2_buf_8 an sg13g2_buf_16 in its
place where all its pins are over the bound, instead of a second buffer in
series; a net whose wire a session dropped with no change of its own is
listed and routed again, and named in the session's log; and a test clock
multiplexer's depth in the tree's balance was counted from the later of its
two inputs. Each ECO change was first run as a session on the third
attempt's databases: the repair session named the two nets that it dropped
(the mask net among them), the leaf round strengthened four buffers, and the
balance measured the partition's chain at 3.042 ns (derated) against a
target of 2.758 ns.

A development run on the first attempt's placement went through the ECO and
the GDS. A ``make signoff`` of the same commit from a clean checkout with an
empty build ran beside it (HOME empty, build a link to an empty folder). Its
partition's 6_final.odb, its chip's 3_place.odb (the first attempt's), 4_cts.odb,
5_3_fillcell.odb and final 6_final.odb were identical, byte for byte, to the
development run's; the finished GDS files have the same size, and 2,076 of
their 151,883,926 bytes differ, as the write times that a GDS file's
structures carry would (not examined further). The flow rebuilds exactly
from its files at its fixed thread counts. That run's chip layout took
9,464 s, and its partition's sign-off gave SIGNOFF PASS (26 checks, 523 s;
the lock N/A, since that clone had no lock beside it). The run was stopped
before the chip's sign-off, since the development run's timing had failed on
the same layout (below). The routed picture is
``baitfish_rx_route_trunk4.png``.

Sign-off's timing checks on the development run (``signoff run
signoff/baitfish_rx.toml --only parasitics,slack,clocks``, so no sign-off)
failed on two items:

- setup at the slow corner -0.070 ns, one endpoint: the sample FIFO's
  ``read_binary[0]`` to the sample writer's ``word_data[7]``, whose D pin
  carries a 0.97 ns hold delay cell from the fast corner's repair;
- the scan shift mode's port register skew, 1.251 ns against 1.2 (23 of 6,613
  registers over): the SPI clock's multiplexer got a 15-stage chain from the
  depth counted from the later input, and 5 stages of it stayed after the
  ECO's shift balance.

The tree check (``scripts/clock_tree_check.sh`` on those parasitics; the
check lines and tables are in ``clock_trunk_fourth_timing.txt``):

.. list-table::
   :header-rows: 1

   * - figure
     - third attempt
     - fourth attempt
   * - tree: balance target, balance buffers, branches after it (median, latest) (ns)
     - 2.637, 355, 2.628 and 2.674
     - 2.586, 337, 2.580 and 2.649
   * - at the tree: func setup (slow), hold (fast); shift hold (slow, fast) (ns)
     - +0.211, +0.051; +0.098, +0.051
     - +0.124, +0.053; +0.035, +0.039
   * - at global route: func setup (slow): WNS, endpoints, TNS; func hold (fast); shift hold (slow, fast) (ns)
     - -0.649, 19, -6.370; +0.058; +0.076, +0.051
     - -0.313, 9, -2.455; +0.051; +0.069, +0.050
   * - ECO clock cells added, removed, resized
     - 73, 23, 1
     - 50, 43, 2
   * - clk_core insertion, func and shift (slow) (ns)
     - 3.331, 3.521
     - 3.239, 3.239
   * - clk_core skew, func and shift (slow) (ns)
     - 0.771, 0.843
     - 0.740, 0.679
   * - smp_clk insertion and skew (slow) (ns)
     - 1.877, 0.445
     - 1.843, 0.351
   * - SRAM leads (slow) (ns); SRAMs outside 0 to 0.5
     - -0.110 to 0.647; 3 of 11
     - 0.055 to 0.541; 1 of 11
   * - units' mean arrivals (slow, func): the others; sample writer; partition (ns)
     - 2.55 to 2.66; 2.832; 2.868
     - 2.47 to 2.56; 2.779; 2.793
   * - ECO wire check
     - fails (one net dropped by a repair session)
     - passes (306 nets routed, 58,697 others unchanged)
   * - sign-off timing: setup (slow), hold (fast), clocks
     - +0.269, +0.031, pass
     - -0.070, +0.030, port skew in shift 1.251 ns (fails)

The global route's setup miss was again the reset's recovery path through
an sg13g2_buf_1 that the repair at global routing added; the ECO's setup
margin session began at +0.264 ns.

The ECO's clock changes per step (``scripts/clock_eco_changes.py``):
first leaf round 28 added; second 1 added and 2 strengthened; third 1 added;
fourth none; gate branch balance 12 added, 28 removed; smp_clk chains 8
added; scan shift balance 15 removed (5 from smp_clk's multiplexer's chain
of 11, 10 from the SPI clock's chain of 15); timing repair and antenna
diodes none.

What still misses:

- The sample writer's gate (an sg13g2_slgcp_1 with 123 registers over 817
  by 578 um) still drives a tree five levels deep; its registers reach 3.239
  ns, 0.4 ns after the placement estimate that the branch balance used, and
  its single balance stage left nothing for the ECO to take out.
- The partition's registers are 0.27 ns after the other units'. The ECO's
  balance took one stage out of its chain: that was the chain's tail, 260 um
  from the leaf buffer at the partition's pin, so the route moved onto the
  next stage with no extracted parasitics, the pin read 0.35 ns earlier than
  before, and the balance stopped (checked in a session of the balance on
  this run's database with the branch's figures printed each round).

Fifth attempt: clock gate clones by span, the multiplexer depth from A0, balance moves inside the chain
--------------------------------------------------------------------------------------------------------

The fourth attempt's misses were read on its databases and sign-off reports:

- The shift mode's port register skew came from the SPI clock's multiplexer,
  whose branch depth, counted from the later of its two inputs, gave it a
  chain of 15 stages at the tree; the third attempt's count from A0 had
  given it none, and its port skew passed.
- The setup miss ends at a sample writer register whose D pin carries a
  0.97 ns hold delay cell, and the sample writer's gate keeps 123 registers
  over 817 by 578 um, the widest group of any gate or clone (``spread`` of
  each gate's registers on the tree's database). Its tree is five levels
  deep, its registers come about 0.4 ns after the placement estimate once
  extracted, and the balance left it one stage, which the ECO took out.
- The partition's chain lost only one stage in the ECO's balance (see the
  fourth attempt).

The fifth attempt (commits 6e1af68 and 5b6b02d): a gate's group of registers
is also halved while its box is longer than 450 um on a side and it holds 48
registers or more (the nine large gates become 84 instead of 66 in the development run: the
sample writer's 4, the tracker's 19, the FFT's 11); a multiplexer's depth
counts from A0 again; and the ECO's balance adds a stage ahead of a chain's
tail and takes one out next to it, so that the tail's route keeps its
extracted parasitics. A session of the new balance on the fourth attempt's
database took three stages out of the partition's chain (3.042 to 2.701 ns
derated, target 2.648 ns).

A development run on the first attempt's placement went through the ECO and
the GDS (routed picture ``baitfish_rx_route_trunk5.png``). Its global route
ended at -1.120 ns of setup slack at the slow corner on 59 endpoints (TNS
-20.956 ns), against the 0.2 ns within which detailed routing should start:
a tracker-to-FFT request path whose NAND drove 0.40 pF to eight loads after
the antenna jumpers, like the reset fan-out in the third and fourth attempts.
It was routed anyway, since the session had no time for another cycle from
the tree; on the extracted layout the ECO's setup margin session took it
from -1.115 to +0.302 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - third attempt
     - fourth attempt
     - fifth attempt
   * - tree: gates and clones; balance target, balance buffers, branches after it (median, latest) (ns)
     - 66; 2.775, 395, 2.778 and 2.882
     - 66; 2.637, 355, 2.628 and 2.674
     - 66; 2.586, 337, 2.580 and 2.649
     - 84; 2.558, 370, 2.553 and 2.615
   * - at the tree: func setup (slow), hold (fast); shift hold (slow, fast) (ns)
     - +0.143, +0.054; +0.090, +0.050
     - +0.211, +0.051; +0.098, +0.051
     - +0.124, +0.053; +0.035, +0.039
     - +0.175, +0.050; +0.058, +0.050
   * - at global route: func setup (slow) WNS, endpoints, TNS (ns)
     - -0.404, 8, -1.263
     - -0.649, 19, -6.370
     - -0.313, 9, -2.455
     - -1.120, 59, -20.956
   * - at global route: func hold (fast); shift hold (slow, fast) (ns)
     - +0.054; +0.086, +0.051
     - +0.058; +0.076, +0.051
     - +0.051; +0.069, +0.050
     - +0.051; +0.093, +0.051
   * - ECO clock cells added, removed, resized
     - 60, 32, 1
     - 73, 23, 1
     - 50, 43, 2
     - 71, 55, 1
   * - clk_core insertion, func and shift (slow) (ns), target 3.0
     - 2.933, 2.933
     - 3.331, 3.521
     - 3.239, 3.239
     - 2.783, 2.806
   * - clk_core skew, func and shift (slow) (ns), target 0.3
     - 0.230, 0.229
     - 0.771, 0.843
     - 0.740, 0.679
     - 0.330, 0.321
   * - smp_clk insertion and skew (slow) (ns), skew target 0.3
     - 1.657, 0.169
     - 1.877, 0.445
     - 1.843, 0.351
     - 1.816, 0.295
   * - SRAM leads (slow), window 0 to 0.5 (ns); SRAMs outside it at slow, typical, fast
     - 0.014 to 0.389; none
     - -0.110 to 0.647; 3, 2, 3
     - 0.055 to 0.541; 1, 0, 0
     - -0.032 to 0.369; 1, 3, 5
   * - units' mean arrivals (slow, func): the others; sample writer; partition (ns)
     -
     - 2.55 to 2.66; 2.832; 2.868
     - 2.47 to 2.56; 2.779; 2.793
     - 2.42 to 2.56; 2.540; 2.542
   * - ECO wire check
     - passes
     - fails (one net dropped by a repair session)
     - passes
     - passes (three nets dropped by repair sessions, listed and routed again)
   * - sign-off timing: setup (slow), hold (fast)
     - +0.204, +0.041
     - +0.269, +0.031
     - -0.070, +0.030
     - +0.370, +0.033
   * - sign-off clocks check
     - passes
     - passes
     - fails: shift port register skew 1.251 ns against 1.2
     - fails: shift port register skew 1.238 ns against 1.2 (8 of 6,613 port registers over)

(Release 1.1 and the first three attempts from the tables above; for release
1.1 the figures are its sign-off's, for the fourth and fifth sign-off's
timing checks alone, ``--only parasitics,slack,clocks``, which is no
sign-off. The check lines are in ``clock_trunk_fifth_timing.txt``.)

What came back: the insertion is met in both modes (2.783 and 2.806 ns),
smp_clk's skew is met, setup is the best of any run (+0.370 ns), the
partition's and the sample writer's registers are back among the other
units', and the ECO's clock changes are a balance of 42 stages added and 54
removed with one leaf round of 17 buffers.

What still misses, and why:

- clk_core's skew between communicating registers is 0.330 ns (0.321 ns in
  scan shift) against 0.3: the sample writer's ``req_wdata`` registers at up
  to 2.783 ns against the crossbar's ``sram_wdata`` at about 2.45 ns. The
  balance works on a branch's mean, and the sample writer's latest registers
  lie 0.24 ns after its mean.
- Sign-off's clocks check fails on the scan shift mode's port register skew,
  1.238 ns against 1.2: the SPI unit's falling-edge ``miso_shift_reg``
  registers at 3.764 ns against the port registers' mean of 2.526 ns. The
  third attempt passed it at 1.162 ns (its latest, the output port's
  falling-edge ``out_data[1]``, at 3.822 ns, against a mean of 2.659 ns),
  with the same 5-stage chain at the SPI clock's multiplexer: the fifth tree
  clocks the port registers' mean 0.13 ns earlier and its falling-edge port
  registers only 0.06 ns earlier. The ECO's shift balance aims the
  multiplexer's branch at clk_core's median and does not see the port
  registers' spread.
- One SRAM leads outside its window at the slow corner (the metric SRAM,
  -0.032 ns), three at the typical and five at the fast corner (-0.058 ns
  at worst): the fifth tree clocks the crossbar's and the Viterbi control's
  request registers up to 0.06 ns before their SRAMs.

A sixth attempt would aim the ECO's scan shift balance at the port registers'
mean as well as clk_core's median (taking one or two stages out of the SPI
multiplexer's chain), balance the sample writer's latest group rather than
its mean, and keep each SRAM's clock a stage ahead of its request registers
in the balance. Routing should also start nearer timing: the request path's
fan-out wants a repair after the antenna jumpers at global routing.

Sixth attempt: the scan shift balance held to the port register bound
---------------------------------------------------------------------

Of the fifth attempt's misses, only the scan shift mode's port register skew
fails a sign-off check; the tree's skew and SRAM leads are the project's own
targets. The sixth attempt (commit 1c75b7e) changes the ECO's scan shift
balance alone (``eco_shift_balance.tcl``): every register of the chip's own
netlist is on a port path in scan shift, since scan_en reaches them all, and
sign-off holds each within 3% of the 40 ns period (1.2 ns) of their mean
arrival, a falling-edge register counted from the falling edge. The pad's
input cell is about 1.1 ns slower on a falling edge (1.184 ns against 0.121
ns at the slow corner, in the sign-off's shift reports), so the falling-edge
registers lie about 1.1 ns after the rising-edge ones on the same branch. The
balance now measures, for each test clock multiplexer's branch, its
registers of both edges through the inverters below it, and takes out the
stages that bring its latest within 1.14 ns (0.06 ns inside the bound, 1.197
ns with the SDC's 5% derate) of the mean of all registers.

A session of the new balance on the fifth attempt's ECO database printed:

::

    Shift: 6256 other clk_core registers, median arrival 2.647 ns
    Shift: 6613 port registers, mean 2.658 ns, latest 3.957 ns, earliest 2.402 ns, bound 1.197 ns
      u_core.u_clock_reset.u_div4_mux.u_cell: 2 registers, mean 2.532 latest 2.532 ns; 17 port registers 2.532 to 3.856 ns from their edges; chain of 3, stage 0.110 ns, 0 stages
      u_core.u_clock_reset.u_smp_mux.u_cell: 295 registers, mean 2.797 latest 3.066 ns; 295 port registers 2.730 to 3.066 ns from their edges; chain of 8, stage 0.111 ns, -1 stages
      u_core.u_clock_reset.u_spi_mux.u_cell: 37 registers, mean 2.640 latest 2.644 ns; 45 port registers 2.638 to 3.957 ns from their edges; chain of 5, stage 0.115 ns, -1 stages
    Shift clock balance: 2 stages removed, 0 added, 0 multiplexers resized

The SPI clock's multiplexer loses one of its five stages, which the fifth
attempt kept. Every stage before the ECO's shift balance is the fifth
attempt's, so a development run took the fifth attempt's routed database
through the ECO and the GDS with the flow of commit 1c75b7e, and was timed
by sign-off's timing checks alone (``signoff run signoff/baitfish_rx.toml
--only parasitics,slack,clocks``), the tree check and the ECO wire check.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - fifth attempt
     - sixth attempt
   * - ECO clock cells added, removed, resized (leaf rounds; balance; smp_clk chains; shift balance; antenna diodes)
     - 60, 32, 1
     - 71, 55, 1
     - 71, 56, 1 (19 added, 1 resized; 42 added, 54 removed; 8 added; 2 removed; 2 added)
   * - clk_core insertion, func and shift (slow) (ns), target 3.0
     - 2.933, 2.933
     - 2.783, 2.806
     - 2.783, 2.806
   * - clk_core skew, func and shift (slow) (ns), target 0.3
     - 0.230, 0.229
     - 0.330, 0.321
     - 0.330, 0.321
   * - smp_clk insertion and skew (slow) (ns), skew target 0.3
     - 1.657, 0.169
     - 1.816, 0.295
     - 1.816, 0.295
   * - SRAM leads (slow), window 0 to 0.5 (ns); SRAMs outside it at slow, typical, fast
     - 0.014 to 0.389; none
     - -0.032 to 0.369; 1, 3, 5
     - -0.032 to 0.369; 1, 3, 5
   * - ECO wire check
     - passes
     - passes
     - passes (255 nets routed, 56 removed, 58,565 others unchanged)
   * - sign-off timing: setup (slow), hold (fast)
     - +0.204, +0.041
     - +0.370, +0.033
     - +0.370, +0.033
   * - sign-off clocks check; shift port register skew at slow, typical, fast (ns), bound 1.2
     - passes; 1.134 (slow)
     - fails; 1.238, 1.065, 0.920
     - passes; 1.144, 0.995, 0.874

(The sixth attempt's check lines are in ``clock_trunk_sixth_timing.txt``.)

The shift port register skew is now bound by the output port's falling-edge
``out_data[6]`` at 3.670 ns against a mean of 2.525 ns; the SPI unit's miso
registers come 0.115 ns earlier than before. Shift hold is unchanged, since
the repair sessions after the balance kept it (+0.033 ns at the fast corner,
+0.094 ns at the slow). The functional mode is untouched: the multiplexers'
A1 chains carry no clock there.

The tree's own targets are missed as in the fifth attempt, for the causes
named there: clk_core's skew between the sample writer's ``req_wdata``
registers and the crossbar's ``sram_wdata`` registers (0.330 ns, 0.321 ns
in scan shift), and one SRAM of 11 leading outside its window at the slow
corner (3 at the typical, 5 at the fast one). Six attempts have not closed
these targets with the trunk before the tree, so they stay in
signoff/pending with the sixth attempt's figures, the best of any attempt
for insertion and skew, and release 1.1, which met them with the trunk in the
ECO, stays buildable from its commit. A seventh attempt would take the
measures that the fifth attempt's section names for them: the sample
writer's latest group balanced rather than its mean, each SRAM's clock kept
a stage ahead of its request registers, and the fan-out after the antenna
jumpers repaired at global routing.

Release 1.2
-----------

``make signoff`` of commit 1c75b7e in a clean checkout beside the sign-off
lock, with an empty build and an empty HOME, rebuilt both levels from
synthesis in 15,884 s. The chip's databases from placement to the final stage
(``3_place``, ``4_cts``, ``5_2_route``, ``5_3_fillcell``, ``5_route``,
``6_final``) were byte for byte those of the sixth attempt's development run
and its fifth-attempt stages, so every figure above stands for release 1.2.
Both levels gave SIGNOFF PASS (viterbi_acs 27 checks, baitfish_rx 30, the
lock included), and 24 of 25 steps passed, the own clock tree check failing
as listed. Against release 1.1, from the two sign-off runs' figures:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup (slow), func; hold (fast), func and shift (ns)
     - +0.204; +0.041, +0.041
     - +0.370; +0.033, +0.033
   * - hold (slow), func and shift (ns)
     - +0.115, +0.107
     - +0.094, +0.094
   * - clk_core insertion (slow), func and shift (ns), target 3.0
     - 2.933, 2.933
     - 2.783, 2.806
   * - clk_core skew (slow), func and shift (ns), target 0.3
     - 0.230, 0.229
     - 0.330, 0.321
   * - SRAM leads (slow), window 0 to 0.5 (ns)
     - 0.014 to 0.389
     - -0.032 to 0.369
   * - clock pin slew at the typical corner (ps), limit 150
     - 105.6
     - 124.6
   * - ECO clock cells added, removed, resized
     - 60, 32, 1 (the trunk's repeaters among them)
     - 71, 56, 1
   * - placed cells; cell area (um2)
     - 60,765; 982,082
     - 60,392; 972,575 (1,020 spare and 306 tie cells among them)
   * - wire length (um); vias
     - 3,953,823; 440,906
     - 3,754,898; 435,321
   * - power on the workload at the typical corner (mW); IR drop on VDD, VSS
     - 28.81; 0.39%, 0.31%
     - 28.76; 0.36%, 0.29%

The trunk before the tree took 5% off the wire length and 0.15 ns off
clk_core's insertion, and the ECO now adds no trunk. It adds more clock cells
than release 1.1's did: the balance still moves about a hundred stages, so
the ECO still finishes the tree's balance rather than only the last paths,
which the next attempt's measures named above aim at.
