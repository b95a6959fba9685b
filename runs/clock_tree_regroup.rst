Clock tree regrouping
=====================

Release 1.4 is the chip rebuilt from synthesis on the RTL with the memory-test
mend, with two changes to how the tree is built. Release 1.3's tree had
missed the specification's tree targets by far more than release 1.2's:

.. list-table::
   :header-rows: 1

   * - figure (slow corner, no derates)
     - target
     - release 1.2
     - release 1.3
   * - clk_core insertion (ns)
     - 3.0
     - 2.783
     - 3.534
   * - clk_core skew between communicating registers (ns)
     - 0.3
     - 0.330
     - 0.812
   * - SRAM leads outside 0 to 0.5 ns
     - none
     - 1 of 11 (-0.032 ns)
     - 2 of 11 (-0.338 ns)

Causes
------

Both misses came from clock pins hung far from the tree that served them.

- The FFT's ``result_valid`` set the insertion and the skew. Its clock gate
  clone took a group of 28 registers in two clusters about 600 um apart, and
  the clone and its tree stood between them, so the register was reached
  440 um away through two of the ECO's far-leaf buffers in series. The
  groups come from median cuts, which bound a group's count and span but not
  where its members lie within that span. On release 1.3's placement, 471
  registers lay more than 200 um from their clone.
- SRAMs took part in the groups by their centre and the tree builder gave
  each a macro tree of its own from whichever clone it fell to. Bank 3's SRAM
  hung on a clone 400 um away, behind its registers' own trees, and clocked
  0.34 ns after them.

Changes
-------

- ``flow/baitfish_rx/clock_gate_clones.tcl`` refines the groups of the
  median cuts: six rounds give each register to the nearest group centre
  that has room (160 registers). On release 1.3's placement this took the
  registers more than 200 um from their clone from 471 to 48 with the same
  clones, and the furthest from 767 to 289 um. SRAMs take no part.
- ``flow/baitfish_rx/clock_sram_taps.tcl``, after the branch balance, hangs
  each SRAM on the net of its own registers' tree (the registers that launch
  its requests and capture its read data, near its clock pin) that leaves
  the widest margin to both ends of the 0 to 0.5 ns lead window on the
  placement estimate, through a buffer of its own where the net is at the
  fanout limit, and removes the macro tree buffers left without loads.
- ``flow/baitfish_rx/clock_fanout.tcl`` splits crowded nets into groups of
  seven, so that a tap fits under the fanout limit, and
  ``flow/baitfish_rx/clock_leaves.tcl`` puts an SRAM's leaf buffer at its
  clock pin instead of at the macro's origin.

Three variants of the taps were tried on the development build, each a run
of the tree stage (about nine minutes) on the same placement. Hanging the
SRAM one stage above its registers' leaf gave leads of 0.05 to 0.20 ns, too
close to zero. A buffer of its own for every SRAM, its delay taken as
0.10 ns, left four SRAMs late by up to 0.11 ns: on two-level clone trees the
only free net was the clock gate's own output, and the long wire from the
buffer arrived later than assumed. The taps as committed gave, on the
placement estimate after the tree:

::

    SRAM u_core.u_crossbar.banks\[0\].bank.memory: clock from clknet_0_u_core.u_crossbar.banks\[0\].bank.clk_clone1, margin 0.200 ns to the lead window for 83 registers, 22 leaves within reach
    SRAM u_core.u_crossbar.banks\[4\].bank.memory: clock from u_core.u_crossbar.banks\[0\].bank.clk_clone4 through a buffer, margin 0.146 ns to the lead window for 83 registers, 10 leaves within reach
    SRAM u_core.u_viterbi_control.metric_macro.memory: clock from u_core.u_viterbi_control.gate.gated_clk_clone2 through a buffer, margin 0.142 ns to the lead window for 136 registers, 1 leaves within reach
    SRAM clock taps: 11, macro tree buffers removed: 4

.. list-table::
   :header-rows: 1

   * - figure after the tree, placement estimate, slow corner
     - release 1.3
     - release 1.4
   * - longest tree path from a clock gate to a register (um)
     - 1,577
     - 831
   * - registers more than 500 um from their gate along the tree
     - 171
     - 32
   * - latest clk_core register, p99 (ns)
     - 2.726, 2.621
     - 2.799, 2.750
   * - SRAM leads (ns)
     - 0.065 to 0.354
     - -0.033 to 0.354

Run
---

``make signoff`` in a clean checkout of commit 23e2a73 with an empty HOME, on
a copy of the development build whose stages up to placement matched their
stamps (the same RTL and flow files), rebuilt the tree and everything after
it: 8,269 s to the finished GDS on 8 threads, detailed routing 30 minutes and
the ECO 73 minutes. Global routing had no overflow. Stage timing on the global
routes (``flow/stage_timing.sh``, sign-off constraints):

::

    STAGE-TIMING baitfish_rx_func.sdc slow setup -1.036 ns (18 endpoints below zero, TNS -11.812 ns) hold 0.025 ns (0 endpoints below zero)
    STAGE-TIMING baitfish_rx_func.sdc fast setup 3.566 ns (0 endpoints below zero, TNS 0.000 ns) hold -0.039 ns (1 endpoints below zero)

