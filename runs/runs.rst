Runs
====

Each row is one run of the flow on a level, at the stage where it stopped.
Slack is at the slow corner (1.08 V, 125 C) with 5% derates and 250 ps of
setup uncertainty. Before the tree, hold is read with ideal clocks and is not
yet repaired. Overflow is the placer's share of overflowed routing tiles, and
the global router's total overflow where a row says "routed". Area is that of
the standard cells and macros inside the core. A figure that the run did not
reach is left empty.

.. list-table::
   :header-rows: 1

   * - level
     - record
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - commit
   * - viterbi_acs
     - chip_place_inout_ports
     - clock tree
     - 0 (+3.72)
     - 0
     - -0.45
     -
     -
     - 65,415
     - 9a27c80
   * - baitfish_rx
     - chip_place_inout_ports
     - detailed placement
     - -0.167
     - -0.669
     - -0.570
     - 19.14%
     -
     - 1,933,710
     - 9a27c80
   * - viterbi_acs
     - chip_place_resize, first run
     - clock tree
     - 0 (+1.06)
     - 0
     - -0.63
     -
     -
     - 146,995
     - 448a290
   * - baitfish_rx
     - chip_place_resize, first run
     - detailed placement
     - 0 (+0.60)
     - 0
     - -0.544
     - 19.08%
     -
     - 2,110,500
     - 448a290
   * - viterbi_acs
     - chip_place_resize, second run
     - clock tree
     - 0 (+1.15)
     - 0
     - -0.71
     -
     -
     - 146,936
     - 448a290
   * - baitfish_rx
     - chip_place_resize, second run
     - detailed placement
     - 0 (+0.35)
     - 0
     - -0.551
     - 17.48%, 4,494 routed
     -
     - 2,057,990
     - 448a290
   * - baitfish_rx
     - chip_ladder_north, north blocked
     - detailed placement
     - 0 (+0.12)
     - 0
     - -0.580
     - 18.02%, 5,216 routed
     -
     - 2,059,200
     - 448a290
   * - baitfish_rx
     - chip_ladder_north, registers moved
     - detailed placement
     - -2.17
     - -49.56
     - -0.597
     - 18.02%
     -
     - 2,058,980
     - 448a290
   * - both
     - early_constraints
     - early sign-off on placement
     -
     -
     -
     -
     -
     -
     - 448a290
   * - viterbi_acs
     - viterbi_acs_route
     - final (routed, GDS)
     - 0 (+1.16)
     - 0
     - 0 violations
     -
     - 0
     - 146,936
     - 496a533
   * - viterbi_acs
     - viterbi_acs_signoff
     - final, sign-off subset passed
     - 0 (+1.20)
     - 0
     - 0 violations
     -
     - 0
     - 146,716
     - b5766f6
   * - baitfish_rx
     - chip_signoff, first pass
     - final (routed, sealed and filled GDS)
     - -2.293
     - -182.9
     - -1.336 (shift)
     - 3 (routed)
     - 0 router, 3 deck (M2Fil.h)
     - 952,810 (cells)
     - e374766
   * - baitfish_rx
     - chip_signoff, balanced branches
     - clock tree, stopped in global routing
     - +0.11 (estimated)
     -
     - +0.05 (estimated)
     - 35
     -
     -
     - fdc4eb0
   * - baitfish_rx
     - chip_signoff, scan_en free again
     - global routing, stopped (GRT-0116)
     -
     -
     -
     - 3
     -
     -
     - af21d53
   * - baitfish_rx
     - chip_signoff, full run
     - final, full sign-off (SIGNOFF OPEN)
     - -2.293
     - -182.9
     - -1.336 (shift)
     - 3 (routed)
     - 0 (141 markers inside the partition, not counted)
     - 952,810 (cells)
     - c081cad
   * - baitfish_rx
     - chip_closure, branches to the tracker's
     - final, full sign-off (SIGNOFF OPEN)
     - -1.636
     - -28.07
     - -0.157 (shift)
     - 0 (routed)
     - 0 (142 markers in sign-off's view of the partition, not counted)
     - 947,487 (cells)
     - ea6ba04
   * - baitfish_rx
     - chip_closure, branches to viterbi_control's
     - detailed routing
     - -3.348 (extracted)
     - -205.7
     - -0.015
     - 0 (routed)
     - 0 router
     -
     - 0fae5db
   * - baitfish_rx
     - chip_closure, ECO on the tracker's layout
     - final, slack, clocks and electrical only
     - -3.780
     - -179.7
     - -0.337
     - 0 (routed)
     - 0 router
     -
     - 27da570
   * - baitfish_rx
     - chip_closure, ECO on viterbi_control's layout
     - final, slack, clocks and electrical only
     - -4.212
     - -886.0
     - -0.449 (shift)
     - 0 (routed)
     - 0 router
     -
     - 27da570
   * - baitfish_rx
     - chip_tree, run f (clones, 200 um, platform RC)
     - detailed routing, stopped at 20 markers
     -
     -
     -
     - 0 (routed)
     - 20 router
     -
     - 1f3d741
   * - baitfish_rx
     - chip_tree, run g (fitted RC, shared root chains, default rule)
     - final, full sign-off (kit DRC deck not finished)
     - -0.210
     - -0.210
     - -0.302 (shift)
     - 0 (routed)
     - 0 router (kit deck not finished)
     -
     - 8f2a5b6
   * - baitfish_rx
     - chip_tree, run h (0.4 ns shift hold margin)
     - global routing, congestion (GRT-0116)
     -
     -
     -
     - failed
     -
     -
     - d7cfbaf
   * - baitfish_rx
     - chip_tree, run i (shift repair on the global routes, split tree roots)
     - final, full sign-off (kit DRC deck not finished)
     - 0 (+0.006)
     - 0
     - 0 (+0.022, shift)
     - 0 (routed)
     - 0 router (kit deck not finished)
     -
     - f70b8d8
   * - baitfish_rx
     - chip_tree, run i with the filler rows north of the ladder open
     - final, full sign-off, SIGNOFF OPEN (clock slew)
     - 0 (+0.006)
     - 0
     - 0 (+0.022, shift)
     - 0 (routed)
     - 0 (kit deck)
     - 981,284 (cells)
     - 5ee5969
   * - baitfish_rx
     - chip_tree, run j (far clock pins buffered by location)
     - final, slack, clocks and electrical only
     - -0.565
     - -0.755
     - -0.129 (func, scan_in[3])
     - 0 (routed)
     - 0 router
     -
     - c45f9b6
   * - baitfish_rx
     - chip_tree, run k (registers' far clock pins buffered by location)
     - final, slack, clocks and electrical only
     - -0.536
     - -7.291
     - -0.079 (func, scan_in[3])
     - 0 (routed)
     - 0 router
     -
     - 33b26d1
   * - baitfish_rx
     - chip_eco, run l (run k's tree, data slew bounded at global routing)
     - final, slack, clocks and electrical only
     - -0.354
     -
     - -0.154
     - 0 (routed)
     - 0 router
     -
     - 33b26d1
   * - baitfish_rx
     - chip_eco, run i with the ECO (far clock leaves, timing repair, changed nets routed alone)
     - finished GDS, full sign-off
     - 0 (+0.052)
     - 0
     - +0.026 (fast)
     - 0 (routed)
     - clean (kit's deck)
     -
     - 743a59d
   * - both
     - chip_eco, make signoff from a clean clone with an empty build (both levels rebuilt from synthesis; the same layouts)
     - finished GDS, full sign-off, SIGNOFF PASS at both levels
     - 0 (+0.052)
     - 0
     - +0.026 (fast)
     - 0 (routed)
     - clean (kit's deck)
     -
     - 7db0b91
   * - baitfish_rx
     - clock_balance_trial, branch balance on the routed layout (trial beside the flow)
     - ECO sessions and the clock-tree check on its own extraction
     - 0 (+0.051)
     - 0
     - +0.041 (fast, ECO session)
     - 0 (routed)
     -
     -
     - 7db0b91
   * - baitfish_rx
     - clock_tree_eco, trunk, setup margin and branch balance in the ECO (make signoff, taken out again)
     - finished GDS, full sign-off, SIGNOFF FAIL (antenna, shift hold at the slow corner, clock slew, shift port skew); every tree target met
     - 0 (+0.206)
     - 0
     - -0.044 (shift, slow); +0.041 (fast)
     - 0 (routed)
     - clean (kit's deck)
     -
     - 4b1e884
   * - both
     - clock_tree_eco, sixth attempt: the fifth with leaf buffers midway along the detour, buf_8 chain ends, no stage added in shift, shift hold at the slow corner, antenna diodes (make signoff; the chip's stages up to routing matched their stamps)
     - finished GDS, full sign-off, SIGNOFF PASS at both levels; every tree target met; own checks 21 of 21
     - 0 (+0.204)
     - 0
     - +0.041 (fast)
     - 0 (routed)
     - clean (kit's deck)
     -
     - e8c4fec
   * - both
     - spare_cells and clock_trunk, first attempt: spare clusters, the RTL scan enable gate, the clk_core trunk before the tree (make signoff, development build; the chip from synthesis, the partition from its floorplan)
     - finished GDS, full sign-off, SIGNOFF PASS at both levels; own clock tree check fails (insertion 3.452 ns, skew 0.624 ns)
     - 0 (+0.248)
     - 0
     - +0.031 (fast)
     - 0 (routed)
     - clean (kit's deck)
     - 977,904
     - 1245bd3
   * - baitfish_rx
     - clock_trunk, second attempt: trunks for all three clock pads, test clock multiplexers at their loads (development run on the first attempt's placement, not taken)
     - stopped in the ECO's balance (target 3.079 ns derated, sample FIFO 2.437 ns)
     - 0 (+0.093, global route)
     - 0
     - +0.059 (fast, global route)
     - 0
     -
     -
     - 1245bd3 with its own hook
   * - baitfish_rx
     - clock_trunk, third attempt: the partition's own trunk repeater, narrow macro channels blocked, far clock gate loads buffered, ECO clock leaf rounds (development run on the first attempt's placement)
     - finished GDS, chip SIGNOFF PASS (lock not compared); own checks 19 of 21 (the tree and the ECO wire checks fail)
     - 0 (+0.269)
     - 0
     - +0.031 (fast)
     - 0 (routed)
     - clean (kit's deck)
     - 975,980
     - f19c21f, 1d120cb
   * - baitfish_rx
     - clock_trunk, fourth attempt: smp_clk's multiplexer on its own trunk repeater, the partition's chain in the ECO balance, no leaf buffers in series, dropped wires listed (development run on the first attempt's placement; a clean-checkout empty-build make signoff of the same commit gave the identical layout)
     - finished GDS; sign-off's timing checks alone: setup fails (-0.070 ns, one endpoint) and the shift mode's port register skew fails (1.251 ns against 1.2); tree check fails (insertion 3.239 ns, skew 0.740 ns); ECO wire check passes
     - -0.070 (1 endpoint)
     - -0.070
     - +0.030 (fast)
     - 0 (routed)
     - not run
     -
     - 58b8000
   * - baitfish_rx
     - clock_trunk, fifth attempt: clock gate clones by span as well as count, the multiplexer branch depth from A0, ECO balance moves inside the chain (development run on the first attempt's placement; detailed routing started at -1.120 ns of global-route setup slack)
     - finished GDS; sign-off's timing checks alone: slack passes (+0.370 ns), clocks fails on the shift mode's port register skew (1.238 ns against 1.2); tree check: insertion 2.783 ns met, skew 0.330 ns against 0.3, smp_clk skew 0.295 ns met, SRAM leads 1 of 11 outside at slow; ECO wire check passes
     - 0 (+0.370)
     - 0
     - +0.033 (fast)
     - 0 (routed)
     - not run
     -
     - 6e1af68, 5b6b02d
   * - baitfish_rx
     - clock_trunk, sixth attempt: the ECO's scan shift balance held to sign-off's port register bound (development run, the ECO onward on the fifth attempt's routed database)
     - finished GDS; sign-off's timing checks alone pass: slack (+0.370 ns), clocks (shift port register skew 1.144 ns against 1.2); tree check: insertion 2.783 ns met, skew 0.330 ns against 0.3, smp_clk skew 0.295 ns met, SRAM leads 1 of 11 outside at slow; ECO wire check passes
     - 0 (+0.370)
     - 0
     - +0.033 (fast)
     - 0 (routed)
     - not run
     -
     - 1c75b7e
   * - baitfish_rx and viterbi_acs
     - release 1.2: ``make signoff`` of commit 1c75b7e in a clean checkout beside the sign-off lock, with an empty build and an empty HOME (both levels from synthesis; the chip's databases byte for byte the sixth attempt's), then ``make release`` at commit 043736b on the same build
     - finished GDS; SIGNOFF PASS at both levels (27 and 30 checks, the lock included); 24 of 25 steps, the own clock tree check failing (skew 0.330 ns against 0.3, 1 of 11 SRAM leads outside at slow; signoff/pending); make release passed (SIGNOFF PASS with --release at both levels, 28 and 31 checks, the record checks 20 of 20 and 21 of 21)
     - 0 (+0.370)
     - 0
     - +0.033 (fast)
     - 0 (routed)
     - clean (kit's deck)
     -
     - 1c75b7e, 043736b
   * - baitfish_rx
     - receiver_mends: the chip from synthesis on the RTL with the four receiver mends, release 1.2's flow (``make gds-baitfish_rx`` in a clean checkout of commit 5ae5609, empty chip build and HOME), at global route
     - global route, no overflow; the shift mode's hold session on the global routes cost the Viterbi control's clock gate enables about 0.5 ns
     - -0.457
     - -28.405
     - +0.052 (fast)
     - 0
     -
     -
     - 5ae5609
   * - baitfish_rx and viterbi_acs
     - release 1.3 (receiver_mends): ``make signoff`` in the same checkout at commit a658751, every layout stage up to date
     - finished GDS; SIGNOFF PASS at both levels (27 and 30 checks, the lock included); 24 of 25 steps, the own clock tree check failing (insertion 3.534 ns against 3.0, skew 0.812 ns against 0.3, 2 of 11 SRAM leads outside at slow; signoff/pending); make release not run
     - 0 (+0.202)
     - 0
     - +0.030 (fast, shift)
     - 0 (routed)
     - clean (kit's deck)
     - 2,211,746
     - 5ae5609, a658751
   * - baitfish_rx
     - clock_tree_regroup: release 1.4, the chip from the tree on with the refined clone groups and SRAM taps (``make signoff`` in a clean checkout of commit 23e2a73, empty HOME), at global route
     - global route, no overflow; worst endpoints the Viterbi control's cloned gate enables behind a sg13g2_buf_1 fanout tree
     - -1.036
     - -11.812
     - -0.039 (fast)
     - 0
     -
     -
     - 23e2a73
   * - baitfish_rx and viterbi_acs
     - release 1.4 (clock_tree_regroup): the same ``make signoff`` on to the sign-offs
     - finished GDS; viterbi_acs SIGNOFF PASS (27 checks); baitfish_rx SIGNOFF FAIL, 29 checks passed, electrical failed on one pin (313.5 fF against 300 fF); own checks all passing but the tree check (insertion 3.474 ns, skew 0.750 ns, smp_clk 0.347 ns, 3 of 11 SRAM leads)
     - 0 (+0.131)
     - 0
     - +0.030
     - 0 (routed)
     - clean (kit's deck)
     -
     - 23e2a73
   * - baitfish_rx
     - release 1.4 (clock_tree_regroup): the electrical ECO stage on the same build, then ``make signoff`` in a clean checkout of commit 4293590
     - finished GDS; SIGNOFF FAIL: the capacitance miss left (313.1 fF) and setup -0.772 ns on the Viterbi control's gate enables (6 endpoints); not taken
     - -0.772
     - -4.353
     -
     - 0 (routed)
     -
     -
     - 4293590
   * - baitfish_rx
     - release 1.5 (clock_tree_mends): the capacitance resize stage on release 1.4's ECO result, ``make signoff`` in a clean checkout of commit dfc497a
     - finished GDS; the pin at 313.5 fF resized, none over its limit; SIGNOFF FAIL, 29 checks passed, electrical failed only on the two capacitance rows of signoff/pending, under which nothing failed any more; not taken (release 1.4's tree)
     - 0 (+0.130)
     - 0
     - +0.030
     - 0 (routed)
     - clean (kit's deck)
     -
     - dfc497a
   * - baitfish_rx
     - release 1.5 (clock_tree_mends): the ECO with the tree steps and the SRAM taps on release 1.4's routed chip, ``make signoff`` in a clean checkout of commit 3849e7e, the chip's sign-off stopped and run again at 93912de
     - finished GDS; viterbi_acs SIGNOFF PASS (27 checks); chip sign-off stopped on one hold miss in scan shift at the fast corner (-0.026 ns, flat timing, board timing and the sign-off's hold report); tree check insertion 3.367 ns, skew 0.603 ns, SRAM leads inside at the slow corner
     -
     -
     - -0.026
     - 0 (routed)
     -
     -
     - 3849e7e
   * - baitfish_rx
     - release 1.5 (clock_tree_mends): the resize stage with the last hold repair, ``make gds-baitfish_rx``, the chip's sign-off and ``make signoff-checks`` in a clean checkout of commit b0b17cf
     - finished GDS; baitfish_rx SIGNOFF PASS (30 checks, 5,808 s); own checks all passing but the tree check (insertion 3.367 ns, skew 0.603 ns, smp_clk 0.373 ns, SRAM leads inside at the slow corner)
     - 0 (+0.086)
     - 0
     - +0.031
     - 0 (routed)
     - clean (kit's deck)
     -
     - b0b17cf

A WNS of 0 is followed by the worst slack in parentheses. The partition's hold
after the tree is the tree step's report, read before the hook that repairs it
(the hook's repair then found no hold violation). The flow as it now stands is
release 1.2's (commit 1c75b7e), which release 1.3 runs unchanged on the mended RTL: that of chip tree run i with the filler rows open
and the ECO of the clock tree ECO record's sixth attempt (e8c4fec), with the
spare cells, the RTL scan enable gate and the clk_core trunk before the tree
added at commit 1245bd3, and the third to sixth trunk attempts' changes (spare
cell and clock trunk records). The commit column gives the RTL, and the flow settings are
those that each record describes.

Pictures of the placed levels: ``baitfish_rx_place.png`` and
``viterbi_acs_place.png`` (``make pictures``); of the routed levels:
``baitfish_rx_route.png`` (``make route-picture``, on the final database of
release 1.5, commit b0b17cf; release 1.2's is in the history at
commit 4b30861 and release 1.1's at d5af62c) and ``viterbi_acs_route.png``. ``signoff.csv`` is
written by ``signoff run --record`` and holds the figures that the record check
compares.

The bench's three-symbol-period window with all eight channels mid-frame is
recorded in ``symbol_window.rst``.
