Receiver mends layout
=====================

Release 1.3 is the layout of the RTL with four receiver mends, rebuilt from
synthesis with release 1.2's flow unchanged. The mends:

- Crossbar port 7 changes hands only between accesses. The equalizer keeps it
  from eq_start to eq_done and the memory test while its own access is open
  (``baitfish_core.sv``, ``register_file.sv``). Before, RX_ENABLE switched it
  directly, so reception off during a front stage stalled the stage until
  reception came back, or hung it for good when the equalizer lost read data.
- A close record leaves only once no bit of its channel is left in the
  host-bit buffer (``viterbi_control.sv`` reports the drain, and
  ``frame_sequencer.sv`` holds the close). Before, a close overtook the last
  release's bits, which then came out after the abort record, misaligned.
- STAGE_MAX and OVERRUN_COUNT take the core reset alone, so a soft reset keeps
  them (``frame_sequencer.sv``).
- FRAME_COUNT wraps instead of saturating (``register_file.sv``).

The shift SDC files changed only in their comments, so every stage from
synthesis on ran on new RTL with the flow of commit 1c75b7e.

Run
---

``make gds-baitfish_rx`` in a clean checkout of commit 5ae5609 with an empty
chip build and an empty HOME, beside a partition build of the same commit's
sources (``make abstract-viterbi_acs``; the partition's RTL, constraints and
settings are release 1.2's, so its layout and views are too). The chip took
8,790 s from synthesis to the finished GDS on 8 threads, of which 2,417 s
the routing stage and 3,736 s the ECO. ``make signoff`` then ran in the
same checkout at commit a658751, whose layout inputs are those of 5ae5609:
every layout stage of both levels matched its stamp, and the sign-off runs
and own checks followed.

Stage timing is ``flow/stage_timing.sh`` on each stage's database, one
corner's Liberty a session:

.. list-table::
   :header-rows: 1

   * - stage
     - func setup, slow (ns)
     - func hold, fast (ns)
     - shift hold, slow and fast (ns)
   * - tree, before the shift hold session
     - +0.114
     - +0.039
     - -0.410, -0.102
   * - tree
     - +0.114
     - +0.051
     - +0.076, +0.051
   * - global route, before the shift hold session
     - +0.080
     - -0.169 (2 endpoints)
     - not timed
   * - global route
     - -0.457 (119 endpoints, TNS -28.405)
     - +0.052
     - +0.057, +0.045
   * - ECO, last repair sessions on the extracted layout
     - +0.206
     - +0.030
     - +0.045, +0.030

Global routing had no overflow. Detailed routing started 0.66 ns closer to
zero than release 1.2's (-1.120 ns), though still outside the 0.2 ns within
which it should start. The worst endpoints at global route were the enables
of the Viterbi control's cloned clock gates (``gate.u_cell_clone14/GATE`` at
-0.45 ns), which met timing before the shift hold session on the global
routes. That session's hold buffers therefore cost the functional enables of
those gates about 0.5 ns, and the ECO's setup repair recovered it. The ECO
added and removed 135 clock cells each (release 1.2: 71 and 56, and one
resized), from ``scripts/clock_eco_changes.py``:

::

    step              added  removed  resized  clock cells
    route                                             2794
    leaves               70       65        0         2799
    setup_margin          0        0        0         2799
    balance              50       67        0         2782
    sample               15        0        0         2797
    shift                 0        3        0         2794
    final                 0        0        0         2794
    all steps           135      135        0         2794

Sign-off
--------

``make signoff`` in the clean checkout at commit a658751 passed 24 of 25
steps in 7,002 s (the layouts up to date). Both levels gave SIGNOFF PASS:
viterbi_acs 27 checks in 343 s, the lock included, with release 1.2's
figures (setup +0.837 ns, hold +0.138 ns), and baitfish_rx 30 checks in
5,533 s, the lock, lvs, levels, the kit's DRC deck, gate-level simulation,
equivalence, crossings with the SPI reset waiver in its two entries, and
mutants among them. The own clock tree check failed, as listed in
signoff/pending; every other own step passed, each bad input failing as it
must.

The sign-off runs' verdict lines, the steps and the tree check's misses are in
``receiver_mends_signoff.txt``.

The sign-off's bench and gate-level runs are those of commit a658751. The
bench runs that test the mends (sof, overrun and scan_idle, extended, and
the FRAME_COUNT wrap in the landing checks) came at later commits, whose
layout inputs are unchanged. They pass at RTL in ``make ci`` at commit
5ef6b94 (12 of 12 steps, 1,538 s, in a clean clone with an empty HOME), and
on both netlists in ``signoff run signoff/baitfish_rx.toml --only gatesim -j
12`` at commit b6c3c2f in the same checkout (24 of 24 items, 1,311 s). The
FRAME_COUNT wrap, 28 ms of simulated time, runs at RTL alone.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup (slow), func; hold (fast), func and shift (ns)
     - +0.370; +0.033, +0.033
     - +0.202; +0.036, +0.030
   * - hold (slow), func and shift (ns)
     - +0.094, +0.094
     - +0.131, +0.045
   * - shift port register skew (ns), limit 1.2
     - 1.144
     - 1.197
   * - clk_core insertion (slow), func and shift (ns), target 3.0
     - 2.783, 2.806
     - 3.534, 3.534
   * - clk_core skew (slow), func and shift (ns), target 0.3
     - 0.330, 0.321
     - 0.812, 0.760
   * - smp_clk skew (slow) (ns), target 0.3
     - 0.295
     - 0.276
   * - SRAM leads (slow), window 0 to 0.5 (ns)
     - -0.032 to 0.369
     - -0.338 to 0.394
   * - clock pin slew at the typical corner (ps), limit 150
     - 124.6
     - 127.8
   * - ECO clock cells added, removed, resized
     - 71, 56, 1
     - 135, 135, 0
   * - synthesized cells; placed cells; cell area (um2)
     - 98,103; 60,392; 972,575
     - 98,440; 61,486; 988,073
   * - wire length (um); vias
     - 3,754,898; 435,321
     - 3,879,481; 442,582
   * - power on the workload at the typical corner (mW); IR drop on VDD, VSS
     - 28.76; 0.36%, 0.29%
     - 29.26; 0.39%, 0.30%

The tree's figures are set by a single register. The FFT's ``result_valid``
is clocked 3.534 ns after clk_core's pad, 0.76 ns after the FFT's mean of
2.772 ns. It stands at (1397, 1089) um beside the sequencer, and its clock
comes from the FFT gate's clone 2, whose branch lies around (1013, 1508) um,
through two of the ECO's far-leaf buffers in series (``clock_leaf20125`` at
(954, 1062) um and ``clock_leaf23386`` at (1176, 1032) um). Clone 1's leaf
net lies about 120 um from it. The next measure is to give such a register to
the clone whose branch is nearest when the clones are made, instead of
buffering the far leaf in the ECO. The worst SRAM lead is bank 3's, -0.338 ns
against the window of 0 to 0.5 ns. Every path meets setup and hold, and bank
3 keeps +0.202 ns on its return path (``scripts/bank_slack.sh``).

Not run: the metal fix drill on this layout, and ``make release``.
