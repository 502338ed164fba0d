# Engine partition flow settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = engine
export WORK_HOME ?= $(PROJECT_ROOT)/build/engine
export FLOORPLAN_DIR ?= $(WORK_HOME)/floorplan
export ENGINE_RTL ?= $(PROJECT_ROOT)/rtl/engine

# Synthesis
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(ENGINE_RTL)/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/engine.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8547
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# The channel-fit coefficients (2,048 by 10 bits) are a constant table that Yosys
# infers as a ROM and maps to logic, so it needs no flops despite its size.
export SYNTH_MEMORY_MAX_BITS = 32768

# Map for the slow corner, where setup is signed off
export LIB_FILES = $(SLOW_LIB_FILES)

# Memories
SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)

# Corners
export CORNERS = slow fast

# Floorplan, written by scripts/floorplan.py from the first synthesis
-include $(FLOORPLAN_DIR)/floorplan.mk
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/pins.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/engine/pdn.tcl
export MAKE_TRACKS = $(PROJECT_ROOT)/flow/common/make_tracks.tcl
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/common/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Scan
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_replace.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/place_repair.tcl

# Placement
# Standard cells with their scan flops fill about 46% of the area that the memories and
# their keep-outs leave free, so the placer spreads them only a little beyond that.
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 1
# Scan insertion on this kit runs with timing-driven placement off
export GPL_TIMING_DRIVEN = 0

# Clock tree
# The Liberty fanout limit of 8 holds on clock nets too. A buffer every 100 um gave the
# tree twelve levels and 3 ns of insertion delay, and sg13g2_buf_16 drives 200 um easily.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200

# Repair after the tree, once the port budgets can follow it
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/common/post_cts.tcl
# Sign-off reads the slow corner with 1.12 times the extracted capacitance and the fast one
# with 0.88 times, and its setup came out 0.5 ns below the flow's own report, hold 0.13 ns
# below. The repairs aim past zero by these margins, and leave room on each pin's capacitance.
export SETUP_SLACK_MARGIN = 0.3
export HOLD_SLACK_MARGIN = 0.15
export CAP_MARGIN = 20

# Global routing repair without rebuffer chains
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/common/route_settings.tcl

# Decap before detailed routing, in the free sites of each 100 um tile
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/common/decap.tcl

# Fill cells without decap, which is placed by tile before routing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
