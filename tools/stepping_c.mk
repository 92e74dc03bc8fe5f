# STEPPING C SYNTHESIS AND LAYOUT
# Stepping C's flow lays out stepping B's RTL as released, without the log-write patch, synthesized with clock
# gates on the existing load enables, by the flow variant in flow/stepping_c, in a build folder of its own. The including make file sets
# STEPPING_C_DIR and the variables of flow.mk.
C_SYNTH_DIR := $(STEPPING_C_DIR)/synth
C_FLOW_DIR := $(STEPPING_C_DIR)/flow
C_RESULTS := $(C_FLOW_DIR)/results/ihp-sg13g2/tsr/base
C_LOGS := $(C_FLOW_DIR)/logs/ihp-sg13g2/tsr/base
C_CONFIG := $(TSR_ROOT)/flow/stepping_c/config.mk
C_PLACED_DEF := $(C_FLOW_DIR)/placed.def
C_GLOBAL_PLACED_DEF := $(C_RESULTS)/3_3_place_gp.def
C_FINAL_DEF := $(C_FLOW_DIR)/final.def
C_FINAL_GDS := $(C_FLOW_DIR)/final.gds
ORFS_C := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(C_CONFIG) \
    WORK_HOME=$(C_FLOW_DIR) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS)
C_SCRIPTS_DIR := $(TSR_ROOT)/flow/stepping_c

.PHONY: synth-c floorplan-c global-place-c place-c cts-c global-route-c route-c final-c gds-c

synth-c: $(C_SYNTH_DIR)/tsr_top.v

