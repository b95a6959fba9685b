# HAND-OFF VIEWS
# The views of both levels go to build/handoff with a manifest of their
# digests. Netlists and parasitics are those of the sign-off run, which
# exported them from the final databases, so `make signoff` runs the hand-off
# after the sign-off command. No layout is rebuilt here: the Liberty models
# and the chip's LEF are written from the final databases in short sessions.
HANDOFF = build/handoff
HANDOFF_WORK = build/handoff_work
CHIP_GDS ?= $(BAITFISH_RX_RESULTS)/6_finished.gds
CHIP_ODB ?= $(BAITFISH_RX_RESULTS)/6_final.odb
VITERBI_ACS_SIGNOFF = build/signoff/viterbi_acs
BAITFISH_RX_SIGNOFF = build/signoff/baitfish_rx

# hand-off corner:sign-off corner
HANDOFF_CORNERS = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C

# hand-off name:source
VITERBI_ACS_VIEWS_OUT = \
  viterbi_acs.gds:$(VITERBI_ACS_RESULTS)/6_final.gds \
  viterbi_acs.lef:$(VITERBI_ACS_RESULTS)/viterbi_acs.lef \
  $(foreach corner,$(HANDOFF_CORNERS),viterbi_acs_$(firstword $(subst :, ,$(corner))).lib:$(HANDOFF_WORK)/viterbi_acs_$(firstword $(subst :, ,$(corner))).lib) \
  viterbi_acs.v:$(VITERBI_ACS_SIGNOFF)/layout/final.v \
  viterbi_acs.pg.v:$(VITERBI_ACS_SIGNOFF)/layout/final.pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),viterbi_acs_$(subst :,.spef:$(VITERBI_ACS_SIGNOFF)/parasitics/,$(corner)).spef) \
  viterbi_acs_func.sdc:flow/constraints/viterbi_acs_func.sdc \
  viterbi_acs_shift.sdc:flow/constraints/viterbi_acs_shift.sdc

BAITFISH_RX_VIEWS_OUT = \
  baitfish_rx.gds:$(CHIP_GDS) \
  baitfish_rx.lef:$(HANDOFF_WORK)/baitfish_rx.lef \
  $(foreach corner,$(HANDOFF_CORNERS),baitfish_rx_$(firstword $(subst :, ,$(corner))).lib:$(HANDOFF_WORK)/baitfish_rx_$(firstword $(subst :, ,$(corner))).lib) \
  baitfish_rx.v:$(BAITFISH_RX_SIGNOFF)/layout/final.v \
  baitfish_rx.pg.v:$(BAITFISH_RX_SIGNOFF)/layout/final.pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),baitfish_rx_$(subst :,.spef:$(BAITFISH_RX_SIGNOFF)/parasitics/,$(corner)).spef) \
  baitfish_rx_func.sdc:flow/constraints/baitfish_rx_func.sdc \
  baitfish_rx_shift.sdc:flow/constraints/baitfish_rx_shift.sdc \
  pad_list.rst:doc/pad_list.rst \
  board_timing.rst:doc/board_timing.rst

# Every source is checked before anything is removed, so that one missing
# view leaves the previous hand-off as it was.
define collect_views
@missing=0; \
for source in $(foreach view,$(2),$(lastword $(subst :, ,$(view)))); do \
  test -f $$source || { echo "handoff: $$source is missing" >&2; missing=1; }; \
