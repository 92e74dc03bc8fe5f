# DERIVATIVE D LAYOUT
# Derivative D lays out stepping C1's netlist, which synthesis writes with stepping C's clock gates, anew in
# its own outline, with the flow variant in flow/derivative_d and a build folder of its own. The including
# make file sets DERIVATIVE_D_DIR and the variables of flow.mk, stepping_c.mk and stepping_c1.mk.
D_NETLIST := $(C1_SYNTH_DIR)/tsr_top.v
D_FLOW_DIR := $(DERIVATIVE_D_DIR)/flow
D_RESULTS := $(D_FLOW_DIR)/results/ihp-sg13g2/tsr/base
D_LOGS := $(D_FLOW_DIR)/logs/ihp-sg13g2/tsr/base
D_CONFIG := $(TSR_ROOT)/flow/derivative_d/config.mk
D_PLACED_DEF := $(D_FLOW_DIR)/placed.def
D_FINAL_DEF := $(D_FLOW_DIR)/final.def
D_FINAL_GDS := $(D_FLOW_DIR)/final.gds
D_SCRIPTS_DIR := $(TSR_ROOT)/flow/derivative_d
D_FLOORPLAN_SCRIPTS := $(TSR_ROOT)/flow/plan_base.tcl $(C_CONFIG) $(C_SCRIPTS_DIR)/scan_swap.tcl \
    $(addprefix $(D_SCRIPTS_DIR)/,config.mk plan.tcl)
D_PLACE_SCRIPTS := $(addprefix $(D_SCRIPTS_DIR)/,after_global_place.tcl spares.tcl)
D_CTS_SCRIPTS := $(TSR_ROOT)/tools/before_cts_c.tcl $(C_SCRIPTS_DIR)/gated_repair.tcl $(D_SCRIPTS_DIR)/after_cts.tcl

$(eval $(call layout_stages,D,d))

# EQUIVALENCE
# Derivative D's final netlist is proved equal to the reference of stepping C1's RTL, guided by the hints of
# stepping C1's synthesis, which read the clock gates as the registers' load enables. The jobs run in stepping
# C1's folder beside its own, with that reference and those hints. The fault is the one of steppings A to C.
D_FINAL_NETLIST := $(D_RESULTS)/6_final.v

.PHONY: equiv-d equiv-d-fault

$(C1_EQUIV_INPUTS)/final_d.v: $(D_FINAL_DEF) $(TSR_ROOT)/scripts/remove_ports.py $(TSR_ROOT)/tools/derivative_d.mk
	mkdir -p $(C1_EQUIV_INPUTS)
	python3 $(TSR_ROOT)/scripts/remove_ports.py $(D_FINAL_NETLIST) $@ --top tsr_top $(addprefix --port ,$(SCAN_OUTPUTS))

$(C1_EQUIV_INPUTS)/fault_d.v: $(C1_EQUIV_INPUTS)/final_d.v $(TSR_ROOT)/scripts/invert_pin.py
	python3 $(TSR_ROOT)/scripts/invert_pin.py $< $@ --net '$(FAULT_NET)' --driver-pin Q --pin D \
	    --cell sg13g2_inv_1 --cell-input A --cell-output Y

equiv-d equiv-d-fault: EQUIV_DIR := $(C1_EQUIV_DIR)

equiv-d: $(EQUIV_C1_COMMON) $(C1_EQUIV_INPUTS)/final_d.v
	$(call EQUIV_JOB,final_d,ref_c1,hints_c1,eco/design_c1.json)
	$(call EQUIV_RUN,final_d,EQUIVALENT)

equiv-d-fault: $(EQUIV_C1_COMMON) $(C1_EQUIV_INPUTS)/fault_d.v
	$(call EQUIV_JOB,fault_d,ref_c1,hints_c1,eco/design_c1.json)
	$(call EQUIV_RUN,fault_d,NOT-EQUIVALENT)

# SCAN SHIFT
# Derivative D's chains are traced in its own final DEF and shifted through its final netlist.
$(eval $(call scan_shift,D,d,$(DERIVATIVE_D_DIR)/scan))

# HAND-OFF VIEWS
# The same views of derivative D, from its own final layout and database.
D_HANDOFF_DIR ?= $(HANDOFF_ROOT)/d
$(eval $(call handoff_rules,D,d))
