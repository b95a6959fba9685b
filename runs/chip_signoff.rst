Chip sign-off, first pass: unbalanced clock branches
====================================================

The chip was taken from synthesis to the finished GDS (``make gds-baitfish_rx``,
8 threads, OR_SEED 7) on the flow of commit e374766, with the partition's views
from its signed-off layout (commit 6617e98 adds only checks). The sign-off
command was first run on it in groups::

    signoff run signoff/baitfish_rx.toml --only slack,clocks,electrical,routing -j 3 --out build/signoff/a_timing
    signoff run signoff/baitfish_rx.toml --only drc,lvs -j 4 --out build/signoff/a_decks
    signoff run signoff/baitfish_rx.toml --only gatesim,levels,equiv,crossings,structure,size,rtl -j 3 --out build/signoff/a_logic

The same layout, with the GDS filled again and the shift constraints of commit
c081cad, is the one of the full run at the end of this record.

Global routing ended with 3 overflows and detailed routing with 0 violations
and 0 antenna violations.

What the tool said
------------------

::

    FAIL  slack        34 of 42 items passed, 187 s
            fail setup/func/slow_1p08V_125C: -2.2927 ns (at least 0), u_core.u_tracker.req_wdata[16]$_DFFE_PN0P_/Q to u_core.u_crossbar.banks[5].registers.sram_wdata[16]$_DFF_PN0_/D; 439 of 14283 endpoints miss, by 182.9 ns in all
            fail hold/func/fast_1p32V_m40C: -0.00564 ns (at least 0), u_core.u_sequencer.trk_symbol[1]$_DFFE_PN0P_/Q to u_core.u_tracker.sequence_index[5]$_DFFE_PN0P_/D; 2 of 7652 endpoints miss, by 0.009213 ns in all
            fail output_setup/shift/slow_1p08V_125C: -5.5637 ns (at least 0), u_core.u_spi.miso_shift_reg[7]$_DFF_NN0_/Q to spi_miso; 17 of 23 endpoints miss, by 83.03 ns in all
            fail hold/shift/slow_1p08V_125C: -1.3364 ns (at least 0), u_core.u_sample_fifo.pointer_sync[1].read_to_write.stage1_reg$_DFF_PN0_/Q to u_core.u_viterbi_control.tracer.row_low[32]$_DFF_PN0_/SCD; 37 of 14278 endpoints miss, by 16.21 ns in all
    FAIL  electrical   7 of 19 items passed, 187 s
            fail slew/func/slow_1p08V_125C: 282 pins over; worst _098288_/A1 5.745 ns (at most 2.507), _097460_/A1 5.731 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 162 pins over; worst place17351/X 815.3 fF (at most 300), u_core.u_fft.write_a_req_wdata[0]$_DFFE_PN0P_/Q 548.8 fF (at most 300)
    FAIL  clocks       13 of 16 items passed, 421 s
            fail slew/func/typ_1p20V_25C: 1289 ps (at most 150), u_core.u_fft.write_a_req_wdata[26]$_DFFE_PN0P_/CLK; 15 of 6613 pins over
            fail port_skew/shift/slow_1p08V_125C/clk_core: 1.6683 ns (at most 1.2), u_core.u_registers.irq$_DFF_PN0_/CLK at 1.16, mean 2.828; 126 of 6613 port registers over
    FAIL  routing      5 of 6 items passed, 370 s
            fail top_layer: 52 nets above Metal5: clk_core on TopMetal2 at 1260.000 105.000 um, irq on TopMetal2 at 1064.000 105.000 um, ...
    FAIL  drc          3 of 4 items passed, 4992 s
            fail rule/M2Fil.h: 3 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (1600.00, 1200.00) in baitfish_rx, (2000.00, 800.00) in baitfish_rx, (2000.00, 1200.00) in baitfish_rx
    PASS  lvs          26 of 26 items passed, 2421 s
    FAIL  gatesim      23 of 24 items passed, 1594 s
            fail final/test=scan_idle: fails from seed1, seed2, seed3, ones: BENCH FAIL 240933.5 ns output: channel 0: unexpected record data 00 start 0 end 0 error 0

Diagnosis
---------

Clock branches. Every unit's clock gate roots a tree of its own, and the tree
builder balances no branch against another. After the tree the registers'
clock arrivals at the slow corner (estimated wires) were:

