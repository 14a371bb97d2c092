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
# PRE_FLOORPLAN_TCL sets DIE_AREA and CORE_AREA to the fixed L and reports the netlist's utilization over it against
# the planned one.
export OUTLINE_UTILIZATION = 0.53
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
# Upper bank row: distance from the core's west edge (the lower row stands 50 um from it) and between its banks
# (57.4 um in the lower row)
export UPPER_BANK_WEST_MARGIN = 20
export UPPER_BANK_GAP = 57.4
# Distance from u_trace's top to the core's edge under the notch, for the wires from the notch corner eastwards
export TRACE_NOTCH_GAP = 30
# Share of the west part's free height that goes to the lane channel; the edge-fetch channel takes the rest
export LANE_CHANNEL_SHARE = 0.745
# Highest cell density, in percent, beside the notch's inner corner, the width of that zone west of the notch edge
# and its height above the corner (it starts 60 um below it)
export NOTCH_CORNER_DENSITY = 30
export NOTCH_CORNER_WIDTH = 250
export NOTCH_CORNER_HEIGHT = 300
# Highest cell density, in percent, in the strip between u_trace and the notch, and the strip's length east of the
# notch's corner
export TRACE_STRIP_DENSITY = 30
export TRACE_STRIP_WIDTH = 250

# Power grid
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# Spare cells for metal-only changes (specification, Floorplan, Spare cells)
# SPARE_MIX is one group, as master and count. Each tie cell of a group drives at most SPARE_TIE_FANOUT inputs, the
# Liberty fanout limit. Groups stand on a staggered pattern from SPARE_PATTERN_ORIGIN at SPARE_PATTERN_PITCH (x, y),
# the first and every other pattern row shifted east by half the x pitch, and at each named place in SPARE_PLACES.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/spare_cells.tcl
export SPARE_MIX = sg13g2_sdfrbpq_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 2 sg13g2_a21oi_1 1 \
  sg13g2_o21ai_1 1 sg13g2_xor2_1 1 sg13g2_xnor2_1 1 sg13g2_mux2_1 1 sg13g2_buf_2 1 sg13g2_buf_4 1 sg13g2_buf_8 1 \
  sg13g2_tiehi 1
export SPARE_TIE_FANOUT = 8
export SPARE_PATTERN_PITCH = 440 240
export SPARE_PATTERN_ORIGIN = 110 75
# The units that change most often, at the median of their registers in release 2.0's layout (run r40), and the
# north end of the column beside the code memories, where the pattern's nearest groups lie about 300 um away
export SPARE_PLACES = control 2150 650 frame_control 2150 300 output_stream 2150 185 intake 516 658 \
  fetch_column 990 1560
# Areas without groups, as boxes in um: the column beside the upper banks from the lane channel's top past the notch
# corner's zone, the corridor below the notch's inner corner, the strip between u_trace and the notch edge, and the
# east end of the gap between the upper banks and u_code0. The wires from the notch corner pass there, and groups in
# them left global-route overflow (run r40).
export SPARE_KEEP_OUT = 864 650 1031 1150 1030 650 1140 802 1140 765 1400 802 700 964 912 1032
export SPARE_GROUP_GAP = 10
# The plan's group count, and the bound on the Manhattan distance from each register to the nearest spare of every
# type, which the spare-cell report holds the layout to
export SPARE_GROUPS = 36
export SPARE_BOUND_UM = 320

# Placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export SCAN_CHAINS = 8

# Register cloning after the first global placement, ahead of scan stitching
# Datapath registers of the check-node lanes, the bank scheduler and the ACS array that drive more than the limit are
# copied, and their loads are shared out by place in groups small enough to leave room for repair.
export CLONE_REGISTER_PATTERNS = u_ldpc_core.u_lane* u_ldpc_core.u_scheduler.* u_llr_banks.u_bank*.read_data* \
  u_viterbi_core.u_path_metric_store.* u_viterbi_core.u_branch_metric.*
export CLONE_FANOUT_LIMIT = 24
export CLONE_GROUP_SIZE = 20

# Clock tree
# IHP's fanout limit of 8 binds the tree as well, so leaf clusters hold at most 8 sinks. No distance between buffers
# is given: with one, the tree builder repeated every trunk at 151 um and padded the near branches to match, 35 levels
# deep. Register clock pins may see up to 0.15 ns of slew at the slow corner, which leaves about 0.11 ns at the
# typical one against the limit of 0.15 ns there, and took a fifth of the tree's power away. The skew limits keep the
# builder from spending skew on data paths, since the SRAM clock advance and the port budgets count from the mean
# register arrival. The SRAMs and the hclk delay are dealt with after the tree step.
export CTS_CLUSTER_SIZE = 8
export CTS_MAX_SKEW = 0.2
export CTS_MAX_SLEW = 0.15
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -max_slew $(CTS_MAX_SLEW) -max_skew $(CTS_MAX_SKEW) \
  -may_skew 0 -no_tree_balance
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_prepare.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_SNAPSHOTS = 1
# SDC_FILE is gone by the tree step, so the constraints are passed on under a name of their own
export FLOW_CONSTRAINTS = $(SDC_FILE)
# Least advance of each SRAM clock pin on the mean register arrival at the slow corner; input hold can ask for more
export SRAM_CLOCK_ADVANCE = 1.0

# Routing and fill
# Detailed routing starts only from a global route without overflow. Timing is not repaired at global routing: its
# hold buffers, placed on estimated wires, were what left overflow at the notch corner, and the hold ECO repairs on
# the extracted routed layout instead.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route_check.tcl
# Decap cells in every gap of four sites or more, fill cells in the rest. The hold ECO takes them out and puts them
# back after its own routing.
export FILL_CELLS = sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1
