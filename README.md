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

**State: release 1.5 is signed off at both levels; `make release` has not been run on it.** Its layout (commit b0b17cf) is release 1.4's routed
chip with the ECO run again with new clock tree steps (clock gates moved to their tree,
clock buffers in series taken out, stray registers re-hooked, SRAM clocks re-tapped on the
extracted layout) and a stage after it that resizes each cell over 90% of its capacitance
limit at sign-off's slow extraction and then repairs hold at the fast corner in both modes.
It carries the memory-test mend of commit 083b4d3 (a soft reset that met a memory-test read
waiting for crossbar port 7 hung the receiver). The clock tree misses the specification's
tree targets, by less than release 1.4 in insertion, skew and the slow corner's SRAM leads,
and by more in smp_clk's skew and the fast corner's SRAM leads; release 1.2's figures are
not reached (signoff/pending). The release run was not started: the chip's sign-off run
takes about an hour and a half, and the release run, which compares against the committed
figures of a sign-off run, could not follow it in this working session.

- `make signoff` in a clean checkout of commit 3849e7e with an empty HOME, on a copy of
  release 1.4's build whose stages up to routing matched their stamps, ran the ECO, the
  resize stage, the final stage and the GDS in 6,683 s, and the partition's sign-off:
  `signoff run signoff/viterbi_acs.toml -j 8 --record`, SIGNOFF PASS (27 checks, the lock
  included, 527 s; setup +0.837 ns, hold +0.138 ns, 0.734 mW). The partition is the same
  at every later commit.
