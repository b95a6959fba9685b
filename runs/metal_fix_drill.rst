Chip metal fix drill
====================

The integration notes (section Metal fixes and spare cells) say how a fix in
the chip's control logic after the masks uses the spare cells in metal
alone. ``make metal-fix-drill`` takes those steps on the finished chip's
database (``6_final.odb``) with no change of function, so that the steps are
shown to work on the real layout before a fix needs them. This record is of
the drill on the layout of release 1.2: ``make metal-fix-drill`` at commit
043736b on the build of the clean-checkout ``make signoff`` of commit 1c75b7e
(the same output, line for line, as on the sixth trunk attempt's development
build, whose final database is byte for byte the same).

What the drill does
-------------------

``flow/baitfish_rx/metal_fix_drill.tcl`` picks the register file register
and the cluster's spare flop that stand nearest each other, among the
registers whose clock leaf net drives fewer than 8 pins (Liberty's fanout
limit, which binds the tree's leaves too), and connects:

- the spare sg13g2_dfrbpq_1's D, CLK and RESET_B to that register's D net,
  leaf clock net and reset net, its Q left open;
- the same cluster's spare sg13g2_inv_1's A to that register's Q net, its Y
  left open.

The spare cells and tie nets are marked dont-touch in the flow, so that its
repairs leave them be; the session lifts the mark while it moves a pin and
sets it again. The netlist's function is unchanged, since both new outputs
are open. The changed nets lose their wires (``eco_write_changes`` in
``eco_common.tcl``) and ``eco_route.tcl`` routes them with every other net
held, as the ECO routes its own nets. No cell is added, removed or moved.

::

    DRILL bit u_core.u_registers.read_data\[7\]$_DFFE_PN0P_ (sg13g2_sdfrbpq_1), 11.8 um from spare_x1203_y0842_dfrbpq_1; leaf net clknet_5_11__leaf_u_core.u_registers.register_clk with 4 pins, D _066318_, Q u_core.spi_read_data\[7\], reset net19713
    DRILL spare_x1203_y0842_dfrbpq_1 (sg13g2_dfrbpq_1): RESET_B=net19713 D=_066318_ CLK=clknet_5_11__leaf_u_core.u_registers.register_clk
    DRILL spare_x1203_y0842_inv_1 (sg13g2_inv_1): A=u_core.spi_read_data\[7\]
    DRILL spare_x1203_y0842_tie_lo_1_net keeps 6 loads
    DRILL spare_x1203_y0842_tie_lo_2_net keeps 5 loads
    DRILL spare_x1203_y0842_tie_hi_1_net keeps 7 loads
    ECO: 7 nets on 0 new, changed or removed cells (0 of them without a change, their wires lost), 0 nets removed
    route attempt 1: ECO: 7 nets routed, 0 markers, 0 held nets in them
    route attempt 1: ECO: 0 of the routed nets break the antenna rule

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - cells (``scripts/base_layers.py`` on the DEF before and after)
     - 283,434 of 283,434 unchanged in master, placement status, origin and orientation, so the base layers, which the cells alone draw, are unchanged
   * - the same comparison on a copy of the result with one spare cell moved by a site
     - fails, as it must (``FAIL 1 cells added, removed or changed``)
   * - wires (``scripts/eco_wires.py``)
     - 58,813 of 58,813 other nets keep their wiring as written, with 103,777 patches; 7 of 7 changed nets routed
   * - the router's markers; antenna rule on the routed nets
     - 0; 0 nets over
   * - functional setup at the slow corner, before and after (ns)
     - +0.370, +0.370
   * - hold at the fast corner, functional and scan shift, before and after (ns)
     - +0.033 and +0.033, +0.033 and +0.033
   * - the leaf net: pins; worst clock slew at the typical corner; latest arrival at the slow corner, before and after
     - 4 and 5 pins; 21.4 and 22.6 ps (limit 150 ps); 2.633 and 2.636 ns

The leaf's driver takes one more load: 3 ps later at the slow corner and 1.2
ps more slew at the typical one, well inside the tree's targets.

What the drill does not show
----------------------------

- Timing is the ECO sessions' own (``metal_fix_timing.tcl``: the kit's
  extraction rules, one mode and corner a session), not a sign-off run. No
  sign-off run, LVS, DRC deck, equivalence or gate-level simulation was run
  on the drilled layout, and no GDS was written from it: a real fix needs
  them all, with equivalence against the changed RTL, as the integration
  notes say.
- The base layers are compared through the cells in the database, not by an
  XOR of the GDS layers. The GDS's fill, which ``gds_finish.sh`` adds after
  the database on base layers (Activ, GatPoly) as well as metal, was neither
  redone nor compared: a real fix keeps the released base layers' fill.
- The spare flop used is not a scan flop, so it is not in the chains and
  scan does not test it.
