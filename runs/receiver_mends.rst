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

SIGNOFF_PLACEHOLDER