==============================  =========  ===========
branch                          registers  mean arrival
==============================  =========  ===========
root (synchronizers, resets)    23         1.40 ns
sample_fifo (clk_core side)     9          1.91 ns
output_port staging             15         1.92 ns
registers                       119        2.17 ns
psdu_output                     429        2.30 ns
sequencer                       941        2.50 ns
sample_writer                   246        2.56 ns
equalizer                       823        2.82 ns
fft                             898        2.94 ns
crossbar                        784        3.14 ns
tracker                         887        3.17 ns
viterbi_control                 1,076      3.97 ns
==============================  =========  ===========

The flow's hold repair then put delay cells on functional paths from early
to late branches (547 hold endpoints at global routing, worst -1.22 ns), and
the setup miss of -2.29 ns at sign-off is such a path. In scan shift the test
clock multiplexers pass clk_core from the root, so the sample and SPI
registers clocked up to 1.8 ns before viterbi_control's, which missed hold on
chain links that the functional mode never times, and spread the port
registers by 1.67 ns.

Shift outputs. The shift constraints gave every output the tester's 5% to 40%
window. The out_* registers and spi_miso's shift register change on the
falling edge by design, 20 ns into the shift period, and the output pads take
5.2 ns into 10 pF, so no falling-edge output could meet 16 ns.

Electrical. The capacitance and slew misses are on nets such as
``net17350`` (``place17351``, an sg13g2_buf_1 with six loads up to 470 um
apart): 577 fF already at global routing after the repairs, 730 fF extracted.
The flow repairs design rules before its timing repair at global routing and
not after it.

Routing. The 52 nets above Metal5 are the chip's ports on the bond pads,
which the kit draws on TopMetal2. No signal wire lies above Metal5 (own check
``scripts/chip_targets.sh``).


Density. The three windows lie over viterbi_acs and the east banks, which the
fill did not enter, and came to 24.8% of Metal2 against 25%.

Gate-level scan_idle. The run moves scan_en at random with test_mode low and
expects no effect. The stitch joins every scan flop's SCE pin to scan_en
itself, so in the final netlist the chains shift and out_valid rises. The
synthesized netlist has no scan and passes.

What landed
-----------

- The shift constraints hold the functional outputs to the period alone
  (output delay 0), since the tester masks them during shift. scan_out keeps
  the 5% to 40% window that the specification gives the scan ports.
- Metal2's large fill boxes grow from 3.5 to 3.9 um, and the fill enters
  viterbi_acs on Metal2 to Metal5 around its own wires. The kit's density deck
  on the refilled GDS of the same layout found no marker (Metal2 38.5%).

Trials that did not land
------------------------

Four trials rebuilt the chip with the clock branches balanced. None reached
detailed routing, and the flow was taken back to that of the first pass
(commit b28af15).

- Commit fdc4eb0 added ``clock_balance.tcl`` before the tree's repair: a chain
  of sg13g2_buf_2 (0.2 ns each at the slow corner) at each early gate's CLK
  pin, at each root register and at each test clock multiplexer's clk_core
  input, until each branch lay within about 0.1 ns of the tracker's. A session
  of the shift constraints after the tree (``shift_hold.tcl``) repaired hold
  on the chain links and buffered test_mode and scan_en. The flow read the
  functional sign-off constraints. At the tree step (estimated wires) this
  gave, against the first pass:

  ==================================  ==========  ==========
  figure at the tree step             first pass  balanced
  ==================================  ==========  ==========
  func setup, slow                    -0.59 ns    +0.11 ns
  func hold, fast                     +0.04 ns    +0.05 ns
  shift output setup, slow            -5.75 ns    +4.20 ns
  shift hold, slow                    -1.21 ns    +0.07 ns
  branch means, slow                  1.40-3.97   2.90-3.52
  ==================================  ==========  ==========

  scan_en, a constant in both modes, was buffered only after the tree (1,174
  buffers), global routing overflowed 35 times, and the incremental route
  after the flow's repair ran over 30 minutes in the maze router without
  ending. The run was stopped.
- Commit af21d53 left scan_en free in the flow again, so that placement
  buffers it, and repaired design rules after the timing repair at global
  routing. Global routing overflowed 3 times, and the flow's incremental route
  after its repair stopped with GRT-0116 after 30 minutes.
