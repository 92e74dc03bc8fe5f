# SURVIVING MUTANTS
# eqcheck holds gatesyn's reference of the frozen RTL against the reference of a mutated copy, from reset. It
# takes word-level cells on the golden side only, so the copy's reference is lowered to Yosys's gate cells
# first, and the lowering of the frozen reference is proved against the reference itself before any mutant.
# The including make file sets TSR_ROOT and the variables of equiv.mk.
MUTANT_PROOF_THREADS ?= 4
MUTANT_PROOF_BUDGET ?= 900
MUTANT_RESET_CYCLES ?= 4
MUTANT_PATCHES := $(TSR_ROOT)/tests/mutants

# Mutants that change no port or SRAM pin, to be proved equal to the frozen RTL, and the one whose SRAM pins
# differ, which the proof must find
MUTANT_PROOFS := antenna0_gate_open error_sat_unreset
MUTANT_PROOF_FAULT := reader_antenna3_phase

# The proofs run in the real folder, with their inputs one folder below.
MUTANT_PROOF_DIR := $(shell readlink -f $(TSR_ROOT)/build)/mutant_proofs/eq
MUTANT_INPUTS := $(MUTANT_PROOF_DIR)/in

.PHONY: mutant-proofs mutant-proofs-fault
.PRECIOUS: $(MUTANT_PROOF_DIR)/copies/%/applied $(MUTANT_INPUTS)/ref_%.v $(MUTANT_INPUTS)/gates_%.v

# COPIES AND REFERENCES
$(MUTANT_PROOF_DIR)/copies/%/applied: $(MUTANT_PATCHES)/%.patch $(addprefix $(TSR_ROOT)/,$(RTL_FILES))
	rm -rf $(MUTANT_PROOF_DIR)/copies/$*
	mkdir -p $(MUTANT_PROOF_DIR)/copies/$*
	cp -r $(TSR_ROOT)/rtl $(MUTANT_PROOF_DIR)/copies/$*/rtl
	patch -p1 -s -d $(MUTANT_PROOF_DIR)/copies/$* < $<
	touch $@

$(MUTANT_INPUTS)/ref_frozen.v: $(addprefix $(TSR_ROOT)/,$(RTL_FILES)) $(TSR_ROOT)/tools/mutant_proofs.mk
	mkdir -p $(MUTANT_INPUTS)
	cd $(TSR_ROOT) && $(GATESYN) ref --top tsr_top $(addprefix --lib ,$(EQUIV_LIBS)) \
	    $(addprefix --remove-port ,$(SCAN_OUTPUTS)) --findings $(MUTANT_INPUTS)/findings_frozen.txt -o $@ \
	    $(RTL_FILES) > $(MUTANT_PROOF_DIR)/ref_frozen.log 2>&1 || { tail -20 $(MUTANT_PROOF_DIR)/ref_frozen.log; exit 1; }

$(MUTANT_INPUTS)/ref_%.v: $(MUTANT_PROOF_DIR)/copies/%/applied $(TSR_ROOT)/tools/mutant_proofs.mk
	mkdir -p $(MUTANT_INPUTS)
	cd $(MUTANT_PROOF_DIR)/copies/$* && $(GATESYN) ref --top tsr_top $(addprefix --lib ,$(EQUIV_LIBS)) \
	    $(addprefix --remove-port ,$(SCAN_OUTPUTS)) --findings $(MUTANT_INPUTS)/findings_$*.txt -o $@ \
	    $(RTL_FILES) > $(MUTANT_PROOF_DIR)/ref_$*.log 2>&1 || { tail -20 $(MUTANT_PROOF_DIR)/ref_$*.log; exit 1; }

# LOWERING
# Word cells become Yosys's gate cells, the kit's cells and SRAMs stay instances, and x becomes 0, which the
# candidate side must not hold.
LOWERING = hierarchy -top tsr_top; techmap; setundef -zero; opt_clean

$(MUTANT_INPUTS)/gates_%.v: $(MUTANT_INPUTS)/ref_%.v
	yosys -q -p 'read_liberty -lib $(EQUIV_LIBS); read_verilog -icells $<; $(LOWERING); write_verilog -noexpr -noattr $@' \
	    > $(MUTANT_PROOF_DIR)/gates_$*.log 2>&1 || { tail -20 $(MUTANT_PROOF_DIR)/gates_$*.log; exit 1; }

# PROOFS
MUTANT_JOB = cd $(TSR_ROOT) && python3 tools/mutant_proofs.py job $(MUTANT_PROOF_DIR)/$(1).yaml \
    --folder $(MUTANT_PROOF_DIR) --design design.json --golden in/ref_frozen.v --candidate in/gates_$(2).v \
    $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --constant ,$(EQUIV_CONSTANTS)) \
    --reset-cycles $(MUTANT_RESET_CYCLES) --out $(1) --threads $(MUTANT_PROOF_THREADS) --budget $(MUTANT_PROOF_BUDGET)

# The time-out backs up eqcheck's own budget. Every proof runs and reports before the first failure counts.
MUTANT_RUN = rm -rf $(MUTANT_PROOF_DIR)/$(1) && mkdir -p $(MUTANT_PROOF_DIR)/$(1) && cd $(MUTANT_PROOF_DIR) && \
    { timeout $$(($(MUTANT_PROOF_BUDGET) + 60)) $(EQCHECK) --config $(1).yaml > $(1)/run.log 2>&1; status=$$?; \
    grep -h 'Found difference\|diagnosis: points that differ' $(1)/run.log | head -3; \
    python3 $(TSR_ROOT)/tools/mutant_proofs.py verdict $(1)/report.json --name $(1) --status $$status --expect $(2); }

mutant-proofs: $(MUTANT_INPUTS)/ref_frozen.v $(MUTANT_INPUTS)/gates_frozen.v \
    $(foreach mutant,$(MUTANT_PROOFS),$(MUTANT_INPUTS)/gates_$(mutant).v) $(TSR_ROOT)/tools/mutant_proofs.py \
    $(TSR_ROOT)/tools/eqcheck_job.py
	$(call MUTANT_JOB,lowering,frozen)
	$(call MUTANT_RUN,lowering,EQUIVALENT)
	failed=0; $(foreach mutant,$(MUTANT_PROOFS),( $(call MUTANT_JOB,$(mutant),$(mutant)) && \
	    $(call MUTANT_RUN,$(mutant),EQUIVALENT) ) || failed=$$((failed + 1));) \
	echo "mutant-proofs: $$failed of $(words $(MUTANT_PROOFS)) proofs not passed"; [ $$failed -eq 0 ]

# The proof must find the mutant that moves antenna 3's live read: not equivalent, with exit code 1.
mutant-proofs-fault: $(MUTANT_INPUTS)/ref_frozen.v $(MUTANT_INPUTS)/gates_$(MUTANT_PROOF_FAULT).v \
    $(TSR_ROOT)/tools/mutant_proofs.py $(TSR_ROOT)/tools/eqcheck_job.py
	$(call MUTANT_JOB,$(MUTANT_PROOF_FAULT),$(MUTANT_PROOF_FAULT))
	$(call MUTANT_RUN,$(MUTANT_PROOF_FAULT),NOT-EQUIVALENT)
