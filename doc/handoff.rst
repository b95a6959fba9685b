Hand-off views
==============

``make handoff`` collects the views of both levels in ``build/handoff/viterbi_acs`` and
``build/handoff/baitfish_rx``, and writes ``build/handoff/manifest.sha256`` with the SHA-256
digest of every file. It rebuilds no layout. It reads the final databases, the chip's
finished GDS and the files that the sign-off run exported, so it runs after
``signoff run`` on both levels, as ``make signoff`` orders it. ``make handoff-check`` then
reads the views back.

Views
-----

The three corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C).
The parasitics are the sign-off's extraction of the final database, with the capacitance
scaled by 1.12 at the slow corner and by 0.88 at the fast corner (the ``*C_UNIT`` line of
each SPEF).

.. list-table:: viterbi_acs
   :header-rows: 1

   * - view
     - file
     - source
     - checked by
   * - GDS
     - viterbi_acs.gds
     - the flow's 6_final.gds
     - outline and pin labels against the LEF
   * - LEF
     - viterbi_acs.lef
     - the flow's abstract of the routed partition
     - against the GDS
   * - Liberty, per corner
     - viterbi_acs_slow.lib, _typ, _fast
     - ``write_timing_model`` on 6_final.odb with that corner's SPEF and the functional SDC
     - port slacks against the flat netlist with its SPEF and SDC
   * - netlist
     - viterbi_acs.v, viterbi_acs.pg.v (with supply pins)
     - the sign-off's export of 6_final.odb
     - timed flat by the check
   * - SPEF, per corner
     - viterbi_acs_slow.spef, _typ, _fast
     - the sign-off's extraction
     - timed flat by the check
   * - SDC, per mode
     - viterbi_acs_func.sdc, viterbi_acs_shift.sdc
     - flow/constraints
     - the functional mode is read by the check

