# Marlstone-EQ top flow settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = marlstone
export WORK_HOME ?= $(PROJECT_ROOT)/build/marlstone
export FLOORPLAN_DIR ?= $(WORK_HOME)/floorplan

# Engine views from the partition's flow
export ENGINE_VIEWS ?= $(PROJECT_ROOT)/build/engine/out
export ENGINE_LEF ?= $(ENGINE_VIEWS)/engine.lef
ENGINE_GDS ?= $(ENGINE_VIEWS)/final.gds

# Synthesis
# The engine is a hardened block, so synthesis reads only its port list, which
# flow/marlstone.mk cuts from the engine's RTL
export ENGINE_PORTS ?= $(WORK_HOME)/engine_ports.sv
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv)) \
                       $(ENGINE_PORTS)
export SYNTH_BLACKBOXES = engine
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/marlstone.sdc
export ABC_CLOCK_PERIOD_IN_PS = 8547
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Map for the slow corner, where setup is signed off
export LIB_FILES = $(SLOW_LIB_FILES)

# Memories and engines
SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef) $(ENGINE_LEF)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds) $(wildcard $(ENGINE_GDS))
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) \
                              $(wildcard $(ENGINE_VIEWS)/engine_slow.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) \
                              $(wildcard $(ENGINE_VIEWS)/engine_fast.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib) \
                             $(wildcard $(ENGINE_VIEWS)/engine_typ.lib)

# Corners
export CORNERS = slow fast

# Wire RC fitted to sign-off's extraction of the top, for every estimate in the flow
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/marlstone/layer_rc.tcl

# Floorplan, written by scripts/floorplan_top.py from the first synthesis and the engine's LEF
-include $(FLOORPLAN_DIR)/floorplan.mk
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/marlstone/macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_ROOT)/flow/marlstone/zones.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/pins.tcl
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/marlstone/rows.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/marlstone/pdn.tcl
export POST_PDN_TCL = $(PROJECT_ROOT)/flow/marlstone/check_straps.tcl
export MAKE_TRACKS = $(PROJECT_ROOT)/flow/common/make_tracks.tcl
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/common/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4

# Scan
export SCAN_HEAD_INSTANCE = u_engine3
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/marlstone/scan_replace.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/marlstone/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/marlstone/release_zones.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/marlstone/place_repair.tcl

# Placement
export BUFFER_PORTS_ARGS = -buffer_cell sg13g2_buf_4
export PRE_RESIZE_TCL = $(PROJECT_ROOT)/flow/marlstone/pre_resize.tcl
# The cells are few for the area that the engine column leaves, so the placer spreads them
# no thinner than this
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1

# Clock tree and repair
# The tree builder takes each engine's clock-pin insertion delay from the Liberty view's
# clock-tree arcs, so that the engines' port registers and the top's stage registers are
# balanced. sg13g2_buf_16 drives 200 um of clock wire between buffers.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/marlstone/pre_cts.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/marlstone/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0

# Global routing repair without rebuffer chains
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/marlstone/route_settings.tcl

# Decap before detailed routing, in the free sites of each 100 um tile
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_ROOT)/flow/common/decap.tcl

# Fill cells without decap, which is placed by tile before routing. The larger fill cells hold
# more Activ (28% of the outline for fill_8, 17% for fill_2): with fill_1 and fill_2 alone the
# top's merged GDS had 32.52% Activ against the kit's global minimum of 35% (AFil.g).
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
