# Layout settings for nav_decoder

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Design
export DESIGN_NAME = nav_decoder
export DESIGN_NICKNAME = nav_decoder
export PLATFORM = ihp-sg13g2
export SDC_FILE = $(PROJECT_DIR)/constraints/nav_decoder.sdc

# Memories
SRAM_MACROS = RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# Timing in the flow
# The functional constraints are used with the scan controls left free, so that repair also sees the shift paths.
export SCAN_CONTROLS_FREE = 1
export HOLD_SLACK_MARGIN = 0.1

# Floorplan
# The outline is derived from the synthesized area in PRE_FLOORPLAN_TCL, which sets DIE_AREA and CORE_AREA.
export OUTLINE_UTILIZATION = 0.53
export OUTLINE_ASPECT_RATIO = 1.6
export OUTLINE_NOTCH_WIDTH = 0.6
export OUTLINE_NOTCH_HEIGHT = 0.5
export OUTLINE_CORE_MARGIN = 10
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_replace.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/pins.tcl
export MAKE_TRACKS = $(PROJECT_DIR)/flow/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# Take out synthesis buffers at the floorplan instead of repairing timing there: before placement the repair
# builds inverter chains that placement then strings across the die.
export REMOVE_ABC_BUFFERS = 1

# Macros
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export MACRO_PLACE_HALO = 20 20
# Share of the west part's free height that goes to the lane channel; the edge-fetch channel takes the rest
export LANE_CHANNEL_SHARE = 0.745

# Power grid
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# Placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export SCAN_CHAINS = 8
