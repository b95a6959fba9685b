Chip tree: cloned clock gates, fitted wire RC and the ECO's routing
===================================================================

The balanced chip of the chip closure record missed setup by 1.64 ns and shift
hold by 0.16 ns, and every miss of its slack and clocks groups traced to the
clock tree. Its branches reached their registers 2.9 to 3.9 ns after the pad at
the slow corner, and about 430 sg13g2_buf_2 at the gates' inputs held them within
0.9 ns of each other. This record covers the new tree, the wire RC behind the
repairs, the ECO, and the sign-off of the resulting layout. Every stage ran with
8 threads and OR_SEED 7 from the placement of the chip closure run (same RTL,
floorplan and placement).

Cause
-----

Each unit has one clock gate, and a unit's registers spread over much of the
core. The gates at the placed database, with the spread of their registers
(10th to 90th percentile):

==================  ========  ===============  ===============
gate                registers x span (um)      y span (um)
==================  ========  ===============  ===============
viterbi_control     1,079     1,245 to 2,092   582 to 1,501
tracker             887       707 to 2,223     968 to 1,754
sequencer           941       1,413 to 1,864   711 to 1,410
fft                 898       1,332 to 1,701   1,610 to 2,117
crossbar            792       544 to 1,369     960 to 1,629
==================  ========  ===============  ===============

The tree builder gives each gate a tree of its own below the root's H-tree. A
gate with 1,000 registers over 1.5 mm got five levels and 10 to 11 buffers on
each path, and its registers clocked 2.5 ns after the root's own. No amount of
chains at the gates' inputs makes such branches match at every corner, and the
chains themselves were the hold buffers' and the scan links' problem.

Clock gate clones
-----------------

``clock_gate_clones.tcl`` (before the tree) clones every gate with 160 or more
registers, once for each group of at most 128 of its registers, the groups
halving the registers at the median along the longer side. The nine large
gates became 66 (57 clones), each placed at its group's centre, with the same
GATE, SCE and CLK nets. Sign-off's equivalence check proves the cloned netlist
equal to the synthesized one (equiv, 6 of 6).

Trials of the tree stage on the placed database (slow corner, placement
estimate, the platform's wire RC), clk_core register arrivals:

=====================================  =====  =====  =====  =====  ========
trial                                  5%     50%    95%    max    clock
                                                                   cells
=====================================  =====  =====  =====  =====  ========
one gate a unit, -balance_levels       2.30   2.92   3.97   4.20   1,590
clones, buffer every 100 um            2.56   2.71   3.19   3.33   1,920
clones, buffer every 200 um            2.24   2.43   2.77   2.92   1,564
clones, 100 um, balance and repair     3.18   3.24   3.32   3.65   2,631
clones, 200 um, balance and repair     2.77   2.84   2.90   3.12   2,172
=====================================  =====  =====  =====  =====  ========

``-balance_levels`` did nothing for the spread, and the tree builder's own
latency balancing (CTS-0033) inserted no delay buffer in any trial. With clones
and a buffer every 200 um, the balance brought every branch to within 0.15 ns
of the latest (2.78 to 2.93 ns), and the tree stage ended at -0.09 ns of setup
against -0.36 ns with 100 um.

The balance now also takes the divider's output register (clk_div4 and out_clk
follow it) and the partition's clock pin, counted 1.0 ns deep, which is its own
tree's latency at the slow corner (0.88 to 1.13 ns, from its sign-off netlist
and parasitics). The root's registers share one chain for each leaf net of
the root tree: a chain for every register put 200 buffers into the synchronizer
area.

Wire RC
-------

The repairs judged the crossbar's long nets within limits that extraction then
found over. The correlation of the flow's estimate with the sign-off extraction
is in the RC correlation record. The platform's Metal5 capacitance is a third
of the extracted one, and its resistance is 1.4 to 5.8 times too high. The
fitted values (``flow/baitfish_rx/layer_rc.tcl``) are read after the platform's
in the tree stage, the repair after global routing and the shift session. The
repair after global routing now also runs once after its final full route,
which had lengthened nets that no repair saw again.

Runs
----

- Tree with clones and 200 um, platform RC (run f). Global routing ended with
  no overflow, but the detailed router stopped converging at 20 markers (Metal2
  spacing and shorts) where the root net from the south pad, with the tree's
  double-width rule, crossed placed logic at (1,363, 1,052). Two iterations
  left the count at 20, each taking 4.5 minutes on one thread, and the run was
  stopped. The tree's nets now take the default rule before global routing.
- Fitted RC, shared root chains, default rule (run g). Routed clean (0 markers)
  and signed off below.
- Run g with 100 um, 0.4 ns of shift hold margin, 0.1 ns of setup margin, a
  0.12 ns leaf bound and 50% slew margin (run h). The shift session found
  12,679 endpoints under its margin and added 8,143 hold buffers, and global
  routing then ended in congestion (GRT-0116).
