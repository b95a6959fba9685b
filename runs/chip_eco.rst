Chip ECO: far clock leaves and timing repair on the routed layout
=================================================================

Run i of the chip tree record (filler rows north of the ladder open) gave
SIGNOFF OPEN on one item: 34 register clock pins with up to 327 ps of slew at
the typical corner against 150 ps, on leaves whose routes go round the SRAM
banks. Setup was +0.006 ns and shift hold +0.022 ns. This record adds the ECO
on the routed database that closes it, and that now runs by default between
the route and final stages (``make eco-baitfish_rx``, ``flow/baitfish_rx/eco.sh``).
Every run below starts from run i's routed database (``5_3_fillcell.odb`` of the
flow at 5ee5969) with the flow's threads at 8.

What the ECO does
-----------------

1. ``eco_leaves.tcl`` extracts the routed layout with the kit's rules and times
   it at the typical corner. A register clock pin over 0.13 ns of slew is far;
   the far pins of a net are grouped within 100 um, and each group gets a
   sg13g2_buf_8 at its centre. On run i: 38 pins on 9 leaf nets (the tracker's
   write FIFO, shift and error registers, the sample FIFO's synchronisers and
   four sample_writer registers), 13 buffers.
2. ``eco_repair.tcl`` repairs timing one mode and corner a session, since with
   several corners loaded a divided clock takes the slow corner's latency up to
   its divider at the fast corner too (the functional session read -0.304 ns
   of hold on out_end that sign-off does not see): hold in the functional and
   shift modes at the fast corner (margin 0.03 ns), then setup (margin
   0.02 ns) and hold in the functional mode at the slow corner.
3. ``eco_route.tcl`` routes the changed nets alone. Only new, resized and
   moved cells are placed (every other cell is locked around
   ``detailed_placement``), and every other routed net is held: its wire is
   detached and its shapes stand in as special wires, which the global and
   detailed routers route around and leave alone; afterwards each held net
   gets its own wire back.

Three traps were met on the way, each now handled in the scripts:

- The flow's guides stay in the database, and the detailed router read them for
  the held nets (DRT-0218): the held nets' guides are cleared.
- The router's write-back stopped on a stored pin access pattern without its
  access point (DRT-0300, "Preferred access point is not found") after a
  complete route: the stored pin access is cleared, and the router computes
  it again.
- A new hold buffer's pin lay under a held Metal2 wire, and the router left 4
  shorts against two held nets after 64 iterations. Releasing, in advance,
  every net with Metal1 or Metal2 shapes within 0.5 um of a changed cell (44
  nets for the 13 leaf buffers) made it worse: 12 markers still after 30
  iterations. A second round in the same session stopped on DRT-0218 for the
  released nets. ``eco.sh`` now starts a new session from the same database
  with the held nets that the markers name among the changed ones (up to three
  attempts); markers between the ECO's own nets fail the stage.
- The first full sign-off of the ECO's layout (flow of commit a7fccf9) failed
  its routing group on 9,841 min-area markers on Metal2 to Metal4 and 5
  spacing markers, on nets that the ECO had not touched. The extractor puts
  every wire in its own order on the way and drops the router's patches (the
  small rectangles that fill a short stub up to the minimum area), and the
  ECO sessions wrote the database that they had extracted. The patches were
  also missing from the held shapes, which the path iterator does not give.
  Extraction now runs in a session of its own that never writes the database
  (``eco_extract.tcl``), and the patches are read from the database's DEF and
  held with the rest. The wire check then compared merged geometry from the
  path iterator and passed on that layout; it now compares each net's wiring
  as written in the DEF, patches included, and fails on it (0 of 59,985 nets
  unchanged).

Extraction against sign-off
---------------------------

The sign-off extracts once with the kit's rules and scales capacitance by
corner in its SPEF (C_UNIT 1.12 at the slow corner, 0.88 at the fast one).
Unscaled, the ECO's sessions read setup 0.10 ns and fast hold 0.017 ns better
than the sign-off on the same layout; with the same scale they agree to the
picosecond (layout with the clock leaves only, before the repair):

.. list-table::
   :header-rows: 1

   * - figure
     - ECO session, unscaled
     - ECO session, scaled
     - sign-off
   * - setup, func, slow (ns)
     - +0.106
     - +0.009
     - +0.008
   * - hold, func, fast (ns)
     - +0.048
     - +0.031
     - +0.031
   * - hold, shift, fast (ns)
     -
     - -0.008
     - -0.008

The clock slew at the typical corner matched sign-off's on all 34 pins
(0.327 ns on the worst) without a scale, since the typical corner's scale is
1.0.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - ECO
     - nets routed
     - clock slew, typ (ps)
     - setup, func slow (ns)
     - hold, worst (ns)
   * - i (before)
     - none
     -
     - 327 on 34 pins
     - +0.006
     - +0.022 (shift, fast)
   * - eco 1
     - clock leaves only
     - 22, 0 markers
     - 105.6 worst
     - +0.008
     - -0.008 (shift, fast: tracker write_fifo[60] to sample_writer word_data[0]/SCD, whose clock the leaf buffer delays)
   * - eco 3
     - leaves, then repair (5 hold buffers in shift, 1 cell for setup)
     - 22 (0 markers), then 12 (4 shorts against 2 held nets), 14 (0 markers)
     - 105.6 worst
     - +0.052
     - +0.027 (func and shift, fast)

