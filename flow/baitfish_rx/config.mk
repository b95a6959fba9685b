PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_DIR = $(PROJECT_DIR)/flow

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = baitfish_rx
export DESIGN_NICKNAME = baitfish_rx

# MACROS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
VITERBI_ACS_VIEWS ?= $(PROJECT_DIR)/build/viterbi_acs/results/ihp-sg13g2/viterbi_acs/base

export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef) \
  $(VITERBI_ACS_VIEWS)/viterbi_acs.lef
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib) \
  $(VITERBI_ACS_VIEWS)/viterbi_acs_typ.lib

# LIBRARIES
# The SRAMs' fast views are characterized at -55 C, the cells' at -40 C.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) \
  $(VITERBI_ACS_VIEWS)/viterbi_acs_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) \
  $(VITERBI_ACS_VIEWS)/viterbi_acs_fast.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(ADDITIONAL_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)

# Input pads would otherwise serve ABC as buffers.
export DONT_USE_CELLS = sg13g2_IOPad*

# SYNTHESIS
BAITFISH_RX_RTL ?= $(shell $(FLOW_DIR)/rtl_files.sh $(PROJECT_DIR)/rtl baitfish_rx viterbi_acs)
export VERILOG_FILES = $(BAITFISH_RX_RTL)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export SDC_FILE = $(FLOW_DIR)/constraints/baitfish_rx_flow.sdc
export FLOW_SDC = $(SDC_FILE)

# FLOORPLAN
# Core: synthesis gives 0.689 mm2 of cells (repair buffers removed, before
# scan) and 1.223 mm2 of macros (0.988 of SRAMs, 0.235 of viterbi_acs). At 53%
# they need 3.61 mm2, a square of 1,900 um, taken as 63 x 30.24 um (a multiple
# of both the site width 0.48 and the row height 3.78) = 1,905.12 um.
# Each side of the die adds 140 um of seal ring offset and bond pad, the 180 um
# pad cell, a 17 um core ring and a 20 um routing strip, about 363 um in all,
# so the die is 2,633 um.
export DIE_AREA = 0 0 2633 2633
export CORE_AREA = 363.36 362.88 2268.48 2268.00
export IO_BONDPAD_SIZE = 70
export IO_SEALRING_OFFSET = 70
export IO_LENGTH = 180
export FOOTPRINT_TCL = $(FLOW_DIR)/baitfish_rx/pad_ring.tcl
export DONT_BUFFER_PORTS = 1
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(FLOW_DIR)/common/make_tracks.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(FLOW_DIR)/common/fastroute.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/common/keep_wrapper_cells.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/baitfish_rx/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/baitfish_rx/keepout.tcl
# Scan flops go in after the floorplan's utilization is taken, and before the
# grid, which makes the swap crash on IHP.
export POST_TAPCELL_TCL = $(FLOW_DIR)/common/scan_replace.tcl
export PDN_TCL = $(FLOW_DIR)/baitfish_rx/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/baitfish_rx/spare_cells.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/post_global_place.tcl
export SCAN_CHAINS = 4
export SCAN_ENABLE_GATE = u_scan_enable_gate.u_cell
VITERBI_ACS_SCAN_LENGTH ?= $(shell sed -n 's/^chain 0 length \([0-9]*\).*/\1/p' \
  $(PROJECT_DIR)/build/viterbi_acs/reports/ihp-sg13g2/viterbi_acs/base/scan_chains.txt 2>/dev/null)
export SCAN_SEGMENTS = viterbi_acs $(VITERBI_ACS_SCAN_LENGTH)

# RUN
export NUM_CORES = 8
export OR_SEED = 7

# Clock tree and routing settings are kept apart, so that changing them reruns
# only the stages that read them.
include $(FLOW_DIR)/baitfish_rx/route.mk
