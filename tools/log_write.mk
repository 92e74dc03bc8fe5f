# LOG-WRITE ECO
# The including make files set the level's folders and sources: PREFIX_FLOW_DIR, PREFIX_RESULTS, PREFIX_LOGS,
# PREFIX_FINAL_DEF, PREFIX_FINAL_GDS, PREFIX_BASE_RESULTS, PREFIX_BASE_DEF and PREFIX_CONFIG, and the variables
# of flow.mk.

# $(eval $(call log_write_eco,PREFIX,suffix)) wires the log write's reference gate from two spare cells of the
# base level's final database, which stays as it is: the netlist edit, routing of the changed nets alone in a
# scratch copy, the splice of their wiring, and the final report and GDS steps of the base level's flow, with
# the base level's final constraints.
define log_write_eco
ORFS_$(1) = $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile DESIGN_CONFIG=$$($(1)_CONFIG) \
    WORK_HOME=$$($(1)_FLOW_DIR) OPENROAD_EXE=$$(LAYPNR) NUM_CORES=$$(THREADS)
$(1)_ECO_DIR := $$($(1)_FLOW_DIR)/eco

.PHONY: eco-$(2) final-$(2) gds-$(2)

eco-$(2): $$($(1)_RESULTS)/6_1_fill.odb

# The flow's final report writes the database and constraints beside the final DEF.
$$($(1)_BASE_RESULTS)/6_final.odb $$($(1)_BASE_RESULTS)/6_final.sdc: | $$($(1)_BASE_DEF) ;
$$($(1)_RESULTS)/6_final.odb: | $$($(1)_FINAL_DEF) ;

$$($(1)_ECO_DIR)/edit.def: $$($(1)_BASE_RESULTS)/6_final.odb $$($(1)_BASE_RESULTS)/6_final.sdc $$(LOG_WRITE_SCRIPTS)
	rm -rf $$($(1)_ECO_DIR)
	mkdir -p $$($(1)_ECO_DIR)
	cp $$($(1)_BASE_RESULTS)/6_final.odb $$($(1)_ECO_DIR)/base_final.odb
	cd $$($(1)_ECO_DIR) && ECO_START_DB=base_final.odb ECO_NETS=changed_nets.txt ECO_EDIT_DB=edit.odb ECO_EDIT_DEF=edit.def \
	    ECO_SDC=$$($(1)_BASE_RESULTS)/6_final.sdc $$(LOG_WRITE_TIMING) \
	    $$(LAYPNR) -exit -no_init -threads $$(THREADS) $$(TSR_ROOT)/flow/eco_log_write.tcl > edit.log 2>&1 \
	    || { tail -20 $$($(1)_ECO_DIR)/edit.log; exit 1; }
	grep -E '^(spare_|ECO)' $$($(1)_ECO_DIR)/edit.log

$$($(1)_ECO_DIR)/routed.def: $$($(1)_ECO_DIR)/edit.def
	cd $$($(1)_ECO_DIR) && $$(ECO_ENV) ECO_EDIT_DEF=edit.def ECO_NETS=changed_nets.txt ECO_ROUTED_NETS=routed_nets.txt \
	    ECO_ROUTED_DEF=routed.def ECO_DRC_REPORT=route_drc.rpt \
	    $$(LAYPNR) -exit -no_init -threads $$(THREADS) $$(TSR_ROOT)/flow/eco_route.tcl > route.log 2>&1 \
	    || { tail -20 $$($(1)_ECO_DIR)/route.log; exit 1; }
	grep -E 'ECO route|Number of violations|ANT-000[12]' $$($(1)_ECO_DIR)/route.log

$$($(1)_ECO_DIR)/spliced.def: $$($(1)_ECO_DIR)/routed.def
	python3 $$(TSR_ROOT)/scripts/splice_def.py --edited $$($(1)_ECO_DIR)/edit.def --routed $$< \
	    --nets $$($(1)_ECO_DIR)/routed_nets.txt --out $$@

$$($(1)_RESULTS)/6_1_fill.odb: $$($(1)_ECO_DIR)/spliced.def $$($(1)_BASE_RESULTS)/6_final.sdc
	mkdir -p $$($(1)_RESULTS) $$($(1)_LOGS)
	cd $$($(1)_ECO_DIR) && $$(ECO_ENV) ECO_SPLICED_DEF=spliced.def ECO_FILL_DB=$$@ \
	    $$(LAYPNR) -exit -no_init -threads $$(THREADS) $$(TSR_ROOT)/flow/eco_assemble.tcl > assemble.log 2>&1 \
	    || { tail -20 $$($(1)_ECO_DIR)/assemble.log; exit 1; }
	grep -E 'check_wiring|ANT-000[12]|ECO:' $$($(1)_ECO_DIR)/assemble.log
	cp $$($(1)_BASE_RESULTS)/6_final.sdc $$($(1)_RESULTS)/6_1_fill.sdc
	cp $$($(1)_RESULTS)/6_1_fill.sdc $$($(1)_RESULTS)/6_final.sdc

final-$(2): $$($(1)_FINAL_DEF)