done; \
test $$missing -eq 0
rm -rf $(HANDOFF)/$(1) $(HANDOFF)/manifest.sha256
mkdir -p $(HANDOFF)/$(1)
@set -e; \
for view in $(2); do \
  cp $${view#*:} $(HANDOFF)/$(1)/$${view%%:*}; \
  echo "$(1)/$${view%%:*} from $${view#*:}"; \
done
endef

# TIMING MODELS
# One session for each corner and level, from the final database, the
# functional mode's SDC and the sign-off's parasitics of that corner. With
# several corners loaded, the fast view would get the slow corner's delays.
# The chip's sessions read the partition's new views.
define write_models
@set -e; \
for corner in $(HANDOFF_CORNERS); do \
  short=$${corner%%:*}; \
  MODEL_CORNER=$$short MODEL_DESIGN=$(2) MODEL_SDC=flow/constraints/$(1)_func.sdc \
  MODEL_SPEF=$(3)/parasitics/$${corner#*:}.spef MODEL_LIBS="$(4)" MODEL_NAME=$(1) \
  MODEL_OUTPUT=$(HANDOFF_WORK)/$(1)_$$short.lib \
    $(RUN_CHECK) $(HANDOFF_WORK)/$(1)_$$short.log flow/handoff_model.tcl; \
done
endef

.PHONY: handoff handoff-viterbi_acs handoff-baitfish_rx handoff-models-viterbi_acs handoff-models-baitfish_rx

handoff: handoff-viterbi_acs handoff-baitfish_rx
	cd $(HANDOFF) && find viterbi_acs baitfish_rx -type f | LC_ALL=C sort | \
	  xargs sha256sum > manifest.sha256
	@echo "$$(wc -l < $(HANDOFF)/manifest.sha256) files in $(HANDOFF)/manifest.sha256"

handoff-models-viterbi_acs:
	@mkdir -p $(HANDOFF_WORK)
	$(call write_models,viterbi_acs,$(VITERBI_ACS_RESULTS)/6_final.odb,$(VITERBI_ACS_SIGNOFF))

handoff-models-baitfish_rx: handoff-models-viterbi_acs
	$(call write_models,baitfish_rx,$(CHIP_ODB),$(BAITFISH_RX_SIGNOFF),$(HANDOFF_WORK)/viterbi_acs_$${short}.lib)

handoff-viterbi_acs: handoff-models-viterbi_acs
	$(call collect_views,viterbi_acs,$(VITERBI_ACS_VIEWS_OUT))

# The chip's LEF is the die outline with a pin on each bond pad.
handoff-baitfish_rx: check-pad-list handoff-models-baitfish_rx
	LEF_DESIGN=$(CHIP_ODB) LEF_OUTPUT=$(HANDOFF_WORK)/baitfish_rx.lef \
	  $(RUN_CHECK) $(HANDOFF_WORK)/baitfish_rx_lef.log flow/chip_lef.tcl
	$(call collect_views,baitfish_rx,$(BAITFISH_RX_VIEWS_OUT))

# READ-BACK CHECK
# The partition's views must time as its flat netlist does, and each LEF must
# match its GDS. Each half is also run once on a bad input, where it must fail:
# the flow's own partition views, written from the nominal extraction with the
# SDC's driving cell, and a chip LEF with one bond pad pin moved.
HANDOFF_BROKEN = $(HANDOFF_WORK)/broken
MOVED_PIN = spi_miso

.PHONY: handoff-check handoff-check-flow-liberty handoff-check-moved-pin

handoff-check:
	scripts/handoff_check.sh

handoff-check-flow-liberty:
	rm -rf $(HANDOFF_BROKEN) && mkdir -p $(HANDOFF_BROKEN)
	cp -rs $(CURDIR)/$(HANDOFF)/viterbi_acs $(CURDIR)/$(HANDOFF)/baitfish_rx $(HANDOFF_BROKEN)/
	for corner in slow typ fast; do \
	  ln -sf $(CURDIR)/$(VITERBI_ACS_RESULTS)/viterbi_acs_$$corner.lib $(HANDOFF_BROKEN)/viterbi_acs/viterbi_acs_$$corner.lib; \
	done
	HANDOFF_DIR=$(HANDOFF_BROKEN) HANDOFF_CHECK_WORK=$(HANDOFF_WORK)/check_flow_liberty scripts/handoff_check.sh; \
	  test $$? -eq 1

handoff-check-moved-pin:
	rm -rf $(HANDOFF_BROKEN) && mkdir -p $(HANDOFF_BROKEN)
	cp -rs $(CURDIR)/$(HANDOFF)/viterbi_acs $(CURDIR)/$(HANDOFF)/baitfish_rx $(HANDOFF_BROKEN)/
	rm $(HANDOFF_BROKEN)/baitfish_rx/baitfish_rx.lef
	awk '$$0 == "  PIN $(MOVED_PIN)" { moving = 1 } moving && $$1 == "RECT" { $$2 += 100; $$4 += 100 } \
	  $$0 == "  END $(MOVED_PIN)" { moving = 0 } { print }' \
	  $(HANDOFF)/baitfish_rx/baitfish_rx.lef > $(HANDOFF_BROKEN)/baitfish_rx/baitfish_rx.lef
	HANDOFF_DIR=$(HANDOFF_BROKEN) HANDOFF_CHECK_WORK=$(HANDOFF_WORK)/check_moved_pin scripts/handoff_check.sh; \
	  test $$? -eq 1

# PAD LIST
PAD_LIST_INPUTS = flow/baitfish_rx/pad_ring.tcl rtl/baitfish_rx.sv

.PHONY: pad-list check-pad-list

pad-list:
	python3 scripts/pad_list.py $(PAD_LIST_INPUTS) --output doc/pad_list.rst

check-pad-list:
	@python3 scripts/pad_list.py $(PAD_LIST_INPUTS) | diff -u doc/pad_list.rst - || \
	  { echo "doc/pad_list.rst is stale, run make pad-list" >&2; exit 1; }