Runs eco 1 and eco 3 were judged by ``signoff run signoff/baitfish_rx.toml
--only parasitics,slack,clocks,electrical,corners`` on their final databases:
slack, electrical, parasitics and corners pass, and clocks fails only because
the pending row for the clock slew then matched nothing. The row was removed.
Run eco 3 is the flow of commit 0041158 (``eco.sh`` started by hand on a copy of
run i's build). The same flow through make gave the same database to the
byte. Its timing figures hold for the flow of 743a59d too: the ECO's sessions
read the same slacks, since only the wires' order and patches changed. The
chip's full sign-off run is recorded in the README.

``scripts/eco_wires_check.sh`` (``make signoff-checks``) compares every net's
wiring before and after the ECO, as written in the DEF: on the layout of the
flow of commit 743a59d, 59,985 of 59,985 nets that the ECO did not list keep
their wiring exactly, 103,721 patches included, and all 36 listed nets are
routed. On the layout of a7fccf9, whose sessions had written extracted
databases, it fails with 0 of 59,985 unchanged; given an empty list, it fails
on the nets that the ECO routed.

Sign-off
--------

``make signoff`` ran in a clean clone of commit 7db0b91 with an empty ``build/``, so that
both levels were rebuilt from synthesis: the partition's layout in 6 minutes, the chip's,
ECO and GDS included, in 81 minutes. It gave the same layouts as the build of the earlier
runs below: the same stage metrics from synthesis to global routing (compared at the
partition's and the chip's synthesis, placement, tree and global route), and the same final
DEF, netlist and constraints at both levels. The GDS files (the partition's, the chip's
merged and its finished one) differ only in the time stamps of their library and structure
records, read record by record. 23 of 24
steps passed.

- ``signoff run signoff/viterbi_acs.toml -j 8 --record``: SIGNOFF PASS (26 checks, 267 s).
- ``signoff run signoff/baitfish_rx.toml -j 8 --record``: SIGNOFF PASS, 29 groups (4,289 s);
  power 28.773 mW with the partition's share, IR 0.3855% and 0.3095%, setup +0.052 ns,
  hold +0.026 ns.
- The own checks: all pass with their bad inputs, the ECO wire check included, except
  ``scripts/clock_tree_check.sh``, with the same figures as below.

Its record (runs/signoff.csv) was committed as e0e1c89, and ``make release`` ran in a clean
clone of that commit on the same build. Excerpts of the four runs' summaries::

    make signoff, clean clone of 7db0b91, empty build
    SIGNOFF PASS viterbi_acs: 26 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults, record
    PASS  lvs          26 of 26 items passed, 1586 s
    PASS  drc          3 of 3 items passed, 4280 s
    SIGNOFF PASS baitfish_rx: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    23 passed, 1 failed

    make release, clean clone of e0e1c89, the same build
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS viterbi_acs: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS baitfish_rx: 30 passed; not applicable: lock, frozen, rebuilt, faults
    release runs: 0 failed

The lvs and drc lines are the chip's; the failed step of ``make signoff`` is
``clock_tree``.

Earlier runs of the same layout: ``make signoff`` ran in a clean clone of commit 743a59d, its ``build/`` linked to a copy
of run i's build in which every stage stamp matched the commit, so that only the ECO,
the final stage and the GDS had run (through make, before the clone): 22 of 24 steps
passed.

- ``signoff run signoff/viterbi_acs.toml -j 8 --record``: SIGNOFF PASS (26 checks, 693 s).
- ``signoff run signoff/baitfish_rx.toml -j 8 --record``: SIGNOFF FAIL, 27 groups passing
  (5,081 s): slack, clocks, electrical, routing (no router violation), the kit's DRC deck
  (863 rules and density), antenna, power (28.04 mW, without the partition's; see below),
  IR (0.38% and 0.30%), gate-level
  simulation, equivalence and mutants among them. lvs and levels failed because make
  started both levels' runs side by side (commit a7fccf9): the chip's checks met the
  partition's run folder while that run had emptied it, and found nothing to show the
  partition clean. Every other lvs item passed (the layout against the netlist, the
  GDS against the database, each macro's edge). make runs them one after the other
  again since 1d5df46.
- The own checks: all pass with their bad inputs, the ECO wire check included, except
  ``scripts/clock_tree_check.sh`` (insertion 3.18 ns, skew 0.457 ns, smp_clk skew
  0.522 ns, SRAM leads -0.050 to 0.517 ns), which stays in the pending list.

``make release`` at commit 1d5df46 on the same build: the partition's release run gives
SIGNOFF PASS (28 checks); the chip's gives SIGNOFF FAIL with 30 groups passing (lvs 26 of
26, levels, the kit's DRC deck without its extra rules, as a release of over 10,000 cells
runs it, routing, slack, clocks and electrical among them) and only the record check
failing: power 28.773 mW against the recorded 28.039 mW (2%). The two runs differ only in
the partition's power (macro power 1.618 against 0.884 mW) and the IR drop that follows
from it (0.386% against 0.377% on VDD): the recording run, started beside the partition's,
read no power for the partition. The chip was not recorded again in this session.

Run l: slew bound at global routing
-----------------------------------

Run l started from run k's tree (far register clock pins buffered by location)
with the data slew bounded at 1.5 ns (0.75 ns with the repair's margin) in
the repair after global routing, against run k's long nets at 1.2 to 1.4 ns.
The repair inserted 1,159 buffers in 605 nets and resized 728 cells, global
routing read -0.424 ns of setup, and the quick sign-off gave setup -0.354 ns
and hold -0.154 ns. It was not taken up; the tree of run i with the ECO is the
flow.

Not checked
-----------

- The ECO's antenna state is checked on the routed nets only (0 of 36 break
  the rule); the diode repair does not run in the ECO, since it could not find
  access points with the other nets held.
- The ECO repairs the typical corner's hold only through the fast and slow
  sessions.
