# EQUIVALENCE
# eqcheck proves the placed netlist, with its scan chains stitched, equal to gatesyn's reference of the RTL.
# The including make files set TSR_ROOT, PLATFORM_DIR, SRAM_DIR, SRAM_MACROS, FLOW_DIR and the variables of
# flow.mk.
EQCHECK ?= eqcheck
EQUIV_THREADS ?= 2
EQUIV_BUDGET ?= 270

# eqcheck refuses paths through a symbolic link, which build/ may be, and inputs in the folder it runs in. It
# runs in the real folder, with its inputs one folder below.
EQUIV_DIR := $(shell readlink -f $(TSR_ROOT)/build)/eq
EQUIV_INPUTS := $(EQUIV_DIR)/in
PLACED_NETLIST := $(FLOW_DIR)/placed.v
EQUIV_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

# TEST PORTS
# Scan stays off and test mode low, and the scan outputs, tied low in the RTL and driven by the chains in the
# layout, are taken off both sides.
EQUIV_CONSTANTS := scan_en=0 test_mode=0
SCAN_OUTPUTS := scan_out

# The deliberate fault inverts the data input of the first capture stage of cap_in[0].
FAULT_NET := u_cap.stage1_q[0]

# A job names its candidate, and optionally its reference, synthesis stages and design file (stepping A's by
# default).
EQUIV_JOB = cd $(TSR_ROOT) && python3 tools/equiv.py job $(EQUIV_DIR)/$(1).yaml --folder $(EQUIV_DIR) \
    --design $(or $(4),design.json) --golden in/$(or $(2),ref).v --candidate in/$(1).v --hints in/$(or $(3),stages) \
    $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --constant ,$(EQUIV_CONSTANTS)) --out $(1) \
    --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET)

# The time-out backs up eqcheck's own budget, so that a run that overstays it still ends.
EQUIV_RUN = rm -rf $(EQUIV_DIR)/$(1) && mkdir -p $(EQUIV_DIR)/$(1) && cd $(EQUIV_DIR) && \
    { timeout $$(($(EQUIV_BUDGET) + 60)) $(EQCHECK) --config $(1).yaml > $(1)/run.log 2>&1; status=$$?; \
    grep -h 'Found difference\|diagnosis: suspect' $(1)/run.log | head -5; \
    python3 $(TSR_ROOT)/tools/equiv.py verdict $(1)/report.json --status $$status --expect $(2); }

.PHONY: equiv equiv-fault

# NETLIST
$(PLACED_NETLIST): $(FLOW_RESULTS)/3_place.odb $(TSR_ROOT)/flow/write_netlist.tcl
	NETLIST_DB=$< NETLIST_FILE=$@ $(LAYPNR) -exit -no_init -threads $(EQUIV_THREADS) $(TSR_ROOT)/flow/write_netlist.tcl \
	    > $(FLOW_LOGS)/placed_netlist.log 2>&1 || { tail -20 $(FLOW_LOGS)/placed_netlist.log; exit 1; }

$(SYNTH_DIR)/stages/ladder.txt: $(SYNTH_DIR)/tsr_top.v
	test -f $@

# INPUTS
$(EQUIV_INPUTS)/ref.v: $(addprefix $(TSR_ROOT)/,$(RTL_FILES)) $(TSR_ROOT)/tools/equiv.mk
	mkdir -p $(EQUIV_INPUTS)
	cd $(TSR_ROOT) && $(GATESYN) ref --top tsr_top $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --remove-port ,$(SCAN_OUTPUTS)) \
	    --findings $(EQUIV_INPUTS)/findings.txt -o $@ $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	    || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }

$(EQUIV_INPUTS)/stages/ladder.txt: $(SYNTH_DIR)/stages/ladder.txt
	rm -rf $(EQUIV_INPUTS)/stages
	mkdir -p $(EQUIV_INPUTS)
	cp -r $(SYNTH_DIR)/stages $(EQUIV_INPUTS)/stages

$(EQUIV_INPUTS)/placed.v: $(PLACED_NETLIST) $(TSR_ROOT)/scripts/remove_ports.py $(TSR_ROOT)/tools/equiv.mk
	mkdir -p $(EQUIV_INPUTS)
	python3 $(TSR_ROOT)/scripts/remove_ports.py $< $@ --top tsr_top $(addprefix --port ,$(SCAN_OUTPUTS))