- Run g with the shift session repeated after global routing on the global
  routes, the clones' crowded tree roots split into groups of 8, 0.1 ns of
  setup margin, a 0.12 ns leaf bound and 50% slew margin after global routing
  (run i). On the global routes the shift session found 167 scan links under
  its margin (worst -0.163 ns, against -0.30 ns that extraction found on run g)
  and added 165 buffers. Routed clean and signed off below. The flow is that of
  run i.

Sign-off
--------

``signoff run signoff/baitfish_rx.toml -j 8 --record`` on the layouts of runs g and i, the
own checks (``make signoff-checks``) on the same files:

============================================  ==================  ==================  ==================
figure                                        chip closure        run g               run i
============================================  ==================  ==================  ==================
func setup, slow                              -1.636 ns, 93       -0.210 ns, 1        +0.006 ns
func hold, fast                               +0.050 ns           +0.055 ns           +0.031 ns
shift hold, fast / slow                       -0.157 / -0.047 ns  -0.278 / -0.302 ns  +0.022 / +0.113 ns
shift removal, slow (rst_n)                   met                 -0.066 ns, 3        met
clk_core insertion, slow                      3.91 ns             3.48 ns             3.13 ns
clk_core skew, communicating pairs, slow      1.87 ns             0.66 ns             0.46 ns
SRAM leads, all corners                       0.29 to 1.28 ns     -0.06 to 0.53 ns    -0.05 to 0.51 ns
port skew, shift                              1.85 ns             1.225 ns            met
clock pin slew, typical                       167 ps, 8 pins      310 ps, 32 pins     327 ps, 34 pins
slew, slow (outside the listed pad pins)      52 pins, 3.52 ns    26 pins, 3.33 ns    met
capacitance, slow                             45 pins, 449 fF     met                 met
fanout                                        met                 48 pins, 32 of 8    met
bank return slack, worst bank                 +0.502 ns           +0.014 ns           +0.042 ns
board timing sheet                            not measured        13 pins miss        met
============================================  ==================  ==================  ==================

In run g, the shift hold misses were scan links between branches whose arrivals moved apart
in routing. On the worst link, from viterbi_control's clone 7 to the FFT's first gate, the
capture branch arrived 0.92 ns after the launch branch. The FFT gate's root leaf net drives
four sinks up to 700 um apart (504 fF), which the placement estimate put 0.4 ns earlier than
extraction. Run i repairs the shift mode again on the global routes, which found the worst
link at -0.163 ns, and extraction then left +0.022 ns.

The remaining miss is the clock slew at the typical corner on 34 register clock pins far
from their leaf buffer (the tracker's write FIFO first), which the leaf bound of 0.12 ns at
the slow corner judged on the placement estimate. The same bound judged on the global routes,
in the session that repairs shift hold there, is the next step. The tree targets miss by
0.13 ns of insertion and 0.16 ns of skew, between the FFT's own branches and, in scan
shift, the sample FIFO's.

ECO
---

The ECO was made incremental, and three ways of routing only the changed nets
were tried on the chip closure layout, whose wires were otherwise kept. Each
session removed the wires of the nets that the repair changed (157 in the
functional session, 11 in the shift session), and of every net on an SRAM, a
partition or a pad pin.

- With a full global route for the guides, the detailed router's first
  iteration passed 150,000 markers at 30% of the die.
- With only the changed nets routed incrementally (their pins connected again
  inside ``global_route -start_incremental``) the count was the same.
- With ``detailed_route -single_step_dr`` and a first step in the incremental
  rip-up mode, 573,949 markers.

On the unchanged routed database, the same router kept every wire (total wire
length unchanged to the micron, 160 markers). Once any net has to be routed, it
routes over the other nets' wires in a fresh session instead of around them.
DRT-1010 (non-orthogonal wire) comes from the router's own wires to the SRAMs',
the partition's and the pads' off-grid pins, read back from the database, and
is met as soon as a worker holds one of them. Releasing those nets cleared it.
The ECO stays opt-in with its full reroute (``BAITFISH_RX_ECO=1``), which cost
2 ns of setup in the chip closure run.

Not checked
-----------

- A buffer every 100 um with the fitted RC was not routed (run h stopped in global
  routing for its hold margin).
- The clock leaves were not judged on routed parasitics.
- The kit's DRC deck on the finished GDS of run i: its longest part ran 146
  minutes on run g, against 71 on the chip closure layout, and had not
  finished on run i when this record was written. On run g it found one
  marker, the global GatPoly density (GFil.g, 14.97% against 15.00%), and
  its density part reads 14.95% on run i. The fill's GatPoly shapes fell from
  94,341 to 62,755, because filler cells now take the rows north of the
  ladder that the placement blockage used to leave empty (107,321 fillers
  there on run i, none on the chip closure layout).
