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

**The chip is not signed off.** The hardened partition `viterbi_acs` is routed to GDS and
gives SIGNOFF PASS. The chip is routed to a finished GDS with the kit's seal ring and fill,
and its full sign-off run gives SIGNOFF OPEN: every miss stands in
[signoff/pending](signoff/pending) with its figure, and the run is recorded in
[runs/chip_closure.rst](runs/chip_closure.rst). The clock-gate branches are now balanced to
within about 0.9 ns (they were 1.4 to 4.0 ns apart), which took the setup miss from 2.29 to
1.64 ns and the shift hold miss from 1.34 to 0.16 ns, and the gate-level runs now all pass.
The remaining setup miss comes from viterbi_control's branch, about 1 ns later than the rest.

## RTL freeze

The RTL is frozen at commit 43a1354. A later change to rtl/ needs a reason from a report, a
review finding or a failing test, and its commit names it.

## Targets and measured results

Figures at 8.333 ns and the slow corner (1.08 V, 125 C) with 5% derates and 250 ps of setup
uncertainty. The chip's figures come from the full sign-off run
(`signoff run signoff/baitfish_rx.toml -j 8 --record`) on the layout that the flow of commit
ea6ba04 built, which is the flow of this commit with BAITFISH_RX_ECO at its default of 0. The
own checks ran on the same files. Bench and mutant figures are from that run too. Placement
figures are from the runs in [runs/runs.rst](runs/runs.rst) on commit 47efb57, the
partition's from its sign-off run. `make ci` in a clean clone of commit d18fe94 passed 10 of 10
steps in 22 minutes.

| target | limit | measured | state |
|---|---|---|---|
| longest stage per channel-symbol (bench_slot_cycles) | at most 1,800 cycles | 1,288 (workload run) | met |
| sequencer overruns (bench_overruns) | 0 | 0 | met |
| three symbol periods, all eight channels mid-frame (bench_window_symbols, bench_window_slot_cycles) | 43,200 cycles, every channel-symbol's stages at most 1,800 cycles, no overrun | 24 of 24 channel-symbols checked in 43,200 cycles, STAGE_MAX 1,287 at RTL and at most 1,288 on both netlists, OVERRUN_COUNT 0 (workload run, commit 4ed085e, [runs/symbol_window.rst](runs/symbol_window.rst)) | met |
| read latency, every bank (bench_read_latency) | at most 6 cycles, equal for all banks | 4 on all eight banks | met |
| mutants caught, baitfish_rx | 26 of 30, 14 of 20 in control | 27 of 30, 15 of 20 | met |
| mutants caught, viterbi_acs | 26 of 30, 14 of 20 in control | 29 of 30, 15 of 20 | met |
| coverage, both levels, in CI | 90% of lines and branches | chip 99.08% lines, 98.32% branches; partition 100% | met |
| synthesized cells, baitfish_rx | at most 1.5 x 49,000 | 98,072 with Yosys buffers, about 46,000 without | met (size check) |
| synthesized cells, viterbi_acs | at most 1.5 x 15,000 | 9,430 at ACS_UNITS 32 | met (size check) |
| core utilization at floorplan | 53% | 52.7% (core 1,905 um, die 2,633 um) | met |
| northeast 300 x 300 um keep-out | free of cells, macros, Metal1 to Metal5 | free in the routed database and the finished GDS (`scripts/chip_targets.sh`) | met |
| scan chains | four, balanced, every chain shifts | four of 1,879 to 1,880 flops, each shifting through the final netlist; chains 1 and 2 lead with falling-edge flops and shift in 1,878 cycles, as the stitch report gives (`scripts/scan_shift_check.sh`) | met |
| no control output unknown after reset | four-state check | passes on both final netlists | met |
| viterbi_acs full sign-off on its routed GDS | SIGNOFF PASS | PASS, 28 checks (setup +0.837 ns, hold +0.138 ns, 0.734 mW), commit fa526cb; the chip run reads its views and layout unchanged | met |
| chip setup, func, slow corner, extracted | slack at least 0 | -1.64 ns, 93 of 14,287 endpoints (viterbi_control's reader to the banks and the FFT) | open |
| chip hold, func, fast corner | slack at least 0 | +0.050 ns (flat timing, both netlists) | met |
| chip hold, shift, all corners | slack at least 0 | -0.157 ns (fast), 23 scan links; -0.047 ns (slow), 6 | open |
| chip shift outputs | scan_out in 5% to 40% of 40 ns, others within the period | met at all corners | met |
| board timing sheet, every signal pin, both modes, three corners ([doc/board_timing.rst](doc/board_timing.rst), `scripts/board_timing.sh`, commit 068b7ed) | margin at least 0 | every pin's own check met, worst +0.126 ns (rst_n, shift hold, slow); sample bus +3.87 ns setup, +1.64 ns hold; output bus +5.17 ns, +6.32 ns; clk_core's register paths miss as above | open |
| port register skew, shift | 1.2 ns | 1.85 ns at one register, the divider's output register on the root net | open |
| clock tree, provisional targets (`scripts/clock_tree_check.sh`, same layout, no derates) | clk_core insertion 2.5 ns at the slow corner, 0.3 ns skew between communicating registers, SRAM lead 0 to 0.5 ns | insertion 3.91 ns, skew 1.87 ns (viterbi_acs to viterbi_control), 1.68 ns in shift, smp_clk skew 0.65 ns, SRAM lead 0.63 to 1.28 ns | open |
| clock pin slew, typical | 150 ps | 167 ps at 8 smp_clk register pins | open |
| slew and capacitance | Liberty limits | 52 pins over in slew, 45 in capacitance (slow) | open |
| signal layers | Metal1 to Metal5 | no signal wire above Metal5; sign-off counts the 52 bond-pad ports on TopMetal2 (tool row) | open |
| chip static IR drop, power | 2.0% top | 0.32% on VDD, 0.31% on VSS; 28.0 mW | met |
| chip DRC, LVS, antennas | clean | pass (DRC 3 of 3 items, LVS 26 of 26, antennas); the 142 minimum-area markers inside viterbi_acs are in sign-off's view of the black box only, and the kit's decks find none there in the finished GDS (run record, fill over viterbi_acs) | met |
| chip gate-level simulation | all runs, four starts | all 24 items pass, scan_idle included | met |
| chip equivalence, crossings, structure, levels | pass | pass | met |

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
| signoff/ | sign-off configuration per level, the locked limits and the pending list |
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
| `make eco-baitfish_rx BAITFISH_RX_ECO=1` | the ECO on the routed chip (opt-in, see the chip closure record) |
| `make route-picture` | the routed chip's picture in runs/ |
| `make signoff` | every level to GDS, the sign-off command on each, and the own checks (hours) |
| `make handoff` | the hand-off views of both levels in build/handoff with their SHA-256 manifest, after a sign-off run (two minutes) |
| `make handoff-check` | the read-back check of the hand-off: the partition's Liberty against its flat netlist and SPEF, each LEF against its GDS (one minute) |
| `make early` | `signoff run --early` on both placed levels |
| `signoff run signoff/baitfish_rx.toml --only lock,design,bench` | the bench under sign-off |
| `python3 model/baitfish_model.py check` | the model on every committed case |
| `scripts/four_state_check.sh` | four-state reset check of the synthesized chip |
| `scripts/board_timing.sh` | every pin's board margins at three corners, and the tables of doc/board_timing.rst |

The hand-off views, their sources and how each is checked are listed in
[doc/handoff.rst](doc/handoff.rst).

`build/` holds every generated file and is never committed.
