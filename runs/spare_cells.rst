Chip spare cells
================

The chip carries clusters of spare cells in its base layers, so that a fix in
its control logic after the masks needs new metal and vias only. The
specification (section Spare cells) gives the cluster's content, the count and
the spread; ``flow/baitfish_rx/spare_cells.tcl`` places them before global
placement, and the integration notes (section Metal fixes and spare cells) say
how a fix uses them. This record is of the development run of commit
1245bd3: the chip rebuilt from synthesis, its ECO, and ``make signoff``
(section Sign-off below).

Clusters
--------

.. image:: spare_cells_map.png

The map shows the core (grey outline), the macros (blue), the northeast
keep-out (red outline) and a 24 um square at each cluster's centre (green). It
comes from ``scripts/spare_cells.tcl`` and ``scripts/spare_map.py`` on the
final database.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - clusters
     - 102 of 120 grid points (92 on the 200 um grid, 28 on the window's 100 um grid)
   * - spare cells
     - 1,020, 17,211 um2
   * - tie cells
     - 306, 2,221 um2
   * - share of the standard cells (fill, decap and diodes left out)
     - 1.70% of 60,126 in the finished layout, 2.10% of 48,647 at the floorplan
   * - farthest row position from a cluster
     - 149 um
   * - sequencer queues' registers (949): centre, nearest cluster, clusters within 200 um
     - (1623, 1080) um, 49 um, 10
   * - register file (126)
     - (1512, 1230) um, 50 um, 13
   * - SPI slave (45)
     - (1552, 1165) um, 43 um, 14
   * - crossbar (800, spread over the ladder's channels)
     - (962, 1267) um, 96 um, 1

- Each cluster has two sg13g2_dfrbpq_1, one each of sg13g2_nand2_1,
  sg13g2_nor2_1, sg13g2_a21oi_1, sg13g2_o21ai_1 and sg13g2_mux2_1, two
  sg13g2_inv_1 and one sg13g2_buf_2 (10 spare cells), with one sg13g2_tiehi
  and two sg13g2_tielo, in two rows 27.84 um wide.
- 18 grid points fell on macros with no free spot within 90 um. No row
  position was over 150 um from a cluster (149 um at most, sampled every 10 um
  along every third row), so no cluster was added for reach.
- 15 clusters stand in the area north of the bank ladder. The placement
  blockage there was cut into 20 pieces around them: the first run with the
  clusters inside the whole blockage stopped in detailed placement with
  ``[WARNING DPL-0004] Placed in rows check failed (180)`` on those clusters'
  cells, since the detailed placer takes a hard blockage out of the rows.

Release 1.2's layout (the clean-checkout ``make signoff`` of commit 1c75b7e)
has the same 102 clusters, 1,020 spare cells (17,211 um2) and 306 tie cells
(2,221 um2): ``scripts/spare_cells.tcl`` on its final database counts 1.71%
of 59,759 standard cells, with the same distances to the sequencer, the
register file, the SPI slave and the crossbar (801 registers there), and no
spare input without a net or spare output with a load.

Checks
------

- Every spare input has a net (a tie) and no spare output has a load
  (``scripts/spare_cells.tcl``: 0 and 0).
- The stitch leaves the spare flops out: the chains keep 1,880, 1,879, 1,879
  and 1,879 flops, as in release 1.1, and the floorplan check counts 6,613 scan
  flops and 204 spare flops with tied clocks.
- The landing checks treat a flop named ``spare_x*`` whose CLK is on an
  sg13g2_tielo as intended: check_setup's unclocked pins and the floorplan
  check's unscanned flops leave it out. The first CI run of the clusters
  (commit 0ddea60) failed both checks on the 204 spare flops; with one spare
  flop's CLK disconnected from its tie, both fail again on that flop
  (``FAIL constrained: 1 findings ... spare_x0100_y0100_dfrbpq_1/CLK``,
  ``FAIL scan_replaced: 6613 scan flops, 1 flops without scan``).

Sign-off
--------

``make signoff`` of the development build (commit 1245bd3's flow, the chip
rebuilt from synthesis, the partition from its floorplan) treated the spares as
intended. ``signoff run signoff/baitfish_rx.toml -j 8 --record`` gave SIGNOFF
PASS (4,475 s) with all of them in: lvs (26 of 26 items), equiv (proved against the synthesized
netlist, which has no spares), rtl, gatesim (every bench run from three random
starts and from all ones on the final netlist), structure, constrained (41,964
timed endpoints), power (29.30 mW against 28.81 in release 1.1, spares idle)
and drc. The project's clock tree check noted the 204 spare flops and left them
out (``NOTE 204 spare flops with their clock tied low, not counted``); with
one spare flop's CLK moved to its cluster's high tie in a copy of the final
netlist it failed with ``ERROR 1 clock pins of unexpected cells``. The same
run's tree figures miss the specification's targets, for the reasons that the
clock trunk record gives.

Not done
--------

- No real fix has been made on the spares. The integration notes' procedure
  was exercised only by the metal fix drill (the chip metal fix drill record:
  a spare flop and inverter connected and routed in metal alone on release
  1.2's layout, with no change of function and no sign-off run on the result).
- The spare flops are not scan flops, so scan does not test them, nor a fix
  that uses one.
- viterbi_acs has no spare cells. A fix inside the partition needs its base
  layers again.
- The dense grid's window is placed by the floorplan's macros, not by the
  placed control logic, so it follows the floorplan, and the distances above
  are read after placement.
