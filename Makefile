.PHONY: all
all: place-baitfish_rx

include flow/flow.mk
include flow/handoff.mk

# LANDING CHECKS
# Each step prints one line, and the last line counts them.
CI_STEP = flow/ci_step.sh
# The workload's symbol window must fail with a slot below its STAGE_MAX of 1,287 cycles.
# The FRAME_COUNT wrap takes 264 frames (28 ms), too long for the gate-level
# runs, so it is a bench run of the landing checks alone.
CI_BENCH = build/signoff/ci_baitfish_rx/bench/obj/bench

.PHONY: ci
ci: export VITERBI_ACS_ABSTRACT_SOURCE = 4_cts
ci:
	@mkdir -p build/ci
	@rm -f build/ci/steps.txt
	@$(CI_STEP) lock signoff lock
	@$(CI_STEP) model python3 -m pytest -q model/test_model.py
	@$(CI_STEP) viterbi_acs_bench signoff run signoff/viterbi_acs.toml --only lock,design,bench,mutants,coverage \
	  -j 8 --out build/signoff/ci_viterbi_acs
	@$(CI_STEP) baitfish_rx_bench signoff run signoff/baitfish_rx.toml --only lock,design,bench,mutants,coverage \
	  -j 8 --out build/signoff/ci_baitfish_rx
	@$(CI_STEP) symbol_window_low_slot sh -c '$(CI_BENCH) +test=workload +slot_limit=1200 +period_ns=8.333 \
	  | grep "in the symbol window exceeds the 1200-cycle slot"'
	@$(CI_STEP) frame_count_wrap sh -c '$(CI_BENCH) +test=frame_count +period_ns=8.333 | grep "^BENCH PASS"'
	@$(CI_STEP) ci_flow $(MAKE) --no-print-directory ci-flow
	@$(CI_STEP) four_state scripts/four_state_check.sh
	@$(CI_STEP) four_state_without_reset sh -c '! scripts/four_state_check.sh +reset=0'
	@$(CI_STEP) early $(MAKE) --no-print-directory early
	@$(CI_STEP) floorplan $(MAKE) --no-print-directory check-floorplan
	@$(CI_STEP) pad_list $(MAKE) --no-print-directory check-pad-list
	@passed=$$(grep -c '^PASS' build/ci/steps.txt); \
	  failed=$$(grep -c '^FAIL' build/ci/steps.txt); \
	  echo "$$passed passed, $$failed failed"; \
	  test "$$failed" -eq 0

# SIGN-OFF
# Every level from a clean checkout to GDS, the sign-off command on each, and
# the project's own checks on the final netlists and databases.
SIGNOFF_STEP = STEP_DIR=build/signoff/steps flow/ci_step.sh
# Each own check is also run once on a bad input, where it must fail.
KEEPOUT_INTRUDER = u_core.u_registers.u_clock_gate.u_cell
TOP_LAYER_INTRUDER = pad_south_spi_miso
BANK_SPEF = BANK_SPEF=build/signoff/baitfish_rx/parasitics/slow_1p08V_125C.spef
FINAL_NETLISTS = TOP_NETLIST=$(BAITFISH_RX_RESULTS)/6_final.v BLOCK_NETLIST=$(VITERBI_ACS_RESULTS)/6_final.v

.PHONY: signoff signoff-checks
signoff:
	@mkdir -p build/signoff/steps
	@rm -f build/signoff/steps/steps.txt
	@$(SIGNOFF_STEP) viterbi_acs_layout $(MAKE) --no-print-directory final-viterbi_acs
	@$(SIGNOFF_STEP) baitfish_rx_layout $(MAKE) --no-print-directory gds-baitfish_rx
	@$(SIGNOFF_STEP) viterbi_acs_signoff signoff run signoff/viterbi_acs.toml -j 8 --record \
	  --out build/signoff/viterbi_acs
	@$(SIGNOFF_STEP) baitfish_rx_signoff signoff run signoff/baitfish_rx.toml -j 8 --record \
	  --out build/signoff/baitfish_rx
	@$(MAKE) --no-print-directory signoff-checks
	@passed=$$(grep -c '^PASS' build/signoff/steps/steps.txt); \
	  failed=$$(grep -c '^FAIL' build/signoff/steps/steps.txt); \
	  echo "$$passed passed, $$failed failed"; \
	  test "$$failed" -eq 0

# The release bars at both levels, against the figures in runs/signoff.csv
# that make signoff recorded (commit them first). The partition runs first:
# the chip's lvs and levels checks need its finished run under build/signoff,
# and a chip run that started beside it failed both.
.PHONY: release
release:
	@mkdir -p build/signoff/steps
	@rm -f build/signoff/steps/release/steps.txt
	@STEP_DIR=build/signoff/steps/release flow/ci_step.sh viterbi_acs_release signoff run signoff/viterbi_acs.toml \
	  -j 8 --release --out build/signoff/viterbi_acs.release
	@STEP_DIR=build/signoff/steps/release flow/ci_step.sh baitfish_rx_release signoff run signoff/baitfish_rx.toml \
	  -j 12 --release --out build/signoff/baitfish_rx.release
	@failed=$$(grep -c '^FAIL' build/signoff/steps/release/steps.txt); \
	  echo "release runs: $$failed failed"; \
	  test "$$failed" -eq 0

