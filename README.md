# Baitfish-RX

Baitfish-RX is the baseband receiver chip of a smart-meter mesh concentrator. It decodes eight
IEEE 802.15.4g MR-OFDM option 1 channels at once (MCS0 to MCS3, up to 800 kb/s each) from a
companion radio's 32 MHz sample bus and hands descrambled PSDU bytes to the host MCU. It has
an in-place 128-point FFT, a |H|^2-weighted equalizer and soft demapper, a K=7 Viterbi decoder
whose ACS array is a hardened partition (`viterbi_acs`), and a decision-directed channel
tracker. It runs at 120 MHz at the slow corner of IHP SG13G2 (1.08 V, 125 C), with eleven
SRAMs and 80 pads.

![baitfish_rx routed](runs/baitfish_rx_route.png)

The specification is [doc/specification.rst](doc/specification.rst), the pins and registers
are in [doc/interface.rst](doc/interface.rst), the review findings with their tests are in
[doc/design_review.rst](doc/design_review.rst), and the notes for putting the chip on its
board and testing it are in [doc/integration.rst](doc/integration.rst). Runs are recorded in
[runs/](runs/runs.rst).

**State: release 1.3 is signed off at both levels (SIGNOFF PASS). It is release 1.2's flow
on the RTL with four receiver mends. Its clock tree misses the specification's own tree
targets for clk_core insertion (3.534 ns against 3.0), skew between communicating registers
(0.812 ns against 0.3) and the SRAM lead window (2 of 11 SRAMs outside at the slow corner),
which stand in signoff/pending; release 1.1, which met them, stays buildable from its
commit (below).** `make release` has not been run on release 1.3.

Release 1.3 mends four receiver defects against the interface and the specification, each
in a commit that names it, with a bench test that failed before the mend and passes after
it:

| mend | RTL | bench test |
|---|---|---|
| crossbar port 7 changes hands between the equalizer and the memory test only between accesses, so reception off during a front stage no longer stalls or hangs it | `baitfish_core.sv`, `register_file.sv` | `+test=overrun`: reception off during the FFT, during the equalizer pass and off then at once on, STAGE_MAX at most 1,600, one overrun per held slot, a later frame decoded |
| a close record leaves only once no bit of its channel is left in the host-bit buffer, so nothing of a killed frame follows its abort record | `viterbi_control.sv`, `frame_sequencer.sv` | `+test=sof` (early smp_sof 8 to 14 samples into block 6) and `+test=overrun` (a reception-off kill during a decode) |
| STAGE_MAX and OVERRUN_COUNT keep their values over a soft reset | `frame_sequencer.sv` | `+test=overrun`: every register read before and 2 us after CONTROL 0x03 |
| FRAME_COUNT wraps | `register_file.sv` | `+test=frame_count`: 264 frames, FRAME_COUNT 8; a step of `make ci`, since its 28 ms are too long for the gate-level runs |

The same release states the scan shift strobe window that the shift constraints hold
(scan_out steady from 24 ns after a rising edge to 2 ns after the next), narrows the reset
crossing waiver into the SPI unit to its named registers with the argument that holds when
SCLK runs at the release, and fills in the interface's and the specification's facts that a
verifier had to guess. The run record is [runs/receiver_mends.rst](runs/receiver_mends.rst).

- `make gds-baitfish_rx` in a clean checkout of commit 5ae5609 with an empty chip build and an
  empty HOME rebuilt the chip from synthesis in 8,790 s, beside the partition built from the
  same sources (`make abstract-viterbi_acs`), whose RTL, constraints and settings are
  release 1.2's. `make signoff` then ran in the same checkout at commit a658751, whose layout
  inputs are those of 5ae5609, so every layout stage of both levels matched its stamp, and
  passed 24 of 25 steps in 7,002 s. The step that failed is the own clock tree check.
- `signoff run signoff/viterbi_acs.toml -j 8 --record`: SIGNOFF PASS (27 checks, the lock
  included; 343 s).
- `signoff run signoff/baitfish_rx.toml -j 8 --record`: SIGNOFF PASS (30 checks: lock, lvs,
  levels, the kit's DRC deck and density, routing, antenna, slack, clocks, electrical, power,
  IR, gate-level simulation, equivalence, crossings and mutants among them; 5,533 s).
