# PHYSICAL DESIGN FLOW
# Each stage runs ORFS in build/LEVEL and leaves a stamp with the digest of its
# inputs, so a stage reruns when an input's content changes, whatever its date.

STAGE = flow/stage.sh
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME)
RTL_DIR ?= rtl
COMMON_HOOKS = $(wildcard flow/common/*.tcl) flow/stage.sh flow/rtl_files.sh

# VITERBI_ACS
VITERBI_ACS_BUILD = build/viterbi_acs
VITERBI_ACS_RTL = $(shell flow/rtl_files.sh $(RTL_DIR) viterbi_acs)
VITERBI_ACS_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/viterbi_acs/config.mk \
  WORK_HOME=$(CURDIR)/$(VITERBI_ACS_BUILD) VITERBI_ACS_RTL="$(abspath $(VITERBI_ACS_RTL))"
VITERBI_ACS_RESULTS = $(VITERBI_ACS_BUILD)/results/ihp-sg13g2/viterbi_acs/base

.PHONY: synth-viterbi_acs floorplan-viterbi_acs place-viterbi_acs cts-viterbi_acs abstract-viterbi_acs

synth-viterbi_acs:
	@$(STAGE) $(VITERBI_ACS_BUILD)/synth.stamp $(VITERBI_ACS_RTL) \
	  flow/viterbi_acs/config.mk $(wildcard flow/constraints/viterbi_acs_*.sdc) -- \
	  $(VITERBI_ACS_ORFS) do-yosys-canonicalize do-yosys do-1_synth

floorplan-viterbi_acs: synth-viterbi_acs
	@$(STAGE) $(VITERBI_ACS_BUILD)/floorplan.stamp $(VITERBI_ACS_BUILD)/synth.stamp \
	  $(wildcard flow/viterbi_acs/*.tcl) $(COMMON_HOOKS) -- \
	  $(VITERBI_ACS_ORFS) do-floorplan

place-viterbi_acs: floorplan-viterbi_acs
	@$(STAGE) $(VITERBI_ACS_BUILD)/place.stamp $(VITERBI_ACS_BUILD)/floorplan.stamp -- \
	  $(VITERBI_ACS_ORFS) do-place

cts-viterbi_acs: place-viterbi_acs
	@$(STAGE) $(VITERBI_ACS_BUILD)/cts.stamp $(VITERBI_ACS_BUILD)/place.stamp -- \
	  $(VITERBI_ACS_ORFS) do-cts

route-viterbi_acs: cts-viterbi_acs
	@$(STAGE) $(VITERBI_ACS_BUILD)/route.stamp $(VITERBI_ACS_BUILD)/cts.stamp -- \
	  $(VITERBI_ACS_ORFS) do-route

final-viterbi_acs: route-viterbi_acs
	@$(STAGE) $(VITERBI_ACS_BUILD)/final.stamp $(VITERBI_ACS_BUILD)/route.stamp -- \
	  $(VITERBI_ACS_ORFS) do-finish do-gds

# Each timing view is written in a session of its own: with several corners
# loaded, the fast view would get the slow corner's clock-to-output. Sign-off
# takes the views of the routed block. The landing checks take them from its
# clock tree, which saves routing the block there.
VITERBI_ACS_ABSTRACT_SOURCE ?= 6_final
VITERBI_ACS_ABSTRACT_STAGE = $(if $(filter 6_final,$(VITERBI_ACS_ABSTRACT_SOURCE)),final,cts)

abstract-viterbi_acs: $(VITERBI_ACS_ABSTRACT_STAGE)-viterbi_acs
	@$(STAGE) $(VITERBI_ACS_BUILD)/abstract.stamp $(VITERBI_ACS_BUILD)/$(VITERBI_ACS_ABSTRACT_STAGE).stamp \
	  $(VITERBI_ACS_ABSTRACT_SOURCE) -- \
	  sh -c '$(foreach corner,slow fast typ,$(VITERBI_ACS_ORFS) do-generate_abstract \
	    CORNERS=$(corner) ABSTRACT_SOURCE=$(VITERBI_ACS_ABSTRACT_SOURCE) && ) true'

# BAITFISH_RX
BAITFISH_RX_BUILD = build/baitfish_rx
# The block's RTL stays out: its Liberty view is the black box, and slang would
# hand the box every parameter of the RTL module.
BAITFISH_RX_RTL = $(shell flow/rtl_files.sh $(RTL_DIR) baitfish_rx viterbi_acs)
BAITFISH_RX_ORFS = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/baitfish_rx/config.mk \
  WORK_HOME=$(CURDIR)/$(BAITFISH_RX_BUILD) BAITFISH_RX_RTL="$(abspath $(BAITFISH_RX_RTL))"
BAITFISH_RX_RESULTS = $(BAITFISH_RX_BUILD)/results/ihp-sg13g2/baitfish_rx/base

.PHONY: route-viterbi_acs final-viterbi_acs

.PHONY: synth-baitfish_rx floorplan-baitfish_rx global-place-baitfish_rx place-baitfish_rx

synth-baitfish_rx: abstract-viterbi_acs
	@$(STAGE) $(BAITFISH_RX_BUILD)/synth.stamp $(VITERBI_ACS_BUILD)/abstract.stamp \
	  $(BAITFISH_RX_RTL) flow/baitfish_rx/config.mk flow/constraints/baitfish_rx_flow.sdc \
	  flow/constraints/baitfish_rx_func.sdc -- \
	  $(BAITFISH_RX_ORFS) do-yosys-canonicalize do-yosys do-1_synth

BAITFISH_RX_FLOORPLAN_HOOKS = $(foreach hook,pad_ring macros keepout pdn,flow/baitfish_rx/$(hook).tcl)

floorplan-baitfish_rx: synth-baitfish_rx
	@$(STAGE) $(BAITFISH_RX_BUILD)/floorplan.stamp $(BAITFISH_RX_BUILD)/synth.stamp \
	  $(BAITFISH_RX_FLOORPLAN_HOOKS) $(COMMON_HOOKS) -- \
	  $(BAITFISH_RX_ORFS) do-floorplan

global-place-baitfish_rx: floorplan-baitfish_rx
	@$(STAGE) $(BAITFISH_RX_BUILD)/global_place.stamp $(BAITFISH_RX_BUILD)/floorplan.stamp \
	  flow/baitfish_rx/spare_cells.tcl -- \
	  $(BAITFISH_RX_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place-baitfish_rx: global-place-baitfish_rx
	@$(STAGE) $(BAITFISH_RX_BUILD)/place.stamp $(BAITFISH_RX_BUILD)/global_place.stamp -- \
	  $(BAITFISH_RX_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

.PHONY: cts-baitfish_rx grt-baitfish_rx route-baitfish_rx eco-baitfish_rx electrical-baitfish_rx final-baitfish_rx

# The flow's tree and repair see the functional mode. A session of the shift
# mode's constraints then repairs hold on the chain's links between domains.
BAITFISH_RX_CTS_SCRIPTS = $(foreach hook,pre_cts post_cts clock_balance clock_gate_drive clock_fanout clock_leaves clock_gate_clones clock_sram_taps layer_rc shift_hold,flow/baitfish_rx/$(hook).tcl)

cts-baitfish_rx: place-baitfish_rx
	@$(STAGE) $(BAITFISH_RX_BUILD)/cts.stamp $(BAITFISH_RX_BUILD)/place.stamp \
	  flow/baitfish_rx/route.mk $(BAITFISH_RX_CTS_SCRIPTS) flow/constraints/baitfish_rx_shift.sdc -- \
	  sh -c '$(BAITFISH_RX_ORFS) do-cts && mkdir -p $(BAITFISH_RX_BUILD)/shift && \
	    SHIFT_INPUT=$(BAITFISH_RX_RESULTS)/4_cts.odb SHIFT_OUTPUT=$(BAITFISH_RX_RESULTS)/4_cts.odb \
	    SHIFT_SDC=flow/constraints/baitfish_rx_shift.sdc VITERBI_ACS_VIEWS=$(CURDIR)/$(VITERBI_ACS_RESULTS) FLOW_DIR=$(CURDIR)/flow \
	    CELL_PAD_IN_SITES_DETAIL_PLACEMENT=0 openroad -no_splash -threads 8 -exit flow/baitfish_rx/shift_hold.tcl \
	    > $(BAITFISH_RX_BUILD)/shift/shift_hold.log 2>&1 || { tail -20 $(BAITFISH_RX_BUILD)/shift/shift_hold.log; exit 1; }'

# Global routing is judged on its own before the detailed router starts.
BAITFISH_RX_OVERFLOW_LIMIT = 10

grt-baitfish_rx: cts-baitfish_rx
	@$(STAGE) $(BAITFISH_RX_BUILD)/grt.stamp $(BAITFISH_RX_BUILD)/cts.stamp \
	  flow/baitfish_rx/partition_antennas.tcl flow/baitfish_rx/post_grt.tcl flow/baitfish_rx/layer_rc.tcl flow/baitfish_rx/route.mk \
	  flow/baitfish_rx/shift_hold.tcl flow/constraints/baitfish_rx_shift.sdc -- \
	  sh -c '$(BAITFISH_RX_ORFS) do-5_1_grt SKIP_INCREMENTAL_REPAIR=1 MAX_REPAIR_ANTENNAS_ITER_GRT= && flow/check_overflow.sh \
	    $(BAITFISH_RX_BUILD)/logs/ihp-sg13g2/baitfish_rx/base/5_1_grt.log $(BAITFISH_RX_OVERFLOW_LIMIT) && \
	    SHIFT_INPUT=$(BAITFISH_RX_RESULTS)/5_1_grt.odb SHIFT_OUTPUT=$(BAITFISH_RX_RESULTS)/5_1_grt.odb \
	    SHIFT_SDC=flow/constraints/baitfish_rx_shift.sdc VITERBI_ACS_VIEWS=$(CURDIR)/$(VITERBI_ACS_RESULTS) FLOW_DIR=$(CURDIR)/flow \
	    SHIFT_GLOBAL_ROUTE=1 SHIFT_REPORTS=$(BAITFISH_RX_BUILD)/shift MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	    CELL_PAD_IN_SITES_DETAIL_PLACEMENT=0 openroad -no_splash -threads 8 -exit flow/baitfish_rx/shift_hold.tcl \
	    > $(BAITFISH_RX_BUILD)/shift/shift_hold_grt.log 2>&1 || { tail -20 $(BAITFISH_RX_BUILD)/shift/shift_hold_grt.log; exit 1; }'

route-baitfish_rx: grt-baitfish_rx
	@$(STAGE) $(BAITFISH_RX_BUILD)/route.stamp $(BAITFISH_RX_BUILD)/grt.stamp flow/baitfish_rx/fill_cells.tcl -- \
	  $(BAITFISH_RX_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
	    PRE_FILLCELL_TCL=$(CURDIR)/flow/baitfish_rx/fill_cells.tcl

# ECO on the routed database (eco.sh): far clock leaves are buffered, the
# paths into the latest branches get setup margin, the clock branches are
# balanced on the extracted layout (clk_core's gate branches, smp_clk's early
# registers, the test clock multiplexers in scan shift), timing is repaired on
# the extracted layout, one mode and corner a session, and nets over the antenna
# ratio get diodes.
# Only the nets that the ECO changed are routed again; every other wire is
# kept. BAITFISH_RX_ECO=0 gives the final stage the router's database as it is.
BAITFISH_RX_ECO ?= 1
BAITFISH_RX_ECO_WORK = $(BAITFISH_RX_BUILD)/eco
BAITFISH_RX_BEFORE_FINAL = $(if $(filter 1,$(BAITFISH_RX_ECO)),electrical,route)
BAITFISH_RX_ECO_SCRIPTS = flow/baitfish_rx/eco.sh \
  $(foreach script,eco_common eco_extract eco_leaves eco_tree eco_balance eco_sample_balance eco_shift_balance eco_sram_taps eco_repair eco_route eco_antennas,flow/baitfish_rx/$(script).tcl)

eco-baitfish_rx: route-baitfish_rx
	@$(STAGE) $(BAITFISH_RX_BUILD)/eco.stamp $(BAITFISH_RX_BUILD)/route.stamp $(BAITFISH_RX_ECO_SCRIPTS) \
	  flow/common/fastroute.tcl flow/constraints/baitfish_rx_func.sdc flow/constraints/baitfish_rx_shift.sdc -- \
	  sh -c 'FLOW_DIR=$(CURDIR)/flow VITERBI_ACS_VIEWS=$(CURDIR)/$(VITERBI_ACS_RESULTS) OR_SEED=7 \
	    flow/baitfish_rx/eco.sh $(BAITFISH_RX_RESULTS) $(BAITFISH_RX_ECO_WORK)'

# Capacitance on the ECO's result at sign-off's slow scale: cells over 90% of
# their limit are resized; then hold is repaired at the fast corner in both
# modes, last (eco_electrical.sh).
electrical-baitfish_rx: eco-baitfish_rx
	@$(STAGE) $(BAITFISH_RX_BUILD)/electrical.stamp $(BAITFISH_RX_BUILD)/eco.stamp \
	  flow/baitfish_rx/eco_electrical.sh flow/baitfish_rx/eco_electrical.tcl flow/baitfish_rx/eco_common.tcl \
	  flow/baitfish_rx/eco_route.tcl flow/baitfish_rx/eco_antennas.tcl flow/baitfish_rx/eco_extract.tcl \
	  flow/baitfish_rx/eco_repair.tcl flow/constraints/baitfish_rx_shift.sdc -- \
	  sh -c 'FLOW_DIR=$(CURDIR)/flow VITERBI_ACS_VIEWS=$(CURDIR)/$(VITERBI_ACS_RESULTS) OR_SEED=7 \
	    flow/baitfish_rx/eco_electrical.sh $(BAITFISH_RX_RESULTS) $(BAITFISH_RX_ECO_WORK)'

# The GDS merge takes the routed partition's layout along with the pads' and
# the SRAMs'.
BAITFISH_RX_GDS = $(foreach gds,sg13g2_io bondpad_70x70,$(FLOW_HOME)/platforms/ihp-sg13g2/gds/$(gds).gds) \
  $(foreach size,512x32 512x64 64x64,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_$(size)_c2_bm_bist.gds) \
  $(CURDIR)/$(VITERBI_ACS_RESULTS)/6_final.gds

final-baitfish_rx: $(BAITFISH_RX_BEFORE_FINAL)-baitfish_rx
	@$(STAGE) $(BAITFISH_RX_BUILD)/final.stamp $(BAITFISH_RX_BUILD)/$(BAITFISH_RX_BEFORE_FINAL).stamp -- \
	  $(BAITFISH_RX_ORFS) do-finish do-gds ADDITIONAL_GDS="$(BAITFISH_RX_GDS)"

# CI
# Through global placement of the chip, with the block placed for its views.
# Each level is held to the constraints, supply and floorplan gates in each
# mode, and the floorplan check must reject a macro moved into the keep-out.
SLOW_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CHIP_SLOW_LIBS = $(SLOW_LIBS) $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach size,512x32 512x64 64x64,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib) \
  $(VITERBI_ACS_RESULTS)/viterbi_acs_slow.lib
RUN_CHECK = flow/run_check.sh

.PHONY: ci-flow ci-flow-viterbi_acs ci-flow-baitfish_rx

ci-flow: ci-flow-viterbi_acs ci-flow-baitfish_rx

# Each stage's report must be there, since a step that stops early can leave
# a database behind.
CHECK_REPORTS = flow/check_reports.sh

ci-flow-viterbi_acs: abstract-viterbi_acs
	$(foreach mode,func shift,FLOW_DIR=$(CURDIR)/flow CI_DESIGN=$(VITERBI_ACS_RESULTS)/3_3_place_gp.odb \
	  CI_SDC=flow/constraints/viterbi_acs_$(mode).sdc CI_LIBS="$(SLOW_LIBS)" \
	  CI_REPORTS=$(VITERBI_ACS_BUILD)/ci/$(mode) $(RUN_CHECK) $(VITERBI_ACS_BUILD)/ci/$(mode).log flow/ci_flow.tcl &&) true
	CHECK_DESIGN=$(VITERBI_ACS_RESULTS)/3_3_place_gp.odb CHECK_CONFIG=flow/viterbi_acs/config.mk CHECK_STAGE=global \
	  $(RUN_CHECK) $(VITERBI_ACS_BUILD)/ci/floorplan.log flow/check_floorplan.tcl
	$(CHECK_REPORTS) $(VITERBI_ACS_BUILD)/reports/ihp-sg13g2/viterbi_acs/base \
	  synth_stat.txt 2_floorplan_final.rpt 3_global_place.rpt 3_detailed_place.rpt 4_cts_final.rpt scan_chains.txt
	$(CHECK_REPORTS) $(VITERBI_ACS_BUILD)/ci func/check_setup.rpt func/sdc.log shift/check_setup.rpt shift/sdc.log

ci-flow-baitfish_rx: global-place-baitfish_rx
	$(foreach mode,func shift,FLOW_DIR=$(CURDIR)/flow CI_DESIGN=$(BAITFISH_RX_RESULTS)/3_3_place_gp.odb \
	  CI_SDC=flow/constraints/baitfish_rx_$(mode).sdc CI_LIBS="$(CHIP_SLOW_LIBS)" \
	  CI_REPORTS=$(BAITFISH_RX_BUILD)/ci/$(mode) $(RUN_CHECK) $(BAITFISH_RX_BUILD)/ci/$(mode).log flow/ci_flow.tcl &&) true
	CHECK_DESIGN=$(BAITFISH_RX_RESULTS)/2_1_floorplan.odb CHECK_CONFIG=flow/baitfish_rx/config.mk CHECK_STAGE=floorplan \
	  $(RUN_CHECK) $(BAITFISH_RX_BUILD)/ci/floorplan.log flow/check_floorplan.tcl
	CHECK_DESIGN=$(BAITFISH_RX_RESULTS)/3_3_place_gp.odb CHECK_CONFIG=flow/baitfish_rx/config.mk CHECK_STAGE=global \
	  $(RUN_CHECK) $(BAITFISH_RX_BUILD)/ci/global_place.log flow/check_floorplan.tcl
	$(CHECK_REPORTS) $(BAITFISH_RX_BUILD)/reports/ihp-sg13g2/baitfish_rx/base \
	  synth_stat.txt 2_floorplan_final.rpt 3_global_place.rpt scan_chains.txt
	$(CHECK_REPORTS) $(BAITFISH_RX_BUILD)/ci func/check_setup.rpt func/sdc.log shift/check_setup.rpt shift/sdc.log

# The placed databases of both levels are held to the floorplan and scan
# targets, and the check must reject a macro moved into the keep-out.
.PHONY: check-floorplan
check-floorplan: place-viterbi_acs place-baitfish_rx
	CHECK_DESIGN=$(VITERBI_ACS_RESULTS)/3_place.odb CHECK_CONFIG=flow/viterbi_acs/config.mk CHECK_STAGE=placed \
	  $(RUN_CHECK) $(VITERBI_ACS_BUILD)/ci/placed.log flow/check_floorplan.tcl
	CHECK_DESIGN=$(BAITFISH_RX_RESULTS)/3_place.odb CHECK_CONFIG=flow/baitfish_rx/config.mk CHECK_STAGE=placed \
	  $(RUN_CHECK) $(BAITFISH_RX_BUILD)/ci/placed.log flow/check_floorplan.tcl
	tests/flow/check_floorplan_keepout.sh

# EARLY SIGN-OFF
# Constraints of every mode and corner on each level's placed database
.PHONY: early early-viterbi_acs early-baitfish_rx
early: early-viterbi_acs early-baitfish_rx

early-viterbi_acs: place-viterbi_acs
	signoff run signoff/viterbi_acs.toml --early $(VITERBI_ACS_RESULTS)/3_place.odb \
	  --out build/signoff/viterbi_acs.early

early-baitfish_rx: place-baitfish_rx
	signoff run signoff/baitfish_rx.toml --early $(BAITFISH_RX_RESULTS)/3_place.odb \
	  --out build/signoff/baitfish_rx.early

# LAYOUT PICTURES
# Placed views of both levels for the run records, supply straps hidden
PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
CELL_LEFS = $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef
CHIP_LEFS = $(CELL_LEFS) $(PLATFORM_LEF)/sg13g2_io.lef $(PLATFORM_LEF)/bondpad_70x70.lef \
  $(foreach size,512x32 512x64 64x64,$(SRAM_LEF)/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef) \
  $(CURDIR)/$(VITERBI_ACS_RESULTS)/viterbi_acs.lef

.PHONY: pictures
pictures: place-viterbi_acs place-baitfish_rx
	mkdir -p build/pictures
	echo 'read_db $(VITERBI_ACS_RESULTS)/3_place.odb; write_def build/pictures/viterbi_acs_place.def' | \
	  openroad -no_splash -exit > build/pictures/viterbi_acs.log 2>&1
	echo 'read_db $(BAITFISH_RX_RESULTS)/3_place.odb; write_def build/pictures/baitfish_rx_place.def' | \
	  openroad -no_splash -exit > build/pictures/baitfish_rx.log 2>&1
	PICTURE_LEFS="$(CELL_LEFS)" PICTURE_DEF=build/pictures/viterbi_acs_place.def \
	  PICTURE_PNG=runs/viterbi_acs_place.png $(PYTHON_EXE) flow/layout_picture.py
	PICTURE_LEFS="$(CHIP_LEFS)" PICTURE_DEF=build/pictures/baitfish_rx_place.def \
	  PICTURE_PNG=runs/baitfish_rx_place.png $(PYTHON_EXE) flow/layout_picture.py

# The routed chip's picture for the README and the run records
.PHONY: route-picture
route-picture: final-baitfish_rx
	mkdir -p build/pictures
	echo 'read_db $(BAITFISH_RX_RESULTS)/6_final.odb; write_def build/pictures/baitfish_rx_route.def' | \
	  openroad -no_splash -exit > build/pictures/baitfish_rx_route.log 2>&1
	PICTURE_LEFS="$(CHIP_LEFS)" PICTURE_DEF=build/pictures/baitfish_rx_route.def \
	  PICTURE_PNG=runs/baitfish_rx_route.png $(PYTHON_EXE) flow/layout_picture.py

# The chip's GDS gets the seal ring and the fill after the flow's merge.
.PHONY: gds-baitfish_rx
gds-baitfish_rx: final-baitfish_rx
	@$(STAGE) $(BAITFISH_RX_BUILD)/gds.stamp $(BAITFISH_RX_BUILD)/final.stamp \
	  flow/baitfish_rx/gds_finish.sh $(wildcard flow/baitfish_rx/*.py) -- \
	  flow/baitfish_rx/gds_finish.sh $(BAITFISH_RX_RESULTS)/6_final.gds $(BAITFISH_RX_RESULTS)/6_finished.gds
