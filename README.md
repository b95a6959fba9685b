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

**State: release 1.0. Both levels are signed off (SIGNOFF PASS); the clock tree's own
targets stay open.** `make signoff` ran in a clean clone of commit 7db0b91 with an empty
`build/`: it rebuilt both levels from synthesis to the finished GDS (the chip's layout steps,
ECO included, in 81 minutes), and the layouts came out the same as those of the earlier
sign-off runs (the same DEF, netlist and figures). Release 1.0 is the commit that records that
run; it adds to 7db0b91 only records, documents and the clock balance trial's scripts,
which no make target runs. Since release 1.0 (commit 8564dec), main has changed how
`scripts/board_timing.sh` labels its sheet, and the trial's scripts and records; no stage
of the flow. A fifth attempt at the clock tree's targets was in the flow from commit
62dbd18 to 4b1e884 and met every tree target in its `make signoff` run, but that run's
chip sign-off failed on four other items, so the flow is that of release 1.0 again (every
stage stamp of the release build matches), and the attempt is recorded below.

- `signoff run signoff/viterbi_acs.toml -j 8 --record`: SIGNOFF PASS (26 checks, 267 s).
- `signoff run signoff/baitfish_rx.toml -j 8 --record`: SIGNOFF PASS (29 groups: lvs 26 of
  26, levels, the kit's DRC deck, routing, antenna, slack, clocks, electrical, power, IR,
  gate-level simulation, equivalence and mutants among them; 4,289 s).
- The own checks: 19 of 20 steps pass, each with its bad input failing as it must, the ECO
  wire check included; `scripts/clock_tree_check.sh` fails, so `make signoff` as a whole
  ends with 23 steps passed and 1 failed.
- `make release` in a clean clone of commit e0e1c89, which commits that run's record, on the
  same build: `signoff run --release` gives SIGNOFF PASS at viterbi_acs (27 checks, the record
  check 20 of 20) and at baitfish_rx (30 groups, the record check 21 of 21; 1,543 s).
- Setup +0.052 ns, hold +0.026 ns (fast), the clock pins' slew at most 105.6 ps at the
  typical corner against 150 ps, IR drop 0.39% and 0.31%, 28.77 mW on the workload.

Open: the clock tree misses the specification's own tree targets (insertion 3.18 ns against
3.0, skew between communicating registers 0.457 ns against 0.3, smp_clk skew 0.522 ns, SRAM
leads -0.050 to 0.517 ns against 0 to 0.5), listed in [signoff/pending](signoff/pending) as
the project's own item. Four attempts have not closed it on the signed layout: cloned gates
with the builder's balance, location rules for far pins, the ECO's leaf buffers, and a trial
that balances the branches again on the routed layout
([runs/clock_balance_trial.rst](runs/clock_balance_trial.rst), not in the flow), which
brought the check from 14 misses to 7 with timing kept, and to 4 with smp_clk met once the
sample FIFO's early registers were chained too. The fifth
([runs/clock_tree_eco.rst](runs/clock_tree_eco.rst)) put that balance into the ECO with a
clk_core trunk of repeaters, a setup margin step for the late branches, leaf buffers halfway
along their routes and a scan shift balance of the test clock multiplexers. In `make
signoff` of commit 4b1e884 (the release build's stages up to routing, the ECO and later
stages rebuilt) `scripts/clock_tree_check.sh` passed every target (insertion 2.962 ns, skew
0.257 ns, 0.249 ns in scan shift, smp_clk 0.279 ns, SRAM leads 0.014 to 0.391 ns), setup
rose to +0.206 ns, but the chip's sign-off failed on one net over the antenna ratio (225.7
against 200), scan shift hold at the slow corner on the sample bus (-0.044 ns), clock slew
at 19 pins behind the sample clock's chains (190.5 ps against 150) and the shift mode's port
register skew (1.247 ns against 1.2). Each has its cause and fix in the record; that layout
is not signed off, and the flow went back to release 1.0's.

The large clock gates are cloned for each compact group of their registers, so every branch
of the tree is short, the flow's estimates use wire RC fitted to the chip's own extraction,
the shift mode's hold is repaired again on the global routes, and the ECO closes what the
extracted layout still misses. Setup went from -1.64 ns on 93 endpoints to +0.052 ns, shift
hold from -0.157 to +0.026 ns, the clock skew between communicating registers from 1.87 to
0.46 ns, and the clock pins' slew from 327 to 105.6 ps.