$$($(1)_FINAL_DEF): $$($(1)_RESULTS)/6_1_fill.odb
	$$(ORFS_$(1)) do-6_report
	cp $$($(1)_RESULTS)/6_final.def $$@

gds-$(2): $$($(1)_FINAL_GDS)

$$($(1)_FINAL_GDS): $$($(1)_FINAL_DEF)
	$$(ORFS_$(1)) do-gds
	cp $$($(1)_RESULTS)/6_final.gds $$@
endef

# The edit times the new gates at the slow corner.
LOG_WRITE_SCRIPTS := $(addprefix $(TSR_ROOT)/flow/,eco_log_write.tcl eco_route.tcl eco_assemble.tcl routing_layers.tcl) \
    $(TSR_ROOT)/scripts/splice_def.py
LOG_WRITE_TIMING = ECO_RC=$(PLATFORM_DIR)/setRC.tcl \
    ECO_LIBERTY="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)"

# $(call reference_synthesis,sources stamp,design file,synthesis folder,constraints[,clock gates]) synthesizes a
# level's RTL as sign-off's reference netlist, with the stages or hints that guide its equivalence check.
define reference_synthesis
$(3)/tsr_top.v: $(1) $$(TSR_ROOT)/$(2) $$(TSR_ROOT)/tools/synth.tcl $(4)
	mkdir -p $(3)
	cd $$(TSR_ROOT) && PLATFORM_DIR=$$(PLATFORM_DIR) SRAM_DIR=$$(SRAM_DIR) NUM_CORES=$$(THREADS) $(if $(5),SYNTH_CLOCK_GATES=1) \
	    $$(GATESYN) tools/synth.tcl $(3) $(4) \
	    $$$$(python3 -c 'import json; print(" ".join(json.load(open("$(2)"))["files"]))') > $(3)/synth.log 2>&1 \
	    || { tail -20 $(3)/synth.log; exit 1; }
	grep -E '^(logic_cells|registers|clock_gates|buffers|ties|std_cell_area_um2) |SEQ-011' $(3)/synth.log
endef

# STEPPING A'S EQUIVALENCE
# Stepping A's final netlist is proved equal to the reference of the frozen RTL with the log-write patch,
# guided by the stages of that RTL's synthesis. The fault is the one of the placed netlist.
.PHONY: equiv-a equiv-a-fault

$(EQUIV_INPUTS)/ref_a.v: $(STEPPING_A_SOURCES) $(TSR_ROOT)/eco/design_a.json $(TSR_ROOT)/tools/log_write.mk
	mkdir -p $(EQUIV_INPUTS)
	cd $(TSR_ROOT) && $(GATESYN) ref --top tsr_top $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --remove-port ,$(SCAN_OUTPUTS)) \
	    --findings $(EQUIV_INPUTS)/findings_a.txt -o $@ $(A_RTL_FILES) > $(EQUIV_DIR)/ref_a.log 2>&1 \
	    || { tail -20 $(EQUIV_DIR)/ref_a.log; exit 1; }

$(EQUIV_INPUTS)/stages_a/ladder.txt: $(A_SYNTH_DIR)/tsr_top.v
	test -f $(A_SYNTH_DIR)/stages/ladder.txt
	rm -rf $(EQUIV_INPUTS)/stages_a
	mkdir -p $(EQUIV_INPUTS)
	cp -r $(A_SYNTH_DIR)/stages $(EQUIV_INPUTS)/stages_a

$(EQUIV_INPUTS)/final_a.v: $(A_FINAL_DEF) $(TSR_ROOT)/scripts/remove_ports.py $(TSR_ROOT)/tools/log_write.mk
	mkdir -p $(EQUIV_INPUTS)
	python3 $(TSR_ROOT)/scripts/remove_ports.py $(A_RESULTS)/6_final.v $@ --top tsr_top $(addprefix --port ,$(SCAN_OUTPUTS))

$(EQUIV_INPUTS)/fault_a.v: $(EQUIV_INPUTS)/final_a.v $(TSR_ROOT)/scripts/invert_pin.py
	python3 $(TSR_ROOT)/scripts/invert_pin.py $< $@ --net '$(FAULT_NET)' --driver-pin Q --pin D \
	    --cell sg13g2_inv_1 --cell-input A --cell-output Y

EQUIV_A_COMMON := $(EQUIV_INPUTS)/ref_a.v $(EQUIV_INPUTS)/stages_a/ladder.txt $(TSR_ROOT)/tools/equiv.py $(TSR_ROOT)/tools/eqcheck_job.py \
    $(TSR_ROOT)/eco/design_a.json

equiv-a: $(EQUIV_A_COMMON) $(EQUIV_INPUTS)/final_a.v
	$(call EQUIV_JOB,final_a,ref_a,stages_a,eco/design_a.json)
	$(call EQUIV_RUN,final_a,EQUIVALENT)

equiv-a-fault: $(EQUIV_A_COMMON) $(EQUIV_INPUTS)/fault_a.v
	$(call EQUIV_JOB,fault_a,ref_a,stages_a,eco/design_a.json)
	$(call EQUIV_RUN,fault_a,NOT-EQUIVALENT)