- The own checks: 20 of 21 steps pass, each with its bad input failing as it must: scan
  shift, four-state, flat timing, per-bank slack, board timing, the ECO wire check, the chip's
  keep-out and layer targets and the hand-off. `scripts/clock_tree_check.sh` fails on
  clk_core insertion 3.534 ns, skew 0.812 ns and 2 of 11 SRAM leads outside 0 to 0.5 ns at
  the slow corner (-0.338 ns); smp_clk skew 0.276 ns meets its target. One register sets
  the first two, the FFT's result_valid, about 440 um from its clock gate clone's branch
  behind two of the ECO's far-leaf buffers in series (the run record).
- The sign-off's bench and gate-level runs are those of commit a658751. The bench tests of
  the mends came at later commits, which change only the bench, its cases and `make ci`.
  They pass at RTL in `make ci` at commit 5ef6b94, and on both netlists in `signoff run
  signoff/baitfish_rx.toml --only gatesim -j 12` at commit b6c3c2f on the same build (24 of
  24 items, 1,311 s). The FRAME_COUNT wrap runs at RTL alone.
- Setup +0.202 ns, hold +0.030 ns (fast, shift; +0.036 ns in func), the scan shift port
  register skew 1.197 ns against 1.2, the clock pins' slew at most 127.8 ps at the typical
  corner against 150 ps, IR drop 0.39% and 0.30%, 29.26 mW on the workload.
- Detailed routing started at -0.457 ns of setup slack at global route (119 endpoints),
  against -1.120 ns in release 1.2; the worst endpoints were the Viterbi control's cloned
  clock gate enables, which met timing before the shift mode's hold session on the global
  routes.

**Release 1.2** is the layout of commit 1c75b7e, signed off at both levels with the same two
tree targets open (clk_core skew 0.330 ns, 1 of 11 SRAM leads at -0.032 ns), and `make
release` passed on it at commit 043736b. It added to release 1.1 clusters of spare cells in
the base layers for a fix in metal alone (the spare cell record,
[runs/spare_cells.rst](runs/spare_cells.rst), and the metal fix drill,
[runs/metal_fix_drill.rst](runs/metal_fix_drill.rst), whose `make metal-fix-drill` ran on
release 1.2's layout at commit 043736b and has not been run on release 1.3's), the scan
enable gate in the RTL (`rtl/scan_enable_gate.sv`), and the clk_core trunk built before the
tree (the clock trunk record, [runs/clock_trunk.rst](runs/clock_trunk.rst)). `make signoff`
of commit 1c75b7e in a clean checkout with an empty build passed 24 of 25 steps in 15,884 s
(viterbi_acs 27 checks and baitfish_rx 30, SIGNOFF PASS), setup +0.370 ns, hold +0.033 ns,
28.76 mW.

With the trunk before the tree the specification's tree targets have been missed by six
attempts (the clock trunk record):

- First (commit 1245bd3's flow, a development `make signoff` with the chip rebuilt from
  synthesis): SIGNOFF PASS at both levels, 24 of 25 steps, the own clock tree check failing
  with clk_core insertion 3.452 ns against 3.0 and skew 0.624 ns against 0.3.
- Second (trunks on all three clock pads, multiplexers at their loads): stopped in the ECO,
  not taken.