The worst endpoints were the Viterbi control's cloned gate enables
(``gate.u_cell_clone14/GATE``), reached from the datapath reset through a
fanout tree of sg13g2_buf_1 with up to 1.07 ns of slew. Detailed routing
started there, outside the 0.2 ns within which it should start, since another
run from the tree would not have ended within the session; the ECO's repair
sessions took setup to a pass at sign-off. The ECO's branch balance closed the
branch means from 2.723 to 3.489 ns to 2.856 to 2.959 ns (derated arrivals).

The partition's sign-off passed (27 checks). The chip's failed its electrical
check on one pin and passed the other 29 checks (lvs, drc, slack, clocks,
bench, gatesim, equivalence, mutants, power and IR among them), with setup
+0.131 ns, hold +0.030 ns and 29.41 mW:

::

    FAIL  electrical   17 of 19 items passed, 581 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.u_sample_writer.head_chan[2]$_DFFE_PN0P_/Q 313.5 fF (at most 300)
    SIGNOFF FAIL baitfish_rx (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record

The ECO repairs timing only, so a stage ``eco_electrical.sh`` (commit
4293590) was added to repair slew, capacitance and fanout on the ECO's result
at sign-off's slow scale: 1 capacitance and 20 fanout repairs (the resizer
counts antenna diodes as fanout, where sign-off does not), 30 buffers on 21
nets, and only those nets routed again. Its ``make signoff`` in a clean
checkout of that commit on the same build failed worse:

::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.u_sample_writer.head_chan[2]$_DFFE_PN0P_/Q 313.1 fF (at most 300)
    fail setup/func/slow_1p08V_125C: -0.77193 ns (at least 0), u_core.u_clock_reset.datapath_reset_n_reg$_DFF_PN0_/Q to u_core.u_viterbi_control.gate.u_cell_clone13/GATE; 6 of 14381 endpoints miss, by 4.353 ns in all

The stage's repair saw the net under the limit once buffered at its own
extraction, but the routed net still loads the pin at sign-off, and the
fanout buffers landed on the datapath reset's tree into the gate enables. The
stage is kept outside the build (``make electrical-baitfish_rx``), and
release 1.4 is the layout of commit 23e2a73.

Tree check
----------

``scripts/clock_tree_check.sh`` on the first sign-off's netlist and
parasitics:

::

    func slow: clk_core insertion 3.474 ns, at most 3
    func slow: clk_core skew 0.750 ns between u_core.u_clock_reset.datapath_ready$_DFF_PN0_/CLK and u_core.u_sample_writer.req_wdata[21]$_DFFE_PN0P_/CLK, at most 0.3
    func slow: smp_clk skew 0.347 ns between u_core.u_sample_fifo.capture_valid$_DFF_PN0_/CLK and u_core.u_sample_fifo.overflow_flag$_DFFE_PN0P_/CLK, at most 0.3
    func slow: 3 of 11 SRAMs lead outside 0 to 0.5 ns, farthest u_core.u_crossbar.banks[4].bank.memory request_lead_max 0.605 ns
    func fast: 2 of 11 SRAMs lead outside 0 to 0.5 ns, farthest u_core.u_crossbar.banks[0].bank.memory request_lead_min -0.150 ns
    CLOCK-TREE FAIL (15 misses)

.. list-table::
   :header-rows: 1

   * - figure (slow corner, no derates)
     - release 1.2
     - release 1.3
     - release 1.4
   * - clk_core insertion, func and shift (ns)
     - 2.783, 2.806
     - 3.534, 3.534
     - 3.474, 3.474
   * - clk_core skew, func and shift (ns)
     - 0.330, 0.321
     - 0.812, 0.760
     - 0.750, 0.690
   * - smp_clk skew (ns)
     - 0.295
     - 0.276
     - 0.347
   * - SRAM leads outside 0 to 0.5 ns, slow; worst over the corners (ns)
     - 1 of 11; -0.058
     - 2 of 11; -0.338
     - 3 of 11; -0.150 and 0.605

The units' means lie from 2.76 to 2.86 ns, and their latest registers set the
misses. The latest is the sample writer's ``req_wdata[21]``, at (873, 873) um:
its leaf net runs from ``clkbuf_3_5__f_u_core.u_sample_writer.gate.gated_clk``
at (871, 620) um through two of the ECO's far-leaf buffers in series, the
first (``clock_leaf23258``) at (1262, 726) um, the middle of a detour round a
macro that the direct route north does not cross. Banks 0 and 2 hang on the
root net of crossbar clone 1, and the tree stage's leaf step then gave their
pins a buffer of their own for slew, a stage the tap's choice had not counted
(2.883 ns against their registers' 2.79 to 3.10 ns). Bank 4's request
registers include some 0.605 ns after its SRAM. The tree therefore misses
release 1.2's figures, and the item stays open. Every other own check passed.
Not run: ``make release`` and the metal fix drill.