$(EQUIV_INPUTS)/fault.v: $(EQUIV_INPUTS)/placed.v $(TSR_ROOT)/scripts/invert_pin.py
	python3 $(TSR_ROOT)/scripts/invert_pin.py $< $@ --net '$(FAULT_NET)' --driver-pin Q --pin D \
	    --cell sg13g2_inv_1 --cell-input A --cell-output Y

EQUIV_COMMON := $(EQUIV_INPUTS)/ref.v $(EQUIV_INPUTS)/stages/ladder.txt $(TSR_ROOT)/tools/equiv.py \
    $(TSR_ROOT)/tools/eqcheck_job.py $(TSR_ROOT)/design.json

# CHECKS
equiv: $(EQUIV_COMMON) $(EQUIV_INPUTS)/placed.v
	$(call EQUIV_JOB,placed)
	$(call EQUIV_RUN,placed,EQUIVALENT)

# The check must find the fault: it passes only on the verdict not equivalent, with eqcheck's exit code 1.
equiv-fault: $(EQUIV_COMMON) $(EQUIV_INPUTS)/fault.v
	$(call EQUIV_JOB,fault)
	$(call EQUIV_RUN,fault,NOT-EQUIVALENT)

# STEPPING B
# Stepping B's final netlist is proved equal to the reference of the frozen RTL with the patch, guided by the
# synthesis of the patched RTL. Its fault is stepping A's, in stepping B's netlist. Faults inside the patch,
# such as an inverted clamp select or an inverted trailer selection at write data bit 23, end undecided within
# the budget, because no short run from power-up or reset brings them to a port, so they are left to the bench.
B_FINAL_NETLIST := $(B_RESULTS)/6_final.v

.PHONY: equiv-b equiv-b-fault

$(EQUIV_INPUTS)/ref_b.v: $(STEPPING_B_SOURCES) $(TSR_ROOT)/eco/design_b.json $(TSR_ROOT)/tools/equiv.mk
	mkdir -p $(EQUIV_INPUTS)
	cd $(TSR_ROOT) && $(GATESYN) ref --top tsr_top $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --remove-port ,$(SCAN_OUTPUTS)) \
	    --findings $(EQUIV_INPUTS)/findings_b.txt -o $@ $(B_RTL_FILES) > $(EQUIV_DIR)/ref_b.log 2>&1 \
	    || { tail -20 $(EQUIV_DIR)/ref_b.log; exit 1; }

$(EQUIV_INPUTS)/stages_b/ladder.txt: $(B_SYNTH_DIR)/tsr_top.v
	test -f $(B_SYNTH_DIR)/stages/ladder.txt
	rm -rf $(EQUIV_INPUTS)/stages_b
	mkdir -p $(EQUIV_INPUTS)
	cp -r $(B_SYNTH_DIR)/stages $(EQUIV_INPUTS)/stages_b

$(EQUIV_INPUTS)/final_b.v: $(B_FINAL_DEF) $(TSR_ROOT)/scripts/remove_ports.py $(TSR_ROOT)/tools/equiv.mk
	mkdir -p $(EQUIV_INPUTS)
	python3 $(TSR_ROOT)/scripts/remove_ports.py $(B_FINAL_NETLIST) $@ --top tsr_top $(addprefix --port ,$(SCAN_OUTPUTS))

$(EQUIV_INPUTS)/fault_b.v: $(EQUIV_INPUTS)/final_b.v $(TSR_ROOT)/scripts/invert_pin.py
	python3 $(TSR_ROOT)/scripts/invert_pin.py $< $@ --net '$(FAULT_NET)' --driver-pin Q --pin D \
	    --cell sg13g2_inv_1 --cell-input A --cell-output Y

EQUIV_B_COMMON := $(EQUIV_INPUTS)/ref_b.v $(EQUIV_INPUTS)/stages_b/ladder.txt $(TSR_ROOT)/tools/equiv.py $(TSR_ROOT)/tools/eqcheck_job.py \
    $(TSR_ROOT)/eco/design_b.json

equiv-b: $(EQUIV_B_COMMON) $(EQUIV_INPUTS)/final_b.v
	$(call EQUIV_JOB,final_b,ref_b,stages_b,eco/design_b.json)
	$(call EQUIV_RUN,final_b,EQUIVALENT)

equiv-b-fault: $(EQUIV_B_COMMON) $(EQUIV_INPUTS)/fault_b.v
	$(call EQUIV_JOB,fault_b,ref_b,stages_b,eco/design_b.json)
	$(call EQUIV_RUN,fault_b,NOT-EQUIVALENT)