- Gating scan_en with test_mode ahead of its tree (for scan_idle) and doing
  the repairs after global routing in bounded incremental steps: the first
  route left 4 overflows, and the flow's next incremental route stopped at
  once with GRT-0116, since it allows none.
- Lower layer adjustments (Metal2 0.6, Metal3 0.35, Metal4 and Metal5 0.1)
  gave a first route with no overflow. The repair hook after it then stopped
  twice on ``[ERROR EST-0104] inconsistent parasitics state``.

The balance and the shift session stand as the fix for the setup, hold, port
skew and scan_idle misses. What is left is a repair after global routing that
the flow's incremental routing accepts.

The full run
------------

The full run on commit c081cad read the layout of the first pass, with the
GDS filled again (``make gds-baitfish_rx``, whose stage alone reran)::

    signoff run signoff/baitfish_rx.toml -j 10 --record --out build/signoff/baitfish_rx

Every check but those below passed, bench, mutants and coverage included.
Output setup in shift mode now passes at every corner. The misses stand in
``signoff/pending``::

    OPEN  slack        37 of 42 items passed, 157 s
    OPEN  electrical   7 of 19 items passed, 149 s
    OPEN  clocks       13 of 16 items passed, 212 s
    OPEN  routing      5 of 6 items passed, 798 s
    OPEN  gatesim      23 of 24 items passed, 1084 s
    PASS  ir           2 of 2 items passed, 934 s
    PASS  power        5 of 5 items passed, 781 s
    PASS  lvs          26 of 26 items passed, 1728 s
    PASS  drc          3 of 3 items passed, 5543 s
    SIGNOFF OPEN baitfish_rx (not signed off): 25 passed; open: gatesim, routing, slack, clocks, electrical

The refill fixed the Metal2 density (no density marker). The extra rules found
141 minimum-area markers inside viterbi_acs (116 M2.d,
22 M3.d, 3 M4.d, between x = 1,957 and 2,090 um), which sign-off does not count
inside the partition, a black box at the top. A later check on the balanced
chip's layout found such markers in sign-off's view of the black box alone,
not in the finished GDS (run record, fill over viterbi_acs).

Static IR drop with the supply pads as sources: 0.31% on VDD and 0.30% on VSS
(limit 2.0%), at 26.7 mW.

The own checks on the same files:

=============================  =======  =============================================
check                          result   figure
=============================  =======  =============================================
chip_targets (keep-out,        pass     no cell, wire, fill or pin in the keep-out;
signal layers)                          80 port shapes above Metal5, all on bond pads
chip_targets, cell moved in    fail     as it must
chip_targets, TopMetal1 added  fail     as it must
four-state, final netlists     pass     no control output unknown in 2,000 cycles
scan shift, partition          pass     904 flops in 1,962 cycles
scan shift, chip               fail     chains 1 and 2 shift in 1,878 cycles for 1,879 flops
scan shift, broken chain       fail     as it must
bank table                     fail     bank 3's return path -0.101 ns
flat timing, both netlists     fail     func slow setup -2.293, func fast hold -0.006,
and SPEFs                               shift slow hold -1.336 ns, as sign-off's
=============================  =======  =============================================

Flat timing also lists 23 output pads whose pad pins drive unannotated nets.
These are the port nets between each pad cell and its bond pad, which abut
with no wire. The script counts them as a problem, which it should not. Its
table::

    mode   corner    setup     hold  into setup  into hold  out setup  out hold   failing
    func   slow    -2.293    0.094       1.845      0.677      2.378     0.509       439
    func   typ      0.893    0.063       3.376      0.464      4.706     0.218         0
    func   fast     2.106   -0.006       3.690      0.346      5.988     0.071         2
    shift  slow     0.616   -1.336      16.865      2.150     34.045     0.509        37
    shift  typ      1.888   -0.906      19.461      1.335     36.373     0.218        30
    shift  fast     2.551   -0.658      20.843      0.863     37.655     0.071        46

The partition's ports have at least 0.677 ns of hold and 1.845 ns of setup
into it at every corner, so the misses all lie at the top.

Not run here: a scan shift of the chip with the chain fault found, and any
detailed routing of the balanced tree.
