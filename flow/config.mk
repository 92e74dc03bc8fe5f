export DESIGN_NAME = tsr_top
export DESIGN_NICKNAME = tsr
export PLATFORM = ihp-sg13g2

export FLOW_SCRIPTS := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_SCRIPTS)/..)
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_DIR

# LIBRARIES
SRAM_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export SRAM_MACROS
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)
# The pads' views are for a chip top, not for this block.
export LOAD_ADDITIONAL_FILES = 0

# CONSTRAINTS
export TSR_SDC = $(PROJECT_ROOT)/constraints/tsr_func.sdc
export SDC_FILE = $(FLOW_SCRIPTS)tsr_flow.sdc
export PLATFORM_TCL = $(FLOW_SCRIPTS)strict_sdc.tcl

# FLOORPLAN
export TSR_UTILIZATION = 0.53
export TSR_ASPECT = 1.6
export TSR_CORE_MARGIN = 10
# The outline frozen at RTL freeze: 53 % of the core on the first routed design, die 1.6 times as wide as tall
export TSR_DIE_WIDTH = 2269.76
export TSR_DIE_HEIGHT = 1418.60
export TSR_PLAN = $(FLOW_SCRIPTS)plan.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)pins.tcl
export MAKE_TRACKS = $(FLOW_SCRIPTS)tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)routing_layers.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)macros.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(FLOW_SCRIPTS)rows.tcl
export POST_TAPCELL_TCL = $(FLOW_SCRIPTS)capture.tcl
export PDN_TCL = $(FLOW_SCRIPTS)pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)grid_done.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)regions.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)after_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)place_repair.tcl
export PLACE_DENSITY = 0.60
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0

# CLOCK TREE
# CTS_ARGS replaces the other tree settings, so the leaf cluster size of 8 is repeated in it, as the kit's
# fanout limit binds clock nets too. The skew bound keeps the tree from spending skew on timing.
export CTS_CLUSTER_SIZE = 8
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -max_skew 0.15
export PRE_CTS_TCL = $(FLOW_SCRIPTS)cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)after_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TSR_FLOW_SDC = $(FLOW_SCRIPTS)tsr_flow.sdc
# Hold into the SRAMs needs a margin of 0.1 ns.
export HOLD_SLACK_MARGIN = 0.1

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)before_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)after_global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)after_detail_route.tcl
# Decap cells break the kit's Metal1 spacing rule, so the rows are filled with plain fill cells.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export POST_FILLCELL_TCL = $(FLOW_SCRIPTS)after_fill.tcl