## RTL freeze

The RTL is frozen at commit 43a1354. A later change to rtl/ needs a reason from a report, a
review finding or a failing test, and its commit names it.

## Targets and measured results

Figures at 8.333 ns and the slow corner (1.08 V, 125 C) with 5% derates and 250 ps of setup
uncertainty. The chip's and the partition's figures come from the sign-off runs of `make
signoff` in a clean clone of commit 7db0b91 with an empty `build/` (`signoff run
signoff/NAME.toml -j 8 --record`, figures in runs/signoff.csv, recorded at commit e0e1c89),
which rebuilt both levels from synthesis: the chip's layout is that of run i with the ECO, the
partition's that of commit fa526cb. The own checks are the same run's steps. Bench and mutant
figures are from the chip's run. Placement figures are from the runs in
[runs/runs.rst](runs/runs.rst) on commit 47efb57. `make ci` (`.ci/run`) in clean clones of commits e0e1c89 and
aaf36c4, with an empty HOME, passed 11 of 11 steps (956 s and 1,027 s), and so it did on commits 4b1e884
(1,027 s) and be07491 (1,082 s), the flow set back to release 1.0's.

| target | limit | measured | state |
|---|---|---|---|
| longest stage per channel-symbol (bench_slot_cycles) | at most 1,800 cycles | 1,287 (workload run) | met |
| sequencer overruns (bench_overruns) | 0 | 0 | met |
| three symbol periods, all eight channels mid-frame (bench_window_symbols, bench_window_slot_cycles) | 43,200 cycles, every channel-symbol's stages at most 1,800 cycles, no overrun | 24 of 24 channel-symbols checked in 43,200 cycles, STAGE_MAX 1,287, OVERRUN_COUNT 0, at RTL and on both netlists ([runs/symbol_window.rst](runs/symbol_window.rst)) | met |
| read latency, every bank (bench_read_latency) | at most 6 cycles, equal for all banks | 4 on all eight banks | met |
| mutants caught, baitfish_rx | 26 of 30, 14 of 20 in control | 27 of 30, 15 of 20 | met |
| mutants caught, viterbi_acs | 26 of 30, 14 of 20 in control | 29 of 30, 15 of 20 | met |
| coverage, both levels, in CI | 90% of lines and branches | chip 99.08% lines, 98.32% branches; partition 100% | met |
| synthesized cells, baitfish_rx | at most 1.5 x 49,000 | 98,072 with Yosys buffers, about 46,000 without | met (size check) |
| synthesized cells, viterbi_acs | at most 1.5 x 15,000 | 9,430 at ACS_UNITS 32 | met (size check) |
| die outline (die_area_um2) | at most 6,932,700 um2 | 2,633 x 2,633 um | met |
| core utilization at floorplan | 53% | 52.7% (core 1,905 um, die 2,633 um) | met |
| northeast 300 x 300 um keep-out | free of cells, macros, Metal1 to Metal5 | free in the routed database and the finished GDS (`scripts/chip_targets.sh`) | met |
| signal layers | Metal1 to Metal5 | no signal wire above Metal5, every port shape above it on a bond pad (`scripts/chip_targets.sh`, which stands in for the chip) | met |
| scan chains | four, balanced, every chain shifts | four of 1,879 to 1,880 flops, each shifting through the final netlist; chains 1 and 2 lead with falling-edge flops and shift in 1,878 cycles (`scripts/scan_shift_check.sh`) | met |
| no control output unknown after reset | four-state check | passes on both final netlists | met |
| viterbi_acs full sign-off on its routed GDS | SIGNOFF PASS | PASS in `make signoff`, 26 checks (setup +0.837 ns, hold +0.138 ns, 0.734 mW), and `signoff run --release` PASS, 27 checks (`make release` at e0e1c89) | met |
| baitfish_rx full sign-off on its finished GDS | SIGNOFF PASS | PASS in `make signoff`, 29 groups (lvs 26 of 26 and levels included), and `signoff run --release` PASS, 30 groups, the record check included (`make release` at e0e1c89) | met |
| chip setup, func, slow corner, extracted | slack at least 0 | +0.052 ns (sign-off and flat timing) | met |
| chip hold, func, all corners | slack at least 0 | +0.026 ns (fast), +0.067 ns (typical), +0.115 ns (slow) | met |
| chip hold, shift, all corners | slack at least 0 | +0.026 ns (fast), +0.067 ns (typical), +0.112 ns (slow), recovery and removal met | met |
| per-bank slack, slow corner, extracted (`scripts/bank_slack.sh`) | request and return at least 0 | request +4.13 to +6.18 ns, return +0.052 (bank 2) to +1.26 ns; table below | met |
| board timing sheet, every signal pin, both modes, three corners ([doc/board_timing.rst](doc/board_timing.rst), `scripts/board_timing.sh`) | margin at least 0 | met at every pin: sample bus +3.795 ns setup, +1.686 ns hold; output bus +5.21 ns, +6.31 ns; spi_miso +26.0 ns; closest in scan shift rst_n +0.11 ns and the sample bus +0.16 ns of hold | met |
| clock tree (`scripts/clock_tree_check.sh`, specification's tree targets, no derates) | clk_core insertion 3.0 ns (slow), 0.3 ns skew between communicating registers, SRAM lead 0 to 0.5 ns | insertion 3.18 ns (3.23 ns in shift), skew 0.457 ns (0.512 ns in shift), smp_clk skew 0.522 ns, SRAM leads -0.050 to 0.517 ns (a trial beside the flow: 7, then 4 misses of 14 left, [runs/clock_balance_trial.rst](runs/clock_balance_trial.rst); the fifth attempt's layout passed every target but failed sign-off on four other items, [runs/clock_tree_eco.rst](runs/clock_tree_eco.rst)) | open |
| ECO on the routed chip routes only the nets that it changed (`scripts/eco_wires_check.sh`) | every other net's wiring unchanged, every changed net routed | 59,985 of 59,985 other nets unchanged as written in the DEF, 103,721 patches included; 36 of 36 changed nets routed | met |
| port register skew, shift | 1.2 ns | met | met |
| clock pin slew, typical | 150 ps | 105.6 ps worst, after the ECO's 13 leaf buffers for the 38 far pins ([runs/chip_eco.rst](runs/chip_eco.rst)) | met |
| slew, capacitance, fanout | Liberty limits | met (the output pads' bond-pad pins are held to the board's 10 pF instead, as listed) | met |
| chip static IR drop, power | 2.0% top | 0.39% on VDD, 0.31% on VSS; 28.77 mW on the workload at the typical corner (sign-off's power_mw, the partition's 0.73 mW included) | met |
| chip DRC, LVS, antennas | clean | the kit's DRC deck (863 rules and density; the same 93,254 GatPoly fill shapes as run i, whose GatPoly density was 16.43%), routing (the router's rules, no open or short) and antennas pass; LVS 26 of 26 and levels pass | met |
| chip gate-level simulation | all runs, four starts | all 24 items pass, the three-symbol window included | met |
| chip equivalence, RTL match, crossings, structure | pass | pass, with the cloned clock gates | met |

