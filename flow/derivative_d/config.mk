# Derivative D reads stepping C's settings, which read stepping A's, and replaces the outline, the plan and the
# hooks below. The files of steppings A and C are not changed.
DERIVATIVE_D_SCRIPTS := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
include $(DERIVATIVE_D_SCRIPTS)../stepping_c/config.mk
export DERIVATIVE_D_SCRIPTS

# FLOORPLAN
# The die is 1.25 times as tall as it is wide. Its size was fixed at the first placement with the spare groups
# for 53 % utilization (the specification's section on derivative D's floorplan).
export TSR_ASPECT = 0.8
export TSR_DIE_WIDTH = 1586.40
export TSR_DIE_HEIGHT = 1983.00
export TSR_PLAN = $(DERIVATIVE_D_SCRIPTS)plan.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(DERIVATIVE_D_SCRIPTS)after_global_place.tcl

# CLOCK TREE
# Derivative D goes into another chip, so its trees are not balanced to stepping A's arrival. The tree hook
# keeps the SRAM lead and stepping C's repair and power recovery.
export POST_CTS_TCL = $(DERIVATIVE_D_SCRIPTS)after_cts.tcl