- Its chip sign-off was stopped, since the chip sign-off of the layout of commit dfc497a
  (release 1.4's ECO result with the resize alone) had failed on nothing but the two
  capacitance rows of signoff/pending, under which nothing failed any more; commit 93912de
  takes them out. The chip sign-off at 93912de was stopped in turn when its own checks
  (flat timing, board timing) and its hold report showed one hold miss in scan shift at the
  fast corner, -0.026 ns on a scan link into the tracker, which commit b0b17cf mends with a
  last hold repair in the resize stage.
- In a clean checkout of commit b0b17cf on the same build, `make gds-baitfish_rx` ran the
  resize stage again, the final stage and the GDS (973 s), and
  `signoff run signoff/baitfish_rx.toml -j 14 --record` gave SIGNOFF PASS (30 checks
  passed, the lock, electrical, slack, lvs, drc, gatesim, equivalence, crossings, mutants,
  power and IR among them; 5,808 s): setup +0.086 ns, hold +0.031 ns, 29.50 mW
  (runs/signoff.csv).
- The own checks (`make signoff-checks` on that run's files): every step passes but the
  clock tree check, each bad input failing as it must (21 of 22 steps; tree figures below
  and in signoff/pending).
- `make ci` (`.ci/run`) in a clean clone of commit b0b17cf with an empty HOME passed 12 of
  12 steps (1,592 s of steps).

The clock tree is built in three places:

- Before the tree, the clk_core trunk of sg13g2_buf_16 repeaters runs from the pad to the
  middle of its loads, with taps of its own for the partition's clock pin and smp_clk's test
  clock multiplexer. The large clock gates are cloned for compact groups of their registers:
  median cuts make the groups, and each register then goes to the nearest group centre with
  room, so no clone sits between two distant clusters.
- After the tree, far gate loads get a drive buffer, crowded nets are split into groups of
  seven, the branches are balanced by chains at each gate on the placement estimate, and
  each SRAM is hung on the net of its registers' tree that leaves the widest margin to the
  0 to 0.5 ns lead window, through a buffer of its own where that net is full.
- In the ECO on the routed chip, on the extracted layout: far leaves get buffers halfway
  along their routes; a clock gate that stands away from its tree goes, with its chain and
  drive buffer, to the point that shortens its route from the tree and on to its loads;
  clock buffers in series that drive one clock cell alone nearby are taken out; a register
  clocked far from its gate's (or the free tree's) median moves to a leaf near it, or gets
  a leaf buffer or balance stages of its own; the branches are balanced again; each SRAM
  whose lead is outside its window is tapped again on its own gate's tree; and hold is
  repaired in both modes.

### Releases

| release | layout | sign-off | `make release` | tree targets | record |
|---|---|---|---|---|---|
| 1.5 | commit b0b17cf | partition PASS at 3849e7e; chip PASS at b0b17cf | not run | missed: insertion 3.367 ns, skew 0.603 ns, smp_clk skew 0.373 ns, SRAM leads inside at the slow corner, 2 and 4 of 11 outside at the typical and fast corners (-0.089 ns) | [clock_tree_mends](runs/clock_tree_mends.rst) |
| 1.4 | commit 23e2a73 | partition PASS; chip FAIL (electrical, one pin at 313.5 fF) | not run | missed: insertion 3.474 ns, skew 0.750 ns, smp_clk skew 0.347 ns, 3 of 11 SRAM leads (0.605 ns) | [clock_tree_regroup](runs/clock_tree_regroup.rst) |
| 1.3 | commit 5ae5609 | PASS at commit a658751 | not run | missed: insertion 3.534 ns, skew 0.812 ns, 2 of 11 SRAM leads (bank 3 at -0.338 ns) | [receiver_mends](runs/receiver_mends.rst) |
| 1.2 | commit 1c75b7e | PASS | PASS at commit 043736b | missed: skew 0.330 ns, 1 of 11 SRAM leads at -0.032 ns | [clock_trunk](runs/clock_trunk.rst) |
| 1.1 | commit e8c4fec | PASS | PASS at commit d5af62c | met (trunk in the ECO) | [clock_tree_eco](runs/clock_tree_eco.rst) |
| 1.0 | commit 8564dec | PASS | not run | missed | [chip_signoff](runs/chip_signoff.rst) |

Each release rebuilds from its commit. Releases 1.5 and 1.4 share the RTL and every stage up
to routing. Release 1.3's RTL has the memory-test hang that
release 1.4 mends, the releases before it lack release 1.3's four receiver mends, and
releases 1.1 and 1.0 have no spare cells.

### Scripts outside the build

`make metal-fix-drill` (`flow/baitfish_rx/metal_fix_drill.sh`, `metal_fix_drill.tcl` and
`metal_fix_timing.tcl`) takes the steps of a fix in metal alone on the finished chip, with no
change of function. It is outside the build and CI. It ran at commit 043736b on release
1.2's layout and has not been run on the layouts of releases 1.3 to 1.5. Every ECO script
runs in the build: `flow/baitfish_rx/eco.sh` and, after it, `eco_electrical.sh`, whose
repair_design version of commit 4293590 (which failed sign-off) it replaces.

## RTL freeze

The RTL is frozen at commit 43a1354. A later change to rtl/ needs a reason from a report, a
review finding or a failing test, and its commit names it.

## Targets and measured results

Figures at 8.333 ns and the slow corner (1.08 V, 125 C) with 5% derates and 250 ps of setup
uncertainty. A row that names release 1.5 gives its figure: the partition's sign-off in
`make signoff` in a clean checkout of commit 3849e7e, the chip's sign-off
(`signoff run signoff/baitfish_rx.toml -j 14 --record`) and `make signoff-checks` in a clean
checkout of commit b0b17cf, on the build described under State. The RTL is release 1.4's,
whose `make ci` (`.ci/run`) in clean clones with an empty HOME passed 12 of 12 steps at
commits 083b4d3 and 23e2a73 (1,853 s and 1,804 s of steps), and again at b0b17cf (1,592 s). Every other chip figure is
release 1.3's: the sign-off runs of `make signoff` in a clean checkout at commit a658751, on
the layout built there from synthesis at commit 5ae5609
([runs/receiver_mends.rst](runs/receiver_mends.rst)), with its own checks. Placement figures
are from the runs in [runs/runs.rst](runs/runs.rst) on commit 47efb57. Release 1.2's figures
are in the history of this file at commit 3808b52, release 1.1's at d5af62c.

| target | limit | measured | state |
|---|---|---|---|
| longest stage per channel-symbol (bench_slot_cycles) | at most 1,800 cycles | 1,287 (workload run) | met |
| sequencer overruns (bench_overruns) | 0 | 0 | met |
| three symbol periods, all eight channels mid-frame (bench_window_symbols, bench_window_slot_cycles) | 43,200 cycles, every channel-symbol's stages at most 1,800 cycles, no overrun | 24 of 24 channel-symbols checked in 43,200 cycles, STAGE_MAX 1,287, OVERRUN_COUNT 0, at RTL and on both netlists ([runs/symbol_window.rst](runs/symbol_window.rst)) | met |
| read latency, every bank (bench_read_latency) | at most 6 cycles, equal for all banks | 4 on all eight banks | met |
| mutants caught, baitfish_rx | 26 of 30, 14 of 20 in control | releases 1.4 and 1.5 (the same RTL): 26 of 30, 15 of 20 (`make ci` at 23e2a73); release 1.3: 27 of 30, 15 of 20 | met |
| mutants caught, viterbi_acs | 26 of 30, 14 of 20 in control | 29 of 30, 15 of 20 | met |
| coverage, both levels, in CI | 90% of lines and branches | releases 1.4 and 1.5 (the same RTL): chip 98.97% lines, 98.06% branches (`make ci` at 23e2a73); partition 100% | met |
| synthesized cells, baitfish_rx | at most 1.5 x 49,000 | 98,440 with Yosys buffers, 46,373 without | met (size check) |
| synthesized cells, viterbi_acs | at most 1.5 x 15,000 | 9,430 at ACS_UNITS 32 | met (size check) |
| die outline (die_area_um2) | at most 6,932,700 um2 | 2,633 x 2,633 um | met |
| core utilization at floorplan | 53% | 52.7% (core 1,905 um, die 2,633 um) | met |
| northeast 300 x 300 um keep-out | free of cells, macros, Metal1 to Metal5 | free in the routed database and the finished GDS (`scripts/chip_targets.sh`) | met |
| signal layers | Metal1 to Metal5 | no signal wire above Metal5, every port shape above it on a bond pad (`scripts/chip_targets.sh`, which stands in for the chip) | met |
| scan chains | four, balanced, every chain shifts | release 1.5: 1,880, 1,880, 1,880 and 1,881 flops as `scripts/scan_shift_check.sh` counts them, the spare flops left out, each shifting through the final netlist (3,916 cycles shifted) | met |
| no control output unknown after reset | four-state check | release 1.5: passes on both final netlists | met |
| viterbi_acs full sign-off on its routed GDS | SIGNOFF PASS | release 1.5: PASS in `make signoff` at 3849e7e, 27 checks, the lock included (setup +0.837 ns, hold +0.138 ns, 0.734 mW); `make release` not run on release 1.5 | met |
| baitfish_rx full sign-off on its finished GDS | SIGNOFF PASS | release 1.5: PASS, 30 checks, the lock included (`make release` not run); release 1.4: FAIL on one pin's capacitance | met |
| chip setup, func, slow corner, extracted | slack at least 0 | release 1.5: +0.086 ns (sign-off); release 1.4: +0.131 ns | met |
| chip hold, func, all corners | slack at least 0 | release 1.5: +0.031 ns (fast), +0.062 ns (typical), +0.104 ns (slow) (sign-off) | met |
| chip hold, shift, all corners | slack at least 0 | release 1.5: +0.031 ns (fast), +0.062 ns (typical), +0.123 ns (slow) (sign-off), recovery and removal met | met |
| per-bank slack, slow corner, extracted (`scripts/bank_slack.sh`) | request and return at least 0 | release 1.5: request +5.08 to +5.98 ns, return +0.334 (bank 3) to +1.14 ns; table below | met |
| board timing sheet, every signal pin, both modes, three corners ([doc/board_timing.rst](doc/board_timing.rst), `scripts/board_timing.sh`) | margin at least 0 | release 1.5: met at every pin: sample bus +3.817 ns setup, +1.591 ns hold; output bus +4.918 ns, +6.347 ns; spi_miso +25.9 ns; closest in scan shift the sample bus +0.189 ns and spi_mosi +0.474 ns of hold | met |
| clock tree (`scripts/clock_tree_check.sh`, specification's tree targets, no derates) | clk_core insertion 3.0 ns (slow), 0.3 ns skew between communicating registers, SRAM lead 0 to 0.5 ns, smp_clk skew 0.3 ns | release 1.5: insertion 3.367 ns (3.367 ns in shift), skew 0.603 ns (0.621 ns in shift; 0.545 and 0.466 ns at the typical and fast corners), smp_clk 1.653 ns and 0.373 ns against 2.5 and 0.3 ns, SRAM leads 0.049 to 0.369 ns at the slow corner with none outside, 2 of 11 outside at the typical corner and 4 at the fast one (-0.089 ns at worst), all missed but smp_clk's insertion and the slow corner's leads. Release 1.4: 3.474 ns, 0.750 ns, smp_clk 0.347 ns, 3 of 11 at the slow corner (0.605 ns); release 1.2: 2.783 ns, 0.330 ns, 1 of 11 at -0.032 ns ([runs/clock_tree_mends.rst](runs/clock_tree_mends.rst)) | missed, in signoff/pending |
| ECO on the routed chip routes only the nets that it changed (`scripts/eco_wires_check.sh`) | every other net's wiring unchanged, every changed net routed | release 1.5 (the ECO and the resize stage): 58,423 of 58,423 other nets unchanged as written in the DEF, 103,548 patches included; 492 of 492 changed nets routed, 59 of 59 removed nets gone | met |
| port register skew, shift | 1.2 ns | release 1.5: 1.152 ns (sign-off's port_skew_ns) | met |
| clock pin slew, typical | 150 ps | release 1.5: 128.6 ps worst (sign-off's clock_slew_ps) | met |
| slew, capacitance, fanout | Liberty limits | release 1.5: met (electrical, 19 of 19 items; the output pads' bond-pad pins are held to the board's 10 pF instead, as listed); release 1.4 had one pin at 313.5 fF against 300 fF | met |
| chip static IR drop, power | 2.0% top | release 1.5: 0.36% on VDD, 0.30% on VSS; 29.50 mW on the workload at the typical corner (sign-off's power_mw, the partition's 0.73 mW included) | met |
| chip DRC, LVS, antennas | clean | release 1.5: the kit's DRC deck and density, routing (the router's rules, no open or short) and antennas pass; LVS 26 of 26 and levels pass | met |
| chip gate-level simulation | all runs, four starts | release 1.5: all 24 items pass in the sign-off run, the three-symbol window and the memory-test test included, the spare cells in | met |
| chip equivalence, RTL match, crossings, structure | pass | release 1.5: pass, with the cloned clock gates, the moved and re-tapped clock cells and the spare cells | met |
| spare cells for a fix in metal alone (specification, section Spare cells) | about 1 to 2% of the standard cells, every row position within about 150 um of a cluster, none in the keep-out or a halo | 1,020 in 102 clusters, 1.68% of 60,805 standard cells (`scripts/spare_cells.tcl` on release 1.3's final database); spare inputs tied, outputs open, spare flops out of the chains ([runs/spare_cells.rst](runs/spare_cells.rst), whose map and 150 um figure are release 1.2's) | met |
| a fix in metal alone on the spares (`make metal-fix-drill`) | only metal and vias change | on release 1.2's layout: 7 nets routed with no marker, every cell and every other net's wiring unchanged, setup and hold unchanged; not run on the layouts of releases 1.3 to 1.5, and no sign-off run on a drilled layout ([runs/metal_fix_drill.rst](runs/metal_fix_drill.rst)) | met on release 1.2 (drill) |

Per-bank setup slack of the crossbar, slow corner, extracted layout of release 1.5's sign-off run (commit b0b17cf), from
`scripts/bank_slack.sh` (request: the worst path into the SRAM's address, data, mask and
enable pins; return: the worst path through its read data to the register that takes it):

| bank | request (ns) | return (ns) |
|---|---|---|
| 0 | 5.153 | 0.777 |
| 1 | 5.668 | 1.064 |
| 2 | 5.077 | 0.974 |
| 3 | 5.824 | 0.334 |
| 4 | 5.319 | 0.852 |
| 5 | 5.976 | 1.008 |
| 6 | 5.538 | 0.971 |
| 7 | 5.920 | 1.139 |

Open items and known weaknesses of release 1.5:

- `make release` has not been run on release 1.5.
- The clock tree's own targets (signoff/pending, the clock tree mends record). The ECO's
  tree steps brought the sample writer, bank 0's registers and the early registers into
  line and every SRAM lead inside its window at the slow corner, but the tracker's gate
  branch is now the latest: its gate is fed from a trunk leaf across the bank 0 SRAM, and
  the branch balance judged a removed stage on a net with no wire yet, so the branch swung
  and ended late. The next measures are a trunk leaf on the gate's own side, the balance's
  removed stages judged with their net estimated, and SRAM taps chosen over every corner
  (bank 0's tap, chosen at the slow corner, leads some read registers by -0.089 ns at the
  fast corner).
- The ECO's stray register step gave balance stages to the clock divider's two registers,
  which start clk_div4; the balance leaves such registers alone, and this step should too.
  clk_div4's registers moved by about 0.2 ns, within every board and timing margin.
- smp_clk's skew, met in release 1.3 (0.276 ns), is 0.373 ns.
- The ECO takes 99 minutes and the resize stage with the last hold repair 8.5; the tree
  steps' routing rounds are most of the growth over release 1.4's 74 minutes.
- Detailed routing started at -1.036 ns of setup slack at global route (18 endpoints, the
  Viterbi control's cloned clock gate enables behind a fanout tree of sg13g2_buf_1 from the
  datapath reset), against the 0.2 ns within which it should start. The ECO's repair
  sessions on the extracted layout took the chip to positive slack at sign-off.
- The flow's own constraints time scan links between functional clocks
  (u_core.u_output_port.out_chan[0] in clk_div4 to u_core.u_spi.miso_shift_reg[4] in
  spi_sclk, -3.47 ns), which only shift in scan mode. Sign-off's modes do not time them, but
  the flow's repair reports them as its worst path.
- The bench's check frame after a soft reset that meets a memory-test read is an 11-octet
  MCS3 frame (one PSDU symbol), since the committed cases have none of 1 to 6 octets.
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
| `make eco-baitfish_rx` | the ECO on the routed chip: the clock tree's leaves, gates, stray registers, branch balance and SRAM taps mended and timing repaired on the extracted layout, only the changed nets routed (on by default; `BAITFISH_RX_ECO=0` skips it and the next stage; see the chip ECO record) |
| `make electrical-baitfish_rx` | after the ECO: each cell whose load at the slow extraction is over 90% of its Liberty capacitance limit resized, its nets routed |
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