.. list-table:: baitfish_rx
   :header-rows: 1

   * - view
     - file
     - source
     - checked by
   * - GDS
     - baitfish_rx.gds
     - 6_finished.gds, with seal ring and fill
     - outline and pin labels against the LEF
   * - LEF
     - baitfish_rx.lef
     - flow/chip_lef.tcl on 6_final.odb: the die outline with a pin on each bond pad
     - against the GDS
   * - Liberty, per corner
     - baitfish_rx_slow.lib, _typ, _fast
     - ``write_timing_model`` on 6_final.odb with that corner's SPEF, the functional SDC and the
       partition's new view of the corner
     - read back, 52 arcs at each corner
   * - netlist
     - baitfish_rx.v, baitfish_rx.pg.v (with supply pins)
     - the sign-off's export of 6_final.odb
     - none here (the sign-off's LVS and gate-level runs read it)
   * - SPEF, per corner
     - baitfish_rx_slow.spef, _typ, _fast
     - the sign-off's extraction
     - none here (the sign-off's timing reads it)
   * - SDC, per mode
     - baitfish_rx_func.sdc, baitfish_rx_shift.sdc
     - flow/constraints
     - none here
   * - pad list, board timing
     - pad_list.rst, board_timing.rst
     - doc/
     - the pad list against the pad ring by ``make check-pad-list``

Timing models
-------------

Each model is written by ``flow/handoff_model.tcl`` in an OpenROAD session of its own, one
corner per session, because with several corners loaded the fast view gets the slow
corner's delays. The session reads the functional SDC without its driving cell, since
``write_timing_model`` counts a driving cell into every arc. The model sets derates aside, so
the chip that reads it applies its own.

The partition's views are written again here rather than taken from the flow. The flow's
views, which the chip's build read, were written from the nominal extraction at every corner
and with the SDC's driving cell. Against the sign-off's parasitics they are up to 214 ps off
at the slow corner (rst_n setup), 46 ps at the typical and 55 ps at the fast one.

The chip's model covers the ports of the functional mode. It has no arc on the decoded data
bus (out_data, out_chan, out_valid, out_start, out_end, out_error) or on out_clk:

- These registers run on clk_div4, a clock generated inside the die, and
  ``write_timing_model`` relates an arc only to a clock defined on a port.
- The bus changes on the falling edge of clk_div4, which follows a rising edge of clk_core.
  When clk_div4 is also defined on the clk_core port, the tool writes those arcs as
  falling-edge arcs of clk_core, half a core period off, so we leave them out.
- out_clk is a clock generated on an output port, which the model would relate to itself, so
  the session deletes it.

The bus's timing against out_clk is in the board timing sheet. In the functional mode
test_mode and scan_en are held low, so they and the scan outputs carry no arcs. The scan
inputs keep arcs to the registers that they reach, where the functional SDC sets only a
maximum delay, except scan_in[0]: in release 1.2 its chain started at the output port's
falling-edge out_end register, which runs on clk_div4 (first item above), so the model had 52
arcs where release 1.1's had 53. Release 1.3's model has 52 arcs too.

Read-back check
---------------

``scripts/handoff_check.sh`` checks the views in ``build/handoff``.

- Timing. For each corner, OpenSTA times the partition flat from its netlist, SPEF and
  functional SDC, and again through its Liberty view in a wrapper with the same ports. The
  wrapper reads the same SDC with an ideal clock, and the clock's source latency is set to the
  arrival at the register to which the SDC refers its port budgets. Both sides skip the
  driving cell and the derates, as the model does. Every port's worst setup and hold slack
  must agree within 20 ps. Register-to-register paths are not compared, since the model
  holds none.
- Chip models. Each is read back by OpenSTA and must hold timing arcs.
- Layout. ``scripts/handoff_layout.py`` reads each LEF and GDS with KLayout. The GDS top cell
  must have the LEF's name, and its bounding box must equal the LEF's outline. Every port of
  every LEF pin must have a label with the pin's name inside one of its rectangles, on a pin
  shape of the same layer, by the kit's stream layer map.

Each half is also run once on a bad input, where it must fail. ``make
handoff-check-flow-liberty`` gives the check the flow's partition views,
and ``make handoff-check-moved-pin`` a chip LEF with spi_miso's bond pad moved by 100 um.
``make signoff`` runs the check and both bad inputs as steps after the hand-off.

Results
-------

``make handoff`` and ``make handoff-check`` ran on the layouts of the chip's last sign-off run
(release 1.3, ``make signoff`` in a clean checkout at commit a658751), as
steps of ``make signoff-checks``,
and so did both bad inputs, which failed as they must. The hand-off holds 26 files and its manifest. The
partition's figures are the same as on the chip closure layout, since the partition did not
change. Slacks are in ns, worst over the paths from and to the
partition's 228 ports other than clk, without derates.

======  ===========  ============  ==========  ===========  ==========================
corner  flat setup   model setup   flat hold   model hold   largest port difference
======  ===========  ============  ==========  ===========  ==========================
slow    1.843        1.843         0.560       0.560        1.3 ps (pm_store_row[2])
typ     3.333        3.333         0.447       0.447        1.0 ps (pm_store_row[2])
fast    4.172        4.172         0.380       0.380        1.2 ps (pm_store_row[2])
======  ===========  ============  ==========  ===========  ==========================

=============  ===================  =====================================
level          outline (LEF, GDS)   pins
=============  ===================  =====================================
viterbi_acs    484.995 x 484.995    230 pins, 230 ports, all labelled
baitfish_rx    2633 x 2633          56 pins, 80 bond pad ports, all labelled
=============  ===================  =====================================

The chip's seal ring lies at the die's edge, so the finished GDS's box is the die. With the
flow's partition views the check failed at every corner (slow: rst_n setup 1.843 ns flat,
2.057 ns through the model), and with the moved pin it failed on spi_miso alone.
