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
export POST_CTS_TCL = $(STEPPING_C_SCRIPTS)after_cts.tcl
# The chip's clock tree is balanced to stepping A (sign-off's clock arrival on A's final layout: clk_core
# 2.3787 and 1.0035 ns, clk_fe 0.7920 and 0.3438 ns at the slow and fast corners). The tree hook moves the
# clk_core root midway to its loads, and sets each clock's root delay until the registers' mean arrival at this
# stage, from the placement estimate, comes nearest these targets at both corners. The estimate reads the
# trees differently from sign-off's extraction, so each target is stepping A's figure less what routing and
# extraction changed in earlier builds of this flow at eight threads, the mean of three: clk_core +0.013 ns
# slow and -0.068 ns fast, clk_fe +0.002 and -0.035 ns. That change varied by up to 60 ps at the slow corner
# from one build to the next with nothing changed but the other tree, so these targets hold only for the build
# that they were set for, and the routed layout's arrival is what the clock report checks (run record r12).
export TSR_ARRIVAL_CLK_CORE = 2.3660 1.0715
export TSR_ARRIVAL_CLK_FE = 0.7900 0.3790
