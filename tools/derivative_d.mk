# DERIVATIVE D LAYOUT
# Derivative D lays out stepping C1's netlist, which synthesis writes with stepping C's clock gates, anew in
# its own outline, with the flow variant in flow/derivative_d and a build folder of its own. The including
# make file sets DERIVATIVE_D_DIR and the variables of flow.mk, stepping_c.mk and stepping_c1.mk.
D_FLOW_DIR := $(DERIVATIVE_D_DIR)/flow
D_RESULTS := $(D_FLOW_DIR)/results/ihp-sg13g2/tsr/base
D_LOGS := $(D_FLOW_DIR)/logs/ihp-sg13g2/tsr/base
D_CONFIG := $(TSR_ROOT)/flow/derivative_d/config.mk
D_PLACED_DEF := $(D_FLOW_DIR)/placed.def
D_GLOBAL_PLACED_DEF := $(D_RESULTS)/3_3_place_gp.def
D_FINAL_DEF := $(D_FLOW_DIR)/final.def
D_FINAL_GDS := $(D_FLOW_DIR)/final.gds
ORFS_D := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(D_CONFIG) \
    WORK_HOME=$(D_FLOW_DIR) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS)
D_SCRIPTS_DIR := $(TSR_ROOT)/flow/derivative_d
D_FLOORPLAN_SCRIPTS := $(FLOORPLAN_SCRIPTS) $(TSR_ROOT)/flow/plan_base.tcl $(C_CONFIG) $(C_SCRIPTS_DIR)/scan_swap.tcl \
    $(addprefix $(D_SCRIPTS_DIR)/,config.mk plan.tcl)

.PHONY: floorplan-d global-place-d place-d cts-d global-route-d route-d final-d gds-d

$(D_RESULTS)/1_synth.odb: $(C1_SYNTH_DIR)/tsr_top.v $(TSR_ROOT)/constraints/tsr_func.sdc $(TSR_ROOT)/flow/tsr_flow.sdc \
    $(TSR_ROOT)/flow/strict_sdc.tcl $(TSR_ROOT)/flow/config.mk $(C_CONFIG) $(D_CONFIG)
	mkdir -p $(D_RESULTS) $(D_LOGS)
	cp $(C1_SYNTH_DIR)/tsr_top.v $(D_RESULTS)/1_2_yosys.v
	cp $(TSR_ROOT)/flow/tsr_flow.sdc $(D_RESULTS)/1_2_yosys.sdc
	$(ORFS_D) do-1_synth

floorplan-d: $(D_RESULTS)/2_floorplan.odb

$(D_RESULTS)/2_floorplan.odb: $(D_RESULTS)/1_synth.odb $(D_FLOORPLAN_SCRIPTS)
	$(ORFS_D) do-floorplan

global-place-d: $(D_RESULTS)/3_3_place_gp.odb

$(D_RESULTS)/3_3_place_gp.def: $(D_RESULTS)/3_3_place_gp.odb ;

$(D_RESULTS)/3_3_place_gp.odb: $(D_RESULTS)/2_floorplan.odb $(GLOBAL_PLACE_SCRIPTS) \
    $(addprefix $(D_SCRIPTS_DIR)/,after_global_place.tcl spares.tcl)
	$(ORFS_D) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place-d: $(D_PLACED_DEF)

$(D_RESULTS)/3_place.odb: $(D_RESULTS)/3_3_place_gp.odb $(DETAIL_PLACE_SCRIPTS)
	$(ORFS_D) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(D_PLACED_DEF): $(D_RESULTS)/3_place.odb
	cp $(D_RESULTS)/3_5_place_dp.def $@

cts-d: $(D_RESULTS)/4_cts.odb

$(D_RESULTS)/4_cts.odb: $(D_RESULTS)/3_place.odb $(CTS_SCRIPTS) \
    $(TSR_ROOT)/tools/before_cts_c.tcl $(C_SCRIPTS_DIR)/gated_repair.tcl $(D_SCRIPTS_DIR)/after_cts.tcl
	$(ORFS_D) do-4_1_cts do-4_cts

global-route-d: $(D_RESULTS)/5_1_grt.odb

$(D_RESULTS)/5_1_grt.odb: $(D_RESULTS)/4_cts.odb $(GLOBAL_ROUTE_SCRIPTS)
	$(ORFS_D) do-5_1_grt

route-d: $(D_RESULTS)/5_route.odb

$(D_RESULTS)/5_route.odb: $(D_RESULTS)/5_1_grt.odb $(ROUTE_SCRIPTS)
	$(ORFS_D) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final-d: $(D_FINAL_DEF)

$(D_FINAL_DEF): $(D_RESULTS)/5_route.odb
	$(ORFS_D) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	cp $(D_RESULTS)/6_final.def $@

gds-d: $(D_FINAL_GDS)

$(D_FINAL_GDS): $(D_FINAL_DEF)
	$(ORFS_D) do-gds
	cp $(D_RESULTS)/6_final.gds $@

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
D_SCAN_DIR := $(DERIVATIVE_D_DIR)/scan

.PHONY: scan-shift-d

$(D_SCAN_DIR)/lengths.txt: $(D_FINAL_DEF)
	mkdir -p $(D_SCAN_DIR)
	$(SCAN_CHAINS) --def $(D_FINAL_DEF) > $@

scan-shift-d: $(D_SCAN_DIR)/lengths.txt
	$(SCAN_SHIFT) $(D_RESULTS)/6_final.v $$(cat $<) > $(D_SCAN_DIR)/shift.log 2>&1 || { tail -20 $(D_SCAN_DIR)/shift.log; exit 1; }
	grep -E '^(chain|SCAN)' $(D_SCAN_DIR)/shift.log
	grep -q '^SCAN SHIFT PASS' $(D_SCAN_DIR)/shift.log

# HAND-OFF VIEWS
# The same views of derivative D, from its own final layout and database.
D_HANDOFF_DIR ?= $(HANDOFF_ROOT)/d

.PHONY: handoff-d

handoff-d: $(D_HANDOFF_DIR)/logs/handoff.done

$(D_HANDOFF_DIR)/logs/handoff.done: $(D_FINAL_GDS) $(HANDOFF_INPUTS)
	$(call handoff_views,$(ORFS_D),$(D_RESULTS),$(D_FINAL_DEF),$(D_FINAL_GDS),$(D_HANDOFF_DIR))
