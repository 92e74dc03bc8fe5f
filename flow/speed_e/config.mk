# Speed grade E reads stepping C's settings, which read stepping A's, so it keeps stepping A's outline, rows and
# pins. It runs clk_core at 150 MHz and takes derivative D's placement and tree hooks, which place D's general
# spare groups and ECO clusters and keep the SRAM lead, unchanged. The files of steppings A and C and of
# derivative D are not changed.
SPEED_E_SCRIPTS := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(SPEED_E_SCRIPTS)../stepping_c/config.mk
export SPEED_E_SCRIPTS
export DERIVATIVE_D_SCRIPTS := $(abspath $(SPEED_E_SCRIPTS)../derivative_d)/

# CONSTRAINTS
export TSR_CORE_PERIOD = 6.6667

# FLOORPLAN
export TSR_PLAN = $(SPEED_E_SCRIPTS)plan.tcl
export PDN_TCL = $(SPEED_E_SCRIPTS)pdn.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(DERIVATIVE_D_SCRIPTS)after_global_place.tcl

# CLOCK TREE
# E goes into the faster chip, which builds its own tree, so E's trees are not balanced to stepping A's arrival.
export POST_CTS_TCL = $(DERIVATIVE_D_SCRIPTS)after_cts.tcl