# The own checks alone, on the files of the last sign-off run
signoff-checks:
	@mkdir -p build/signoff/steps
	@$(SIGNOFF_STEP) scan_shift scripts/scan_shift_check.sh
	@$(SIGNOFF_STEP) scan_shift_broken_chain sh -c 'scripts/scan_shift_check.sh viterbi_acs broken; test $$? -eq 1'
	@$(SIGNOFF_STEP) four_state env $(FINAL_NETLISTS) scripts/four_state_check.sh
	@$(SIGNOFF_STEP) flat_timing env TOP_NETLIST=build/signoff/baitfish_rx/layout/final.v \
	  PARTITION_NETLIST=build/signoff/viterbi_acs/layout/final.v TOP_SPEF=build/signoff/baitfish_rx/parasitics \
	  PARTITION_SPEF=build/signoff/viterbi_acs/parasitics scripts/flat_timing.sh
	@$(SIGNOFF_STEP) flat_timing_short_clock sh -c 'CLOCK_SCALE=0.5 TOP_NETLIST=build/signoff/baitfish_rx/layout/final.v \
	  PARTITION_NETLIST=build/signoff/viterbi_acs/layout/final.v TOP_SPEF=build/signoff/baitfish_rx/parasitics \
	  PARTITION_SPEF=build/signoff/viterbi_acs/parasitics scripts/flat_timing.sh; test $$? -eq 1'
	@$(SIGNOFF_STEP) bank_slack env $(BANK_SPEF) scripts/bank_slack.sh
	@$(SIGNOFF_STEP) bank_slack_short_clock sh -c 'CLOCK_SCALE=0.5 $(BANK_SPEF) scripts/bank_slack.sh; test $$? -eq 1'
	@$(SIGNOFF_STEP) board_timing scripts/board_timing.sh
	@$(SIGNOFF_STEP) board_timing_short_clock sh -c 'CLOCK_SCALE=0.5 BOARD_RESULTS=build/board_timing/short_clock \
	  scripts/board_timing.sh; test $$? -eq 1 && grep -q "^MISS func smp_data" build/board_timing/short_clock/board_timing.txt'
	@$(SIGNOFF_STEP) clock_tree scripts/clock_tree_check.sh
	@$(SIGNOFF_STEP) clock_tree_narrow_targets sh -c 'TARGET_SCALE=0.1 CLOCK_TREE_REPORTS=build/clock_tree_narrow \
	  scripts/clock_tree_check.sh; test $$? -eq 1'
	@$(SIGNOFF_STEP) eco_wires scripts/eco_wires_check.sh
	@$(SIGNOFF_STEP) eco_wires_unlisted sh -c 'ECO_WIRES_NETS=/dev/null ECO_WIRES_REPORTS=build/eco_wires_unlisted \
	  scripts/eco_wires_check.sh; test $$? -eq 1'
	@$(SIGNOFF_STEP) eco_wires_removed_present sh -c 'mkdir -p build/eco_wires_present \
	  && head -1 build/baitfish_rx/eco/repair_route_nets.txt > build/eco_wires_present/present.removed \
	  && test -s build/eco_wires_present/present.removed \
	  && ECO_WIRES_EXTRA=build/eco_wires_present/present.removed ECO_WIRES_REPORTS=build/eco_wires_present \
	  scripts/eco_wires_check.sh; test $$? -eq 1 && grep -q "^FAIL ECO nets removed" build/eco_wires_present/eco_wires.txt'
	@$(SIGNOFF_STEP) chip_targets scripts/chip_targets.sh
	@$(SIGNOFF_STEP) chip_targets_keepout_intruder sh -c 'KEEPOUT_INTRUDER=$(KEEPOUT_INTRUDER) \
	  scripts/chip_targets.sh; test $$? -eq 1'
	@$(SIGNOFF_STEP) chip_targets_top_layer_intruder sh -c 'TOP_LAYER_INTRUDER=$(TOP_LAYER_INTRUDER) \
	  scripts/chip_targets.sh; test $$? -eq 1'
	@$(SIGNOFF_STEP) handoff $(MAKE) --no-print-directory handoff
	@$(SIGNOFF_STEP) handoff_check $(MAKE) --no-print-directory handoff-check
	@$(SIGNOFF_STEP) handoff_check_flow_liberty $(MAKE) --no-print-directory handoff-check-flow-liberty
	@$(SIGNOFF_STEP) handoff_check_moved_pin $(MAKE) --no-print-directory handoff-check-moved-pin

# METAL FIX DRILL
# The steps of a fix in metal alone on the finished chip's database, with no
# change of function (flow/baitfish_rx/metal_fix_drill.sh): a spare flop and
# inverter connected to a register file bit, the changed nets routed with
# every other wire kept, every cell shown unchanged, and the extracted layout
# timed before and after. Not a step of make signoff; its output is
# build/metal_fix_drill/drill.txt.
.PHONY: metal-fix-drill
metal-fix-drill:
	@FLOW_DIR=$(CURDIR)/flow VITERBI_ACS_VIEWS=$(CURDIR)/$(VITERBI_ACS_RESULTS) OR_SEED=7 \
	  flow/baitfish_rx/metal_fix_drill.sh $(BAITFISH_RX_RESULTS) build/metal_fix_drill
