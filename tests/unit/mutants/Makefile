ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/mutant_proofs/unit
SEEDS ?= 1 2 3 4
JOBS ?= 4

RTL := $(ROOT)/rtl
PATCHES := $(ROOT)/tests/mutants
SIM_FLAGS := --binary --timing --assert -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY -Wno-TIMESCALEMOD

# Sources of the benches that answer the mutants, as lists of RTL file names
ERROR_SOURCES := loop_error.sv
INGRESS_SOURCES := tsr_pkg.sv sync_2ff.sv reset_sync.sv sram_2p_256x32.sv ing_writer.sv ing_count_sync.sv ing_reader.sv
TRACKING_SOURCES := tsr_pkg.sv trk_seq.sv tgen_offsets.sv tgen_cordic.sv tgen_top.sv corr_arm.sv corr_top.sv \
    loop_error.sv loop_vector.sv loop_update.sv loop_average.sv loop_top.sv trk_core.sv
TOP_SOURCES := $(shell cd $(ROOT) && python3 -c 'import json; print(" ".join(f[4:] for f in json.load(open("design.json"))["files"]))')

# The top's bench takes the kit's single-port SRAM models, the two-port model of the ingress bench and a model
# of the clock gate cell.
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TOP_MODELS := $(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v ../ingboot/sram_2p_model.sv clock_gate_cell.sv
TOP_FLAGS := $(SIM_FLAGS) -DFUNCTIONAL

.PHONY: all reset gating fails clean

all: reset gating fails

# RESET OF THE LOOP ERROR UNIT
$(BUILD)/reset/error_reset_tb: $(RTL)/loop_error.sv error_reset_tb.sv
	mkdir -p $(BUILD)
	verilator $(SIM_FLAGS) --top-module error_reset_tb -Mdir $(BUILD)/reset -o error_reset_tb \
	    $(addprefix $(RTL)/,$(ERROR_SOURCES)) error_reset_tb.sv > $(BUILD)/reset_build.log 2>&1

reset: $(BUILD)/reset/error_reset_tb
	for seed in $(SEEDS); do \
	  $< +seed=$$seed > $(BUILD)/reset_$$seed.log 2>&1 || { cat $(BUILD)/reset_$$seed.log; exit 1; }; \
	  grep -q ', 0 errors' $(BUILD)/reset_$$seed.log || { cat $(BUILD)/reset_$$seed.log; exit 1; }; \
	  grep '^error_reset_tb' $(BUILD)/reset_$$seed.log; \
	done

# CLOCK GATES OF THE TOP
$(BUILD)/gating/gating_tb: $(addprefix $(RTL)/,$(TOP_SOURCES)) $(TOP_MODELS) gating_tb.sv
	mkdir -p $(BUILD)
	verilator $(TOP_FLAGS) --top-module gating_tb -Mdir $(BUILD)/gating -o gating_tb $(TOP_MODELS) \
	    $(addprefix $(RTL)/,$(TOP_SOURCES)) gating_tb.sv > $(BUILD)/gating_build.log 2>&1

gating: $(BUILD)/gating/gating_tb
	$< > $(BUILD)/gating.log 2>&1 || { cat $(BUILD)/gating.log; exit 1; }
	grep -q ', 0 errors' $(BUILD)/gating.log || { cat $(BUILD)/gating.log; exit 1; }
	grep '^gating_tb' $(BUILD)/gating.log

# MUTATED COPIES
# Each patch of tests/mutants is applied to its own copy of the RTL.
.PRECIOUS: $(BUILD)/%/rtl/applied

$(BUILD)/%/rtl/applied: $(PATCHES)/%.patch $(wildcard $(RTL)/*.sv)
	rm -rf $(BUILD)/$*/rtl
	mkdir -p $(BUILD)/$*
	cp -r $(RTL) $(BUILD)/$*/rtl
	patch -p1 -s -d $(BUILD)/$* < $<
	touch $@

# BENCHES ON THE MUTATED COPIES
# Each bench must fail on its mutant, once through the RTL's own assertion where there is one and once
# through its own check with the assertions off.
$(BUILD)/error_sat_unreset/error_reset_tb: $(BUILD)/error_sat_unreset/rtl/applied error_reset_tb.sv
	verilator $(SIM_FLAGS) --top-module error_reset_tb -Mdir $(BUILD)/error_sat_unreset/obj -o error_reset_tb \
	    $(addprefix $(BUILD)/error_sat_unreset/rtl/,$(ERROR_SOURCES)) error_reset_tb.sv \
	    > $(BUILD)/error_sat_unreset/build.log 2>&1
	cp $(BUILD)/error_sat_unreset/obj/error_reset_tb $@

$(BUILD)/reader_antenna3_phase/ingress_tb: $(BUILD)/reader_antenna3_phase/rtl/applied ../ingboot/ingress_tb.sv \
    ../ingboot/sram_2p_model.sv
	verilator $(SIM_FLAGS) --top-module ingress_tb -Mdir $(BUILD)/reader_antenna3_phase/obj -o ingress_tb \
	    $(addprefix $(BUILD)/reader_antenna3_phase/rtl/,$(INGRESS_SOURCES)) ../ingboot/sram_2p_model.sv \
	    ../ingboot/ingress_tb.sv > $(BUILD)/reader_antenna3_phase/build.log 2>&1
	cp $(BUILD)/reader_antenna3_phase/obj/ingress_tb $@

$(BUILD)/drain_inverted/trk_tb: $(BUILD)/drain_inverted/rtl/applied ../trk/trk_tb.sv
	verilator $(SIM_FLAGS) --top-module trk_tb -Mdir $(BUILD)/drain_inverted/obj -o trk_tb \
	    $(addprefix $(BUILD)/drain_inverted/rtl/,$(TRACKING_SOURCES)) ../trk/trk_tb.sv \
	    > $(BUILD)/drain_inverted/build.log 2>&1
	cp $(BUILD)/drain_inverted/obj/trk_tb $@

$(BUILD)/%/gating_tb: $(BUILD)/%/rtl/applied $(TOP_MODELS) gating_tb.sv
	verilator $(TOP_FLAGS) --top-module gating_tb -Mdir $(BUILD)/$*/gating -o gating_tb $(TOP_MODELS) \
	    $(addprefix $(BUILD)/$*/rtl/,$(TOP_SOURCES)) gating_tb.sv > $(BUILD)/$*/gating_build.log 2>&1
	cp $(BUILD)/$*/gating/gating_tb $@

$(BUILD)/vectors/done: ../trk/gen_vectors.py
	cd ../trk && python3 gen_vectors.py $(BUILD)/vectors
	touch $@

fails: $(BUILD)/error_sat_unreset/error_reset_tb $(BUILD)/reader_antenna3_phase/ingress_tb \
    $(BUILD)/drain_inverted/trk_tb $(BUILD)/vectors/done $(BUILD)/antenna0_gate_open/gating_tb \
    $(BUILD)/drain_inverted/gating_tb
	! $(BUILD)/error_sat_unreset/error_reset_tb +seed=1 > $(BUILD)/fail_error_sat_unreset.log 2>&1
	grep -m1 'ERROR reset' $(BUILD)/fail_error_sat_unreset.log
	grep -q 'ERROR reset [0-9]*: set before the reset (.*out_sat.*) and still set ( out_sat)' \
	    $(BUILD)/fail_error_sat_unreset.log
	! $(BUILD)/reader_antenna3_phase/ingress_tb +seed=1 +cycles=20000 > $(BUILD)/fail_reader_antenna3_phase.log 2>&1
	grep -q 'g_port\[3\].replay_outside_live_phase' $(BUILD)/fail_reader_antenna3_phase.log
	! $(BUILD)/reader_antenna3_phase/ingress_tb +seed=1 +cycles=20000 +verilator+noassert \
	    > $(BUILD)/fail_reader_antenna3_phase_checks.log 2>&1
	grep -m1 'ERROR' $(BUILD)/fail_reader_antenna3_phase_checks.log
	grep -q 'ERROR .*replay antenna 3 data' $(BUILD)/fail_reader_antenna3_phase_checks.log
	! $(BUILD)/drain_inverted/trk_tb +vectors=$(BUILD)/vectors/seq_i > $(BUILD)/fail_drain_inverted.log 2>&1
	grep -q 'bank_clock_open' $(BUILD)/fail_drain_inverted.log
	! $(BUILD)/drain_inverted/trk_tb +vectors=$(BUILD)/vectors/seq_i +verilator+noassert \
	    > $(BUILD)/fail_drain_inverted_checks.log 2>&1
	grep -q 'ERROR tracking still running after the frame' $(BUILD)/fail_drain_inverted_checks.log
	! $(BUILD)/antenna0_gate_open/gating_tb > $(BUILD)/fail_antenna0_gate_open.log 2>&1
	grep 'ERROR' $(BUILD)/fail_antenna0_gate_open.log
	grep -q 'ERROR the antenna 0 clock passed 3000 edges in 3000 idle cycles' $(BUILD)/fail_antenna0_gate_open.log
	! $(BUILD)/drain_inverted/gating_tb > $(BUILD)/fail_drain_inverted_top.log 2>&1
	grep -q 'ERROR antenna clock enables 1111 while idle' $(BUILD)/fail_drain_inverted_top.log
	@echo "fails: every bench caught its mutant"

clean:
	rm -rf $(BUILD)
