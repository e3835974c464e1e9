PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow
THREADS ?= 8
include $(PROJECT_DIR)/tools/tools.mk

# design
export DESIGN_NAME = mutare_dfe
export DESIGN_NICKNAME = mutare_dfe
export PLATFORM = ihp-sg13g2
export OPENROAD_EXE = $(PLACE_ROUTE_EXE)
# the router's result follows the thread count, so it is pinned
export NUM_CORES = 8

# synthesis
# scan flops come in after the floorplan, and clock gates only from their wrapper
SYNTH_DONT_USE = sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* \
    sg13g2_antennanp sg13g2_fill* sg13g2_decap*
SYNTH_RESETS = eq_rst_n hresetn

# netlist and constraints from synthesis, the SDC also under a name that the hooks read
export VERILOG_FILES = $(FLOW_BUILD)/synth/$(DESIGN_NAME).v
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/$(DESIGN_NAME).v
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export FLOW_SDC = $(SDC_FILE)
# One layout serves both speed grades, so it is timed and repaired at the faster one. Synthesis
# keeps the 137.5 MHz constraints, since it must stay area-driven to fit the frozen outline.
export FUNC_SDC = $(PROJECT_DIR)/constraints/func_150.sdc

# corners, SRAM views in both
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# outline, macros and pin regions from flow/floorplan.py
FLOORPLAN_UTILIZATION = 0.53
FLOORPLAN_ASPECT = 4
FLOORPLAN_CHANNEL = 40
FLOORPLAN_MARGIN = 10
# core outline frozen at RTL freeze, from 53% of the first synthesis of the frozen RTL
FLOORPLAN_CORE = 3492.48 873.18
-include $(FLOW_BUILD)/floorplan/floorplan.mk
export MACRO_PLACEMENT_TCL = $(FLOW_BUILD)/floorplan/macros.tcl
export IO_CONSTRAINTS = $(FLOW_BUILD)/floorplan/pins.tcl
export ANCHORS = $(FLOW_BUILD)/floorplan/anchors.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_flops.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
# spare cells for metal-only changes, a grid of clusters fixed before global placement
export SPARE_GRID = 13 4
export POST_PDN_TCL = $(PROJECT_DIR)/flow/spare_cells.tcl

# Metal5 is the top signal layer and TopMetal2 belongs to the chip
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/fastroute.tcl

# placement: after the first global placement the units' registers are fixed in their bands, and after
# the second they are released, placed once more from where they stand and stitched into scan chains
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/place_anchors.tcl
export ANCHOR_REFINE = 1
export SCAN_CHAINS = 6
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/release_anchors.tcl
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/fanout_trees.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/share_ties.tcl
export FANOUT_TREE_PORTS = eq_rst_n hresetn scan_en
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/repair_placed.tcl
export CLOCK_PIN_BUFFER = sg13g2_buf_16

# repair
export TNS_END_PERCENT = 100
export HOLD_SLACK_MARGIN = 0.1
# with estimates from the kit's extraction rules, the global-route estimate read slow setup at most
# 0.167 ns better than sign-off on the 200 worst paths of six layouts, so every setup repair works to
# a margin of 0.17 ns; the flow's own stages read the second name, and the hooks the first, which no
# stage clears
export SETUP_REPAIR_MARGIN = 0.17
export SETUP_SLACK_MARGIN = $(SETUP_REPAIR_MARGIN)
# wire estimates of each corner at the capacitance that sign-off extracts for it
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/layer_rc.tcl

# clock tree; Liberty's fanout limit of 8 binds the tree's leaves too, and without a bound
# on skew the tree builder spends over 1 ns of it on data paths
# The tree builder buffers the long wires from the clock ports itself. A buffer distance of
# 200 um gave 28 to 35 levels and 2.7 ns of latency, against 10 to 11 levels and 2.1 ns without.
export CTS_CLUSTER_SIZE = 8
export CTS_MAX_SKEW = 0.25
# eight registers within a few tens of microns need no more than sg13g2_buf_2 at a leaf
export CTS_LEAF_BUFFER = sg13g2_buf_2
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -max_skew $(CTS_MAX_SKEW) -sink_clustering_buffer $(CTS_LEAF_BUFFER)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/repair_clocked.tcl

# decap and fill in the free row space before detailed routing
export DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/decap.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
