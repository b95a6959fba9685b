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
kit DRC deck, global GatPoly density          pass, 16.53%        GFil.g, 14.97%      pass, 16.43% (*)
============================================  ==================  ==================  ==================

(*) With the filler rows north of the ladder open (flow 5ee5969), below. The
run i column's other figures are those of the same sign-off run, whose
setup, hold, slew and skew figures equal those of the first sign-off run on
run i; its verdict is SIGNOFF OPEN, with the clock slew the only open item.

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

Filler rows and far clock leaves
--------------------------------

Global GatPoly density (GFil.g) fell to 14.95% on run i, against 15.00%. The
rows north of the bank ladder hold 39 cells (clock and repair buffers on the
nets across the area) and, once the placement blockage is lifted after
placement, 107,220 filler cells. sg13g2_fill_1 and sg13g2_fill_2 draw GatPoly
on 13% and 23% of their area, the fill pattern that the GDS gets in open rows
about 50%, and the fill keeps 1.5 um off every cell that draws a device layer.
``fill_cells.tcl`` (before filler placement) now blocks those rows again for
the filler cells, except for a window of 10 um and one row around each cell
there (143 spans on run i). Run i's routed database went through filler
placement, the final stage and the GDS again with this flow (5ee5969, every
stage before it unchanged): 52,979 Activ and GatPoly fill patterns (93,254
GatPoly shapes against 62,755), GatPoly 16.43% and Activ 38.86% in the kit's
density deck, and signoff's drc group passes (4,835 s, against 146 minutes for
the longest part on run g, since the deck's time follows the filler cells).

The 34 clock pins over 150 ps at the typical corner sit first on three leaves
of the tree below the tracker's own gate (not a clone). The tree builder filled each leaf of the gate's H-tree
to 8 and placed the leaf buffers at the H-tree's points: clkbuf_4_15 at
(850, 1183) drives registers at (732 to 754, 960 to 1002) and one at
(775, 1523), clkbuf_4_11 at (720, 1040) drives seven registers at (782 to 879,
1512 to 1535), in other channels of the ladder (positions as placed by the
tree stage, unchanged to the final database). Their routes go round the banks:
1,957, 1,347 and 1,251 um of wire, mostly Metal4 and Metal5, for about 720 um
between the pins of the first. On the first, 373 fF of wire gave 0.153 ns of
wire delay and 327 ps of slew at the pins, with 39 ps at the driver. The leaf
bound of 0.12 ns at the slow corner had judged them on the placement
estimate, which sees the pins' span and not the detour.

Two runs from run i's placement added a rule by location (``clock_leaves.tcl``
before the balance): a clock pin more than 150 um from its net's driver counts
as far, far pins within 100 um of each other share one sg13g2_buf_8 at their
centre.

- Run j (c45f9b6), every clock pin: 185 buffers for 504 pins. Clock slew
  154.4 ps on one pin (tracker write_fifo[91]). Setup -0.565 ns on 3
  endpoints: the rule also buffered the fft gate's clock pin at the end of a
  524 fF root leaf (0.60 ns for that buffer), the shift session then met
  -0.732 ns before its repair (-0.163 on run i) and added 384 hold buffers
  (165), and eight sg13g2_dlygate4sd3 on sequencer.fft_start to
  fft.read_a_req_addr[8] took 5.5 ns of that path. Func hold -0.129 ns at the
  slow corner from scan_in[3] to the partition's scan_in.
- Run k (33b26d1), registers' pins only, the gates' pins left to the slew
  bound: 151 buffers for 469 pins. Clock slew met at every corner (the
  pending row matched nothing). Setup -0.536 ns on 36 endpoints, the worst
  sample_writer.req_valid to fft.result_valid, whose path has a sg13g2_buf_1
  and a sg13g2_nand2_1 driving 222 and 131 fF at 1.40 and 1.24 ns of slew
  (clk_core's worst at global routing was +0.099 ns).
  Func hold -0.079 ns at the slow corner on scan_in[3] to the partition's
  scan_in, whose clock pin now arrives at 2.12 ns.

Both were judged by ``signoff run --only parasitics,slack,clocks,electrical,corners``
on their final databases; neither is better than run i as a whole, and the
flow keeps run i's leaf rule. Next: run k's rule with the long nets of its
worst paths repaired again after extraction (their slews are the repair's
miss, not the tree's), and the partition's scan_in hold held by the shift
session's margin in the functional mode too.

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
The ECO then stayed opt-in with its full reroute, which cost 2 ns of setup in
the chip closure run. It has since been made incremental, with the other nets
held as special wires, and runs by default: see the chip ECO record.

Not checked
-----------

- A buffer every 100 um with the fitted RC was not routed (run h stopped in global
  routing for its hold margin).
- The clock leaves were not judged on routed parasitics here; the ECO now
  judges them on the extracted layout (chip ECO record).
- Runs j and k had no full sign-off run: only the groups named above.
