# STEPPING C1 SYNTHESIS, ECO AND CHECKS
# The including make file sets STEPPING_C1_DIR, C1_BASE_DIR and the C1 folders, and the variables of flow.mk and
# stepping_c.mk.

# SYNTHESIS
# Stepping C1's RTL is synthesized with stepping C's script and synthesis constraints. The netlist is sign-off's
# reference, and its hints guide the equivalence check.
C1_SYNTH_SDC = $(C1_BASE_DIR)/synthesis.sdc

.PHONY: synth-c1 eco-c1 final-c1 gds-c1

synth-c1: $(C1_SYNTH_DIR)/tsr_top.v

$(C1_SYNTH_DIR)/tsr_top.v: $(STEPPING_C1_SOURCES) $(TSR_ROOT)/eco/design_c1.json $(TSR_ROOT)/tools/synth.tcl \
    $(C1_SYNTH_SDC)
	mkdir -p $(C1_SYNTH_DIR)
	cd $(TSR_ROOT) && PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) NUM_CORES=$(THREADS) SYNTH_CLOCK_GATES=1 \
	    $(GATESYN) tools/synth.tcl $(C1_SYNTH_DIR) $(C1_SYNTH_SDC) $(C1_RTL_FILES) > $(C1_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(C1_SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(logic_cells|registers|clock_gates|buffers|ties|std_cell_area_um2) |SEQ-011' $(C1_SYNTH_DIR)/synth.log

# ECO
# The edit starts from a copy of stepping C's final database, which stays as it is. The final report and GDS
# steps run in stepping C's flow variant.
ORFS_C1 := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(C_CONFIG) \
    WORK_HOME=$(C1_FLOW_DIR) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS)

eco-c1: $(C1_RESULTS)/6_1_fill.odb

$(C1_ECO_DIR)/edit.def: $(C1_BASE_RESULTS)/6_final.odb $(C1_BASE_RESULTS)/6_final.sdc $(C1_ECO_SCRIPTS)
	rm -rf $(C1_ECO_DIR)
	mkdir -p $(C1_ECO_DIR)
	cp $(C1_BASE_RESULTS)/6_final.odb $(C1_ECO_DIR)/c_final.odb
	cd $(C1_ECO_DIR) && ECO_START_DB=c_final.odb ECO_NETS=changed_nets.txt ECO_EDIT_DB=edit.odb ECO_EDIT_DEF=edit.def \
	    $(C1_ECO_TIMING) \
	    $(LAYPNR) -exit -no_init -threads $(THREADS) $(TSR_ROOT)/flow/eco_stepping_c1.tcl > edit.log 2>&1 \
	    || { tail -20 $(C1_ECO_DIR)/edit.log; exit 1; }
	grep -E '^(eco_|ECO)' $(C1_ECO_DIR)/edit.log

$(C1_ECO_DIR)/routed.def: $(C1_ECO_DIR)/edit.def
	cd $(C1_ECO_DIR) && $(ECO_ENV) ECO_EDIT_DEF=edit.def ECO_NETS=changed_nets.txt ECO_ROUTED_NETS=routed_nets.txt \
	    ECO_ROUTED_DEF=routed.def ECO_DRC_REPORT=route_drc.rpt \
	    $(LAYPNR) -exit -no_init -threads $(THREADS) $(TSR_ROOT)/flow/eco_route.tcl > route.log 2>&1 \
	    || { tail -20 $(C1_ECO_DIR)/route.log; exit 1; }
	grep -E 'ECO route|Number of violations|ANT-000[12]' $(C1_ECO_DIR)/route.log

# Stepping C1's constraints are stepping C's final ones.
$(C1_RESULTS)/6_1_fill.odb: $(C1_ECO_DIR)/spliced.def $(C1_BASE_RESULTS)/6_final.sdc
	mkdir -p $(C1_RESULTS) $(C1_LOGS)
	cd $(C1_ECO_DIR) && $(ECO_ENV) ECO_SPLICED_DEF=spliced.def ECO_FILL_DB=$@ \
	    $(LAYPNR) -exit -no_init -threads $(THREADS) $(TSR_ROOT)/flow/eco_assemble.tcl > assemble.log 2>&1 \
	    || { tail -20 $(C1_ECO_DIR)/assemble.log; exit 1; }
	grep -E 'check_wiring|ANT-000[12]|ECO:' $(C1_ECO_DIR)/assemble.log
	cp $(C1_BASE_RESULTS)/6_final.sdc $(C1_RESULTS)/6_1_fill.sdc
	cp $(C1_RESULTS)/6_1_fill.sdc $(C1_RESULTS)/6_final.sdc

final-c1: $(C1_FINAL_DEF)

$(C1_FINAL_DEF): $(C1_RESULTS)/6_1_fill.odb
	$(ORFS_C1) do-6_report
	cp $(C1_RESULTS)/6_final.def $@

gds-c1: $(C1_FINAL_GDS)

$(C1_FINAL_GDS): $(C1_FINAL_DEF)
	$(ORFS_C1) do-gds
	cp $(C1_RESULTS)/6_final.gds $@

# EQUIVALENCE
# Stepping C1's final netlist is proved equal to the reference of its own RTL, stepping B's sources with the
# clamp count's patch, guided by the hints of its synthesis, which read stepping C's clock gates as the
# registers' load enables. The fault inverts the data input of the count's bit 2, which the check must find at
# the frame buffers' write data. The jobs run in stepping C1's own folder.
C1_EQUIV_DIR := $(shell readlink -f $(TSR_ROOT)/build)/stepping_c1/eq
C1_FINAL_NETLIST := $(C1_RESULTS)/6_final.v
C1_FAULT_NET := eco_count_flop3_scan
$(eval $(call own_equivalence,C1,c1,$(STEPPING_C1_SOURCES),eco/design_c1.json,$(C1_FAULT_NET)))

# SCAN SHIFT
# Stepping C1's chains are traced in its final DEF and must have the lengths of stepping C's, since the count's
# flops keep the scan links that stepping C gave them. They are shifted through stepping C1's final netlist.
C1_SCAN_DIR := $(STEPPING_C1_DIR)/scan

.PHONY: scan-shift-c1

$(C1_SCAN_DIR)/lengths.txt: $(C1_FINAL_DEF)
	mkdir -p $(C1_SCAN_DIR)
	$(SCAN_CHAINS) --def $(C1_BASE_DEF) > $(C1_SCAN_DIR)/lengths_c.txt
	$(SCAN_CHAINS) --def $(C1_FINAL_DEF) > $(C1_SCAN_DIR)/traced.txt
	diff $(C1_SCAN_DIR)/lengths_c.txt $(C1_SCAN_DIR)/traced.txt
	mv $(C1_SCAN_DIR)/traced.txt $@

scan-shift-c1: $(C1_SCAN_DIR)/lengths.txt
	$(SCAN_SHIFT) $(C1_RESULTS)/6_final.v $$(cat $<) > $(C1_SCAN_DIR)/shift.log 2>&1 || { tail -20 $(C1_SCAN_DIR)/shift.log; exit 1; }
	grep -E '^(chain|SCAN)' $(C1_SCAN_DIR)/shift.log
	grep -q '^SCAN SHIFT PASS' $(C1_SCAN_DIR)/shift.log

# HAND-OFF VIEWS
# The same views of stepping C1, from its own final layout and database.
C1_HANDOFF_DIR ?= $(HANDOFF_ROOT)/c1
$(eval $(call handoff_rules,C1,c1))
