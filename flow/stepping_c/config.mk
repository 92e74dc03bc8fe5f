# Stepping C reads stepping A's settings and replaces the hooks and values below. A's files are not changed.
STEPPING_C_SCRIPTS := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(STEPPING_C_SCRIPTS)../config.mk
export STEPPING_C_SCRIPTS

# FLOORPLAN
# The outline is stepping A's frozen one, whatever the utilization comes to.
export POST_FLOORPLAN_TCL = $(STEPPING_C_SCRIPTS)scan_swap.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(STEPPING_C_SCRIPTS)after_global_place.tcl

# CLOCK TREE
# The sink clusters are driven by a small buffer, since a cluster of eight flops close together needs no more,
# and the larger buffers that the tree builder picks by load spend most of the tree's internal power. The tree
# is built of buffers only, as stepping A's is: the tree builder's inverter trunks ran late at the fast corner
# relative to the slow one. The same settings build the clk_fe tree.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -max_skew 0.15 \
    -sink_clustering_buffer sg13g2_buf_2 -no_inverters
# The tree is balanced on estimates that foretell extraction from the kit's rules: on the platform's wire values
# alone, clk_core's registers came out 0.198 ns apart at this stage and 0.354 ns once routed (run record r14).
# The setting is the layout tool's own, so its hook stands with the tool notes.
export PRE_CTS_TCL = $(STEPPING_C_SCRIPTS)../../tools/before_cts_c.tcl
export POST_CTS_TCL = $(STEPPING_C_SCRIPTS)after_cts.tcl
# The chip's clock tree is balanced to stepping A (sign-off's clock arrival on A's final layout: clk_core
# 2.3787 and 1.0035 ns, clk_fe 0.7920 and 0.3438 ns at the slow and fast corners). The tree hook moves the
# clk_core root midway to its loads, and sets each clock's root delay until the registers' mean arrival at this
# stage, from the placement estimate, comes nearest these targets at both corners. Routing and extraction then
# add to it (in run record r14's build: clk_core 80 and 25 ps, clk_fe 49 and 19 ps, slow and fast), and the
# stage after detailed routing can only add delay, by smaller kinds at the root. So each target is stepping A's
# figure less that change and less a reserve for the routed stage to close (clk_core 45 and 12 ps, clk_fe 35
# and 10 ps).
export TSR_ARRIVAL_CLK_CORE = 2.2540 0.9665
export TSR_ARRIVAL_CLK_FE = 0.7080 0.3150