Per-bank setup slack of the crossbar, slow corner, extracted layout of run i with the ECO, from
`scripts/bank_slack.sh` (request: the worst path into the SRAM's address, data, mask and
enable pins; return: the worst path through its read data to the register that takes it):

| bank | request (ns) | return (ns) |
|---|---|---|
| 0 | 5.895 | 0.978 |
| 1 | 6.181 | 1.258 |
| 2 | 5.986 | 0.052 |
| 3 | 6.006 | 0.817 |
| 4 | 4.555 | 1.039 |
| 5 | 4.132 | 1.216 |
| 6 | 4.346 | 1.144 |
| 7 | 5.777 | 1.259 |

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
| `make eco-baitfish_rx` | the ECO on the routed chip: far clock leaves buffered, timing repaired on the extracted layout, only the changed nets routed (on by default; `BAITFISH_RX_ECO=0` skips it; see the chip ECO record) |
| `make route-picture` | the routed chip's picture in runs/ |
| `make signoff` | every level to GDS, the sign-off command on each with `--record` (the partition first, then the chip; it rewrites runs/signoff.csv), and the own checks (hours) |
| `make release` | `signoff run --release` on each level, the partition first, against the figures that `make signoff` recorded and that are committed (about 30 minutes) |
| `make signoff-checks` | the own checks alone, on the files of the last sign-off run (ten minutes) |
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