$(C_SYNTH_DIR)/tsr_top.v: $(C_BASE_SOURCES) $(TSR_ROOT)/eco/design_b.json $(TSR_ROOT)/tools/synth.tcl \
    $(C_SYNTH_SDC)
	mkdir -p $(C_SYNTH_DIR)
	cd $(TSR_ROOT) && PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) NUM_CORES=$(THREADS) SYNTH_CLOCK_GATES=1 \
	    $(GATESYN) tools/synth.tcl $(C_SYNTH_DIR) $(C_SYNTH_SDC) $(C_BASE_RTL_FILES) > $(C_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(C_SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(logic_cells|registers|clock_gates|buffers|ties|std_cell_area_um2) |SEQ-011' $(C_SYNTH_DIR)/synth.log

$(C_RESULTS)/1_synth.odb: $(C_SYNTH_DIR)/tsr_top.v $(TSR_ROOT)/constraints/tsr_func.sdc $(TSR_ROOT)/flow/tsr_flow.sdc \
    $(TSR_ROOT)/flow/strict_sdc.tcl $(TSR_ROOT)/flow/config.mk $(C_CONFIG)
	mkdir -p $(C_RESULTS) $(C_LOGS)
	cp $(C_SYNTH_DIR)/tsr_top.v $(C_RESULTS)/1_2_yosys.v
	cp $(TSR_ROOT)/flow/tsr_flow.sdc $(C_RESULTS)/1_2_yosys.sdc
	$(ORFS_C) do-1_synth

floorplan-c: $(C_RESULTS)/2_floorplan.odb

$(C_RESULTS)/2_floorplan.odb: $(C_RESULTS)/1_synth.odb $(FLOORPLAN_SCRIPTS) $(C_SCRIPTS_DIR)/scan_swap.tcl
	$(ORFS_C) do-floorplan

global-place-c: $(C_RESULTS)/3_3_place_gp.odb

$(C_RESULTS)/3_3_place_gp.def: $(C_RESULTS)/3_3_place_gp.odb ;

$(C_RESULTS)/3_3_place_gp.odb: $(C_RESULTS)/2_floorplan.odb $(GLOBAL_PLACE_SCRIPTS) \
    $(addprefix $(C_SCRIPTS_DIR)/,after_global_place.tcl spares.tcl)
	$(ORFS_C) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place-c: $(C_PLACED_DEF)

$(C_RESULTS)/3_place.odb: $(C_RESULTS)/3_3_place_gp.odb $(DETAIL_PLACE_SCRIPTS)
	$(ORFS_C) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(C_PLACED_DEF): $(C_RESULTS)/3_place.odb
	cp $(C_RESULTS)/3_5_place_dp.def $@

cts-c: $(C_RESULTS)/4_cts.odb

$(C_RESULTS)/4_cts.odb: $(C_RESULTS)/3_place.odb $(CTS_SCRIPTS) $(addprefix $(C_SCRIPTS_DIR)/,after_cts.tcl gated_repair.tcl port_registers.tcl)
	$(ORFS_C) do-4_1_cts do-4_cts

global-route-c: $(C_RESULTS)/5_1_grt.odb

$(C_RESULTS)/5_1_grt.odb: $(C_RESULTS)/4_cts.odb $(GLOBAL_ROUTE_SCRIPTS)
	$(ORFS_C) do-5_1_grt

route-c: $(C_RESULTS)/5_route.odb

# After detailed routing, the arrival check measures both trees against stepping A on the routed layout, and
# flow/stepping_c/arrival.tcl sets the kinds of each root's last two stages by measurement, routing only their
# nets again, before fill.
C_ARRIVAL_DIR := $(STEPPING_C_DIR)/arrival

$(C_RESULTS)/5_route.odb: $(C_RESULTS)/5_1_grt.odb $(ROUTE_SCRIPTS) $(C_SCRIPTS_DIR)/arrival.tcl \
    $(STEPPING_C_DIR)/checks/arrival_a.txt $(TSR_ROOT)/scripts/port_arrival.tcl $(TSR_ROOT)/scripts/timing_common.tcl
	$(ORFS_C) do-5_2_route
	rm -rf $(C_ARRIVAL_DIR)
	mkdir -p $(C_ARRIVAL_DIR)
	cp $(C_RESULTS)/5_2_route.odb $(C_ARRIVAL_DIR)/routed.odb
	for corner in slow fast; do \
	    ARRIVAL_CORNER=$$corner ARRIVAL_DEF=$(C_RESULTS)/5_2_route.def ARRIVAL_OUT=$(C_ARRIVAL_DIR)/routed_$$corner.txt \
	    $(PORT_ARRIVAL) > $(C_ARRIVAL_DIR)/routed_$$corner.log 2>&1 || { tail -20 $(C_ARRIVAL_DIR)/routed_$$corner.log; exit 1; }; \
	done
	cd $(C_ARRIVAL_DIR) && PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) STEPPING_C_SCRIPTS=$(C_SCRIPTS_DIR)/ \
	    ARRIVAL_DB=routed.odb ARRIVAL_SDC=$(TSR_ROOT)/constraints/tsr_func.sdc \
	    ARRIVAL_REFERENCE=$(STEPPING_C_DIR)/checks/arrival_a.txt ARRIVAL_ROUTED="routed_slow.txt routed_fast.txt" \
	    ARRIVAL_SPEF=trial.spef ARRIVAL_DB_OUT=$(C_RESULTS)/5_2_route.odb ARRIVAL_DEF_OUT=$(C_RESULTS)/5_2_route.def \
	    $(LAYPNR) -exit -no_init -threads $(THREADS) $(C_SCRIPTS_DIR)/arrival.tcl > arrival.log 2>&1 \
	    || { tail -20 $(C_ARRIVAL_DIR)/arrival.log; exit 1; }
	grep 'takes\|routed again' $(C_ARRIVAL_DIR)/arrival.log
	$(ORFS_C) do-5_3_fillcell do-5_route do-5_route.sdc

final-c: $(C_FINAL_DEF)

$(C_FINAL_DEF): $(C_RESULTS)/5_route.odb
	$(ORFS_C) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	cp $(C_RESULTS)/6_final.def $@

gds-c: $(C_FINAL_GDS)

$(C_FINAL_GDS): $(C_FINAL_DEF)
	$(ORFS_C) do-gds
	cp $(C_RESULTS)/6_final.gds $@

# EQUIVALENCE
# Stepping C's final netlist, after the log-write ECO, is proved equal to the reference of stepping B's RTL,
# guided by the hints of that RTL's synthesis with stepping C's settings, which read the clock gates as the
# registers' load enables. The fault is the one of steppings A and B, in stepping C's netlist.
C_FINAL_NETLIST := $(C_LOG_RESULTS)/6_final.v

.PHONY: equiv-c equiv-c-fault

$(EQUIV_INPUTS)/hints_c/hints.lec: $(C_LOG_SYNTH_DIR)/tsr_top.v
	test -f $(C_LOG_SYNTH_DIR)/hints/hints.lec
	rm -rf $(EQUIV_INPUTS)/hints_c
	mkdir -p $(EQUIV_INPUTS)
	cp -r $(C_LOG_SYNTH_DIR)/hints $(EQUIV_INPUTS)/hints_c

$(EQUIV_INPUTS)/final_c.v: $(C_LOG_FINAL_DEF) $(TSR_ROOT)/scripts/remove_ports.py $(TSR_ROOT)/tools/stepping_c.mk
	mkdir -p $(EQUIV_INPUTS)
	python3 $(TSR_ROOT)/scripts/remove_ports.py $(C_FINAL_NETLIST) $@ --top tsr_top $(addprefix --port ,$(SCAN_OUTPUTS))

$(EQUIV_INPUTS)/fault_c.v: $(EQUIV_INPUTS)/final_c.v $(TSR_ROOT)/scripts/invert_pin.py
	python3 $(TSR_ROOT)/scripts/invert_pin.py $< $@ --net '$(FAULT_NET)' --driver-pin Q --pin D \
	    --cell sg13g2_inv_1 --cell-input A --cell-output Y

EQUIV_C_COMMON := $(EQUIV_INPUTS)/ref_b.v $(EQUIV_INPUTS)/hints_c/hints.lec $(TSR_ROOT)/tools/equiv.py $(TSR_ROOT)/tools/eqcheck_job.py \
    $(TSR_ROOT)/eco/design_b.json

equiv-c: $(EQUIV_C_COMMON) $(EQUIV_INPUTS)/final_c.v
	$(call EQUIV_JOB,final_c,ref_b,hints_c,eco/design_b.json)
	$(call EQUIV_RUN,final_c,EQUIVALENT)

equiv-c-fault: $(EQUIV_C_COMMON) $(EQUIV_INPUTS)/fault_c.v
	$(call EQUIV_JOB,fault_c,ref_b,hints_c,eco/design_b.json)
	$(call EQUIV_RUN,fault_c,NOT-EQUIVALENT)

# SCAN SHIFT
# Stepping C's chains are traced in its final DEF after the log-write ECO and shifted through its final netlist.
C_SCAN_DIR := $(STEPPING_C_DIR)/scan

.PHONY: scan-shift-c

$(C_SCAN_DIR)/lengths.txt: $(C_LOG_FINAL_DEF)
	mkdir -p $(C_SCAN_DIR)
	$(SCAN_CHAINS) --def $(C_LOG_FINAL_DEF) > $@

scan-shift-c: $(C_SCAN_DIR)/lengths.txt
	$(SCAN_SHIFT) $(C_LOG_RESULTS)/6_final.v $$(cat $<) > $(C_SCAN_DIR)/shift.log 2>&1 || { tail -20 $(C_SCAN_DIR)/shift.log; exit 1; }
	grep -E '^(chain|SCAN)' $(C_SCAN_DIR)/shift.log
	grep -q '^SCAN SHIFT PASS' $(C_SCAN_DIR)/shift.log

# HAND-OFF VIEWS
# The same views of stepping C, from its final layout and database after the log-write ECO.
C_HANDOFF_DIR ?= $(HANDOFF_ROOT)/c

.PHONY: handoff-c

handoff-c: $(C_HANDOFF_DIR)/logs/handoff.done

$(C_HANDOFF_DIR)/logs/handoff.done: $(C_LOG_FINAL_GDS) $(HANDOFF_INPUTS)
	$(call handoff_views,$(ORFS_C_LOG),$(C_LOG_RESULTS),$(C_LOG_FINAL_DEF),$(C_LOG_FINAL_GDS),$(C_HANDOFF_DIR))