- Third (commits f19c21f and 1d120cb): the partition's clock pin on a trunk repeater of its
  own, channels narrower than 40 um between macros blocked before the tree, a buffer beside
  each clock gate for its far loads, and the ECO's clock leaf step repeated on its routed
  result. A development run on the first attempt's placement (`signoff run
  signoff/baitfish_rx.toml -j 12 --record` on it, with the first attempt's partition run)
  gave SIGNOFF PASS for the chip (29 checks: lvs 26 of 26, levels, the kit's DRC deck,
  clocks, power, gate-level simulation and equivalence among them; its lock check was N/A,
  since that checkout had no lock beside it; setup +0.269 ns, hold +0.031 ns, 29.07 mW). The
  own checks (`make signoff-checks` on that run) passed 19 of 21 steps. The clock tree check
  failed with insertion 3.331 ns (3.521 ns in scan shift), skew 0.771 ns (0.843 ns) and
  smp_clk skew 0.445 ns, and the ECO wire check failed on one net that a hold repair session
  dropped and no list named (`u_core.u_crossbar.banks[2].bank.mask[28]`).
- Fourth (commit 58b8000): smp_clk's test clock multiplexer on a trunk repeater of its own,
  the partition's chain counted in the ECO's balance, a later leaf round strengthening an
  earlier round's buffer instead of adding one in series, and a net whose wire an ECO
  session drops listed and routed again. A development run on the first attempt's placement,
  timed by sign-off's timing checks alone (`--only parasitics,slack,clocks`): setup -0.070 ns
  on one endpoint and the scan shift mode's port register skew 1.251 ns against 1.2, both
  failing; the tree check failing with insertion 3.239 ns (3.239 ns in scan shift), skew
  0.740 ns (0.679 ns), smp_clk skew 0.351 ns and 1 of 11 SRAM leads outside its window;
  the ECO wire check passing.
  `make signoff` of commit 58b8000 from a clean checkout with an empty build (HOME empty)
  rebuilt the partition (SIGNOFF PASS, 26 checks; the lock N/A, since that clone had no lock
  beside it) and the chip's layout, byte for byte the development run's database; it was
  stopped before the chip's sign-off, whose timing had failed on that same layout.
- Fifth (commits 6e1af68 and 5b6b02d): clock gate clones by span as well
  as count (the sample writer's gate had kept 123 registers over 817 by 578 um), the
  multiplexer branch depth from A0 again, and the ECO's balance moving stages inside a chain
  instead of at its tail. A development run on the first attempt's placement, timed by
  sign-off's timing checks alone: setup +0.370 ns and hold +0.033 ns pass; the clocks check
  fails on the scan shift mode's port register skew, 1.238 ns against 1.2 (8 of 6,613 port
  registers over, signoff/pending). The tree check: clk_core insertion 2.783 ns (2.806 ns in
  scan shift) and smp_clk skew 0.295 ns meet their targets; clk_core skew 0.330 ns (0.321 ns)
  against 0.3, and 1 of 11 SRAM leads outside its window at the slow corner (3 at the typical
  and 5 at the fast one, -0.058 ns at worst), miss them; that row stands in signoff/pending.
  The ECO wire check passes. Detailed routing of that run started at -1.120 ns of setup slack
  at global route, against the 0.2 ns within which it should start; the ECO took it to
  +0.302 ns on the extracted layout. Release 1.2 keeps that layout up to the ECO, so its
  detailed routing started there too.
- Sixth, release 1.2 (commit 1c75b7e): the ECO's scan shift balance held to sign-off's port
  register bound, which takes one of the five stages out of the SPI clock multiplexer's
  chain, so that its falling-edge miso registers lie within 1.2 ns of the mean of all
  registers (the pad's input cell is about 1.1 ns slower on a falling edge). A development
  run from the fifth attempt's routed database, timed by sign-off's timing checks alone,
  passed them (setup +0.370 ns, hold +0.033 ns, shift port register skew 1.144 ns), with the
  tree's figures unchanged; the clean-checkout `make signoff` above rebuilt the same layout.

The routed pictures of the development runs are
[runs/baitfish_rx_route_spares.png](runs/baitfish_rx_route_spares.png) (first attempt),
[runs/baitfish_rx_route_trunk3.png](runs/baitfish_rx_route_trunk3.png) (third),
[runs/baitfish_rx_route_trunk4.png](runs/baitfish_rx_route_trunk4.png) (fourth) and
[runs/baitfish_rx_route_trunk5.png](runs/baitfish_rx_route_trunk5.png) (fifth); release
1.3's is the one above, and release 1.2's is in the history at commit 4b30861.

**Release 1.1** is the layout of commit e8c4fec, signed off at both levels with its clock
tree meeting the specification's own tree targets; `make release` passed on it at commit
d5af62c, and it rebuilds from its commit. `make signoff` ran in a clean clone of commit e8c4fec
and passed every step (25 of 25). Its `build/` held the stages of the empty-build run of
release 1.0 (commit 7db0b91, which rebuilt both levels from synthesis): every stage up to
the chip's routing and the partition's final stage matched its stamp, so the flow up to
there is unchanged, and the chip's ECO, final and GDS stages were rebuilt (2,769 s).

- `signoff run signoff/viterbi_acs.toml -j 8 --record`: SIGNOFF PASS (26 checks, 296 s).
- `signoff run signoff/baitfish_rx.toml -j 8 --record`: SIGNOFF PASS (29 groups: lvs 26 of
  26, levels, the kit's DRC deck, routing, antenna, slack, clocks, electrical, power, IR,
  gate-level simulation, equivalence and mutants among them; 4,621 s).
- The own checks: 21 of 21 steps pass, each with its bad input failing as it must, among them
  `scripts/clock_tree_check.sh` (clk_core insertion 2.933 ns, skew 0.230 ns, 0.229 ns in scan
  shift, smp_clk skew 0.169 ns, SRAM leads 0.014 to 0.389 ns) and the ECO wire check.
- `make release` in a clean clone of commit d5af62c, which commits that run's record, on the
  same build: `signoff run --release` gives SIGNOFF PASS at viterbi_acs (27 checks, the record
  check 20 of 20) and at baitfish_rx (30 groups, the record check 21 of 21; 2,057 s for both).
- Setup +0.204 ns, hold +0.041 ns (fast, both modes), the clock pins' slew at most 105.6 ps
  at the typical corner against 150 ps, IR drop 0.39% and 0.31%, 28.81 mW on the workload.
- The rebuild from an empty build that this sign-off lacked followed: `make signoff` in a
  clean checkout of commit a5d47da (the same flow and RTL) with an empty `build/` rebuilt both
  levels from synthesis and passed 25 of 25 steps in 279 minutes, viterbi_acs SIGNOFF PASS (27
  checks, the lock included) and baitfish_rx SIGNOFF PASS (30 checks). Setup +0.204 ns, hold
  +0.041 ns, 28.81 mW, the per-bank table and the clock tree's figures equalled those above,
  runs/signoff.csv came out unchanged, and the board timing sheet differed only in the commit
  that it names.

Release 1.0 (commit 8564dec, its layout signed off with the tree targets open) is kept in
the history; release 1.1, the layout of commit e8c4fec, replaced it. Release 1.1's tree was
closed in the ECO on the routed chip (the clock tree ECO record, [runs/clock_tree_eco.rst](runs/clock_tree_eco.rst)):
a trunk of repeaters from the clk_core pad, a setup margin step for the late branches, the
branch balance on the extracted layout, chains for smp_clk's early registers, a scan shift
balance of the test clock multiplexers, leaf buffers midway along their routes, a shift hold
session at the slow corner and antenna diodes on the nets that the ECO routed again. Six
attempts led there; the record and [runs/clock_balance_trial.rst](runs/clock_balance_trial.rst)
list them.

The large clock gates are cloned for each compact group of their registers, so every branch
of the tree is short, the flow's estimates use wire RC fitted to the chip's own extraction,
the shift mode's hold is repaired again on the global routes, and the ECO closes what the
extracted layout still misses. Setup went from -1.64 ns on 93 endpoints to +0.204 ns, shift
hold from -0.157 to +0.041 ns, the clock skew between communicating registers from 1.87 to
0.23 ns, and the clock pins' slew from 327 to 105.6 ps.

## RTL freeze

The RTL is frozen at commit 43a1354. A later change to rtl/ needs a reason from a report, a
review finding or a failing test, and its commit names it.

## Targets and measured results

Figures at 8.333 ns and the slow corner (1.08 V, 125 C) with 5% derates and 250 ps of setup
uncertainty. The chip's and the partition's figures are release 1.3's: the sign-off runs of
`make signoff` in a clean checkout at commit a658751 (`signoff run signoff/NAME.toml -j 8
--record`, figures in runs/signoff.csv), on the layout that `make gds-baitfish_rx` built
there from synthesis at commit 5ae5609 (the run record,
[runs/receiver_mends.rst](runs/receiver_mends.rst)). The own checks are the same run's steps.
Bench and mutant figures are from the chip's run; the mends' bench tests came later and pass
at RTL in `make ci` and on both netlists in a gate-level run of their own. Placement figures are from the runs in [runs/runs.rst](runs/runs.rst) on
commit 47efb57. `make ci` (`.ci/run`) in clean clones with an empty HOME passed 11 of 11
steps at commits e8c4fec and 56584f5 (1,005 s and 1,107 s), on the release 1.2 development
flow at commits 15d88d6, 1d120cb and ac23afb (1,156 s, 1,413 s and 1,519 s), at commits
a6955e6 and 4b30861 (1,454 s and 1,343 s), and 12 of 12 steps, the FRAME_COUNT wrap added,
at commits 5ef6b94 and 590d7a3 (1,538 s beside the release 1.3 sign-off run, and 1,743 s; the
later commit changes only documents and run records). Release 1.2's figures are
in the history of this file at commit 3808b52, release 1.1's at d5af62c.

| target | limit | measured | state |
|---|---|---|---|
| longest stage per channel-symbol (bench_slot_cycles) | at most 1,800 cycles | 1,287 (workload run) | met |
| sequencer overruns (bench_overruns) | 0 | 0 | met |
| three symbol periods, all eight channels mid-frame (bench_window_symbols, bench_window_slot_cycles) | 43,200 cycles, every channel-symbol's stages at most 1,800 cycles, no overrun | 24 of 24 channel-symbols checked in 43,200 cycles, STAGE_MAX 1,287, OVERRUN_COUNT 0, at RTL and on both netlists ([runs/symbol_window.rst](runs/symbol_window.rst)) | met |
| read latency, every bank (bench_read_latency) | at most 6 cycles, equal for all banks | 4 on all eight banks | met |
| mutants caught, baitfish_rx | 26 of 30, 14 of 20 in control | 27 of 30, 15 of 20 (sign-off at a658751, and `make ci` at 5ef6b94 with the mends' tests) | met |
| mutants caught, viterbi_acs | 26 of 30, 14 of 20 in control | 29 of 30, 15 of 20 | met |
| coverage, both levels, in CI | 90% of lines and branches | chip 99.09% lines, 98.15% branches (98.32% before the RTL scan enable gate of commit 930a0bc: two idle branches of the sample FIFO were reached only while scan_en opened its clock gates); partition 100% | met |
| synthesized cells, baitfish_rx | at most 1.5 x 49,000 | 98,440 with Yosys buffers, 46,373 without | met (size check) |
| synthesized cells, viterbi_acs | at most 1.5 x 15,000 | 9,430 at ACS_UNITS 32 | met (size check) |
| die outline (die_area_um2) | at most 6,932,700 um2 | 2,633 x 2,633 um | met |
| core utilization at floorplan | 53% | 52.7% (core 1,905 um, die 2,633 um) | met |
| northeast 300 x 300 um keep-out | free of cells, macros, Metal1 to Metal5 | free in the routed database and the finished GDS (`scripts/chip_targets.sh`) | met |
| signal layers | Metal1 to Metal5 | no signal wire above Metal5, every port shape above it on a bond pad (`scripts/chip_targets.sh`, which stands in for the chip) | met |
| scan chains | four, balanced, every chain shifts | four of 1,880 flops each as `scripts/scan_shift_check.sh` counts them, the spare flops left out, each shifting through the final netlist (3,915 cycles shifted) | met |
| no control output unknown after reset | four-state check | passes on both final netlists | met |
| viterbi_acs full sign-off on its routed GDS | SIGNOFF PASS | PASS in `make signoff`, 27 checks, the lock included (setup +0.837 ns, hold +0.138 ns, 0.734 mW); `make release` not run on release 1.3 | met |
| baitfish_rx full sign-off on its finished GDS | SIGNOFF PASS | PASS in `make signoff`, 30 checks (lock, lvs and levels included); `make release` not run on release 1.3 | met |
| chip setup, func, slow corner, extracted | slack at least 0 | +0.202 ns (sign-off and flat timing) | met |
| chip hold, func, all corners | slack at least 0 | +0.036 ns (fast), +0.077 ns (typical), +0.131 ns (slow) | met |
| chip hold, shift, all corners | slack at least 0 | +0.030 ns (fast), +0.077 ns (typical), +0.045 ns (slow), recovery and removal met | met |
| per-bank slack, slow corner, extracted (`scripts/bank_slack.sh`) | request and return at least 0 | request +4.36 to +6.09 ns, return +0.202 (bank 3) to +1.12 ns; table below | met |
| board timing sheet, every signal pin, both modes, three corners ([doc/board_timing.rst](doc/board_timing.rst), `scripts/board_timing.sh`) | margin at least 0 | met at every pin: sample bus +4.197 ns setup, +1.125 ns hold; output bus +5.19 ns, +6.35 ns; spi_miso +26.5 ns; closest in scan shift the sample bus +0.045 ns and spi_mosi +0.988 ns of hold | met |
| clock tree (`scripts/clock_tree_check.sh`, specification's tree targets, no derates) | clk_core insertion 3.0 ns (slow), 0.3 ns skew between communicating registers, SRAM lead 0 to 0.5 ns | insertion 3.534 ns (3.534 ns in shift) missed; skew 0.812 ns (0.760 ns in shift; 0.646 and 0.518 ns at the typical and fast corners) missed, both set by the FFT's result_valid behind two ECO leaf buffers; smp_clk 1.802 ns and 0.276 ns against 2.5 and 0.3 ns met; SRAM leads -0.338 to 0.394 ns at the slow corner, 2 of 11 outside the window (5 at the typical and fast corners) missed. Release 1.2 had insertion 2.783 ns and skew 0.330 ns ([runs/receiver_mends.rst](runs/receiver_mends.rst), [runs/clock_trunk.rst](runs/clock_trunk.rst)); release 1.1 met every target with the trunk in the ECO | missed, in signoff/pending |
| ECO on the routed chip routes only the nets that it changed (`scripts/eco_wires_check.sh`) | every other net's wiring unchanged, every changed net routed | 59,491 of 59,491 other nets unchanged as written in the DEF, 103,627 patches included; 350 of 350 changed nets routed, 70 of 70 removed nets gone | met |
| port register skew, shift | 1.2 ns | 1.197 ns (slow), the SPI unit's falling-edge `miso_shift_reg[7]` | met |
| clock pin slew, typical | 150 ps | 127.8 ps worst (0 of 6,619 pins over) | met |
| slew, capacitance, fanout | Liberty limits | met (the output pads' bond-pad pins are held to the board's 10 pF instead, as listed) | met |
| chip static IR drop, power | 2.0% top | 0.39% on VDD, 0.30% on VSS; 29.26 mW on the workload at the typical corner (sign-off's power_mw, the partition's 0.73 mW included) | met |
| chip DRC, LVS, antennas | clean | the kit's DRC deck (863 rules and density), routing (the router's rules, no open or short) and antennas pass; LVS 26 of 26 (280,659 instances, 61,481 nets) and levels pass | met |
| chip gate-level simulation | all runs, four starts | all 24 items pass, the three-symbol window included, the spare cells in, at commit a658751 in the sign-off run and again with the mends' bench tests at commit b6c3c2f (`--only gatesim`, 1,311 s) | met |
| chip equivalence, RTL match, crossings, structure | pass | pass, with the cloned clock gates and the spare cells | met |
| spare cells for a fix in metal alone (specification, section Spare cells) | about 1 to 2% of the standard cells, every row position within about 150 um of a cluster, none in the keep-out or a halo | 1,020 in 102 clusters, 1.68% of 60,805 standard cells (`scripts/spare_cells.tcl` on release 1.3's final database); spare inputs tied, outputs open, spare flops out of the chains ([runs/spare_cells.rst](runs/spare_cells.rst), whose map and 150 um figure are release 1.2's) | met |
| a fix in metal alone on the spares (`make metal-fix-drill`) | only metal and vias change | on release 1.2's layout: 7 nets routed with no marker, every cell and every other net's wiring unchanged, setup and hold unchanged; not run on release 1.3's, and no sign-off run on a drilled layout ([runs/metal_fix_drill.rst](runs/metal_fix_drill.rst)) | met on release 1.2 (drill) |

Per-bank setup slack of the crossbar, slow corner, extracted layout of release 1.3's sign-off run (commit a658751), from
`scripts/bank_slack.sh` (request: the worst path into the SRAM's address, data, mask and
enable pins; return: the worst path through its read data to the register that takes it):

| bank | request (ns) | return (ns) |
|---|---|---|
| 0 | 5.618 | 0.940 |
| 1 | 6.089 | 1.119 |
| 2 | 5.936 | 0.832 |
| 3 | 4.362 | 0.202 |
| 4 | 5.797 | 0.974 |
| 5 | 5.012 | 0.666 |
| 6 | 5.688 | 1.083 |
| 7 | 6.012 | 1.065 |

Open items and known weaknesses of release 1.3:

- The clock tree's own targets (signoff/pending): clk_core insertion 3.534 ns and skew
  0.812 ns, both from the FFT's result_valid behind two ECO leaf buffers, and the SRAM lead
  window (bank 3 at -0.338 ns). The next measure is to give a far register to the nearest
  clock gate clone when the clones are made.
- The mends' bench tests ran on the netlists in a gate-level run of their own, not in the
  sign-off run, and the FRAME_COUNT wrap runs at RTL alone (`make ci`).
- `make release` and the metal fix drill have not been run on release 1.3.
- Detailed routing started at -0.457 ns of setup slack at global route, against the 0.2 ns
  within which it should start. The shift mode's hold session on the global routes cost the
  Viterbi control's clock gate enables about 0.5 ns, which the ECO recovered (+0.202 ns at
  sign-off).
- The ECO moves 135 clock cells in and 135 out; it finishes the tree's balance rather than
  only the last paths.
- No real fix has been made on the spares. viterbi_acs has no spares, the spare flops are
  not scan-tested, and the dense spare window follows the macros (spare cell record).
- The specification's channel tracker section leaves out that the re-encoding starts from
  state 0 at a field's first symbol: the traceback re-encodes from the traced path's own
  state there, which is 0 only when the decode is right.

ACS_UNITS is 32, the nearest to the 32,000-cell estimate after trial synthesis. Both levels
together come to about 56,000 cells, 1.8 times the estimate, mostly in the FFT, the
equalizer and the tracker.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file; `baitfish_rx` is the chip with pads, `baitfish_core` the logic |
| tb/ | top-level testbench (`baitfish_tb`) and the four-state check's bench |
| model/ | bit-exact Python reference model, transmitter, channel, case generator, tracking study |
| tests/cases/ | test inputs written by the model's generator |
| flow/ | constraints by mode, ORFS configuration, floorplan, pad ring, grid, scan and check scripts |
| signoff/ | sign-off configuration per level and the locked limits |
| scripts/ | own checks that sign-off does not make |
| doc/ | specification, interface, integration notes, review table, model results |
| runs/ | run table, run records and layout pictures |

## Tools and use

The project needs the installed `signoff` command (the sign-off), ORFS in `$FLOW_HOME` with
OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in
`$PDK_ROOT`. Python 3 with NumPy runs the model, and pytest its self-checks (installed by
`.ci/run`).

| command | what it does |
|---|---|
| `make ci` | the landing checks, as `.ci/run` runs them (test command) |
| `make place-baitfish_rx` | synthesis and placement of the partition, its views, then the chip |
| `make gds-baitfish_rx` | both levels to the chip's finished GDS with seal ring and fill |
| `make eco-baitfish_rx` | the ECO on the routed chip: far clock leaves buffered, timing repaired on the extracted layout, only the changed nets routed (on by default; `BAITFISH_RX_ECO=0` skips it; see the chip ECO record) |
| `make route-picture` | the routed chip's picture in runs/ |
| `make signoff` | every level to GDS, the sign-off command on each with `--record` (the partition first, then the chip; it rewrites runs/signoff.csv), and the own checks (hours) |
| `make release` | `signoff run --release` on each level, the partition first, against the figures that `make signoff` recorded and that are committed (about 30 minutes) |
| `make signoff-checks` | the own checks alone, on the files of the last sign-off run (ten minutes) |
| `make handoff` | the hand-off views of both levels in build/handoff with their SHA-256 manifest, after a sign-off run (two minutes) |
| `make handoff-check` | the read-back check of the hand-off: the partition's Liberty against its flat netlist and SPEF, each LEF against its GDS (one minute) |
| `make early` | `signoff run --early` on both placed levels |
| `make metal-fix-drill` | the steps of a fix in metal alone on the finished chip, with no change of function, checked for unchanged cells and wires and timed before and after (minutes; not part of `make signoff`) |
| `signoff run signoff/baitfish_rx.toml --only lock,design,bench` | the bench under sign-off |
| `python3 model/baitfish_model.py check` | the model on every committed case |
| `scripts/four_state_check.sh` | four-state reset check of the synthesized chip |
| `scripts/board_timing.sh` | every pin's board margins at three corners, and the tables of doc/board_timing.rst |
| `flow/stage_timing.sh DB OUT [global_route]` | both modes at both corners on a stage's database, one corner's Liberty a session |
| `scripts/clock_eco_changes.py OUT LABEL=DB ...` | the clock network's cells that each ECO step added, removed and resized |
| `scripts/spare_cells.tcl`, `scripts/spare_map.py` | the spare clusters' figures and map from a database |

The hand-off views, their sources and how each is checked are listed in
[doc/handoff.rst](doc/handoff.rst).

`build/` holds every generated file and is never committed.
