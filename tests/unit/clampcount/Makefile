ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/clampcount/unit
JOBS ?= 4
SEED ?= 1
RTL_FILE ?= $(ROOT)/build/stepping_c1/rtl/rec_clamp_count.sv
MUTANTS := valid_dropped frame_dropped restart_one wrap reset_one sync_reset end_clear double_step

SIM_FLAGS := --binary --timing --no-sched-zero-delay --assert -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY \
    -Wno-TIMESCALEMOD

.PHONY: all lint sim fails clean FORCE

all: lint sim fails

$(RTL_FILE):
	@echo "FAIL $@ is missing, it is written by make stepping-c1-sources"
	@exit 1

# LINT
lint: $(RTL_FILE)
	verilator --lint-only -Wall --top-module rec_clamp_count $(RTL_FILE)
	verilator --lint-only -Wall -Wno-TIMESCALEMOD --timing --no-sched-zero-delay --top-module clampcount_tb $(RTL_FILE) \
	    clampcount_tb.sv

# BENCH
# The name of the RTL file is kept beside the bench, so that a run on another file rebuilds it.
$(BUILD)/sim/rtl_file: FORCE
	mkdir -p $(@D)
	echo '$(RTL_FILE)' | cmp -s - $@ || echo '$(RTL_FILE)' > $@

$(BUILD)/sim/clampcount_tb: $(RTL_FILE) clampcount_tb.sv $(BUILD)/sim/rtl_file
	verilator $(SIM_FLAGS) --top-module clampcount_tb -Mdir $(BUILD)/sim -o clampcount_tb $(RTL_FILE) clampcount_tb.sv \
	    > $(BUILD)/sim_build.log 2>&1 || { cat $(BUILD)/sim_build.log; exit 1; }

sim: $(BUILD)/sim/clampcount_tb
	$< +seed=$(SEED) > $(BUILD)/sim.log 2>&1 || { cat $(BUILD)/sim.log; exit 1; }
	grep -q '^clampcount_tb: seed $(SEED), [0-9]* cycles, 0 errors$$' $(BUILD)/sim.log || { cat $(BUILD)/sim.log; exit 1; }
	grep -E '^(PASS|FAIL|random|clampcount_tb)' $(BUILD)/sim.log

# MUTATED COPIES
# A patch must apply without fuzz, so that a change of the generated module stops the run.
.PRECIOUS: $(BUILD)/mutants/%/rec_clamp_count.sv

$(BUILD)/mutants/%/rec_clamp_count.sv: mutant_%.patch $(RTL_FILE) $(BUILD)/sim/rtl_file
	rm -f $@
	mkdir -p $(@D)
	cp $(RTL_FILE) $@.new
	patch -s --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- $@.new < $< \
	    || { rm -f $@.new; echo "FAIL mutant_$*.patch does not apply to $(RTL_FILE)"; exit 1; }
	! cmp -s $(RTL_FILE) $@.new || { rm -f $@.new; echo "FAIL mutant_$*.patch leaves $(RTL_FILE) unchanged"; exit 1; }
	mv $@.new $@

# MUTANTS
# Each mutant is the module with one rule broken by its patch. The bench must end with errors on every one, in
# the random run as well as in the directed section that holds the broken rule.
$(BUILD)/mutants/%/clampcount_tb: $(BUILD)/mutants/%/rec_clamp_count.sv clampcount_tb.sv
	verilator $(SIM_FLAGS) --top-module clampcount_tb -Mdir $(BUILD)/mutants/$* -o clampcount_tb $< \
	    clampcount_tb.sv > $(BUILD)/mutants/$*/build.log 2>&1 || { cat $(BUILD)/mutants/$*/build.log; exit 1; }

fails: $(foreach mutant,$(MUTANTS),$(BUILD)/mutants/$(mutant)/clampcount_tb)
	for mutant in $(MUTANTS); do \
	  ! $(BUILD)/mutants/$$mutant/clampcount_tb +seed=$(SEED) > $(BUILD)/fail_$$mutant.log 2>&1 \
	      || { echo "FAIL the bench passed the mutant $$mutant"; exit 1; }; \
	  grep -q '^clampcount_tb: seed $(SEED), [0-9]* cycles, [1-9][0-9]* errors$$' $(BUILD)/fail_$$mutant.log \
	      || { echo "FAIL the bench did not finish on the mutant $$mutant"; cat $(BUILD)/fail_$$mutant.log; exit 1; }; \
	  grep -q '^FAIL random ' $(BUILD)/fail_$$mutant.log \
	      || { echo "FAIL the random run passed the mutant $$mutant"; exit 1; }; \
	  echo "$$mutant: `grep '^FAIL' $(BUILD)/fail_$$mutant.log | cut -d' ' -f2 | tr '\n' ' '`"; \
	done
	grep -q 'ERROR valid_term .*limit without valid for 300 cycles in a frame' $(BUILD)/fail_valid_dropped.log
	grep -q '^FAIL count_condition ' $(BUILD)/fail_valid_dropped.log
	grep -q 'ERROR frame_window .*valid and limit for 200 cycles between frames' $(BUILD)/fail_frame_dropped.log
	grep -q '^FAIL count_condition ' $(BUILD)/fail_frame_dropped.log
	grep -q 'ERROR clear_priority .*frame start with the count condition: clamp_count 1, expected 0' \
	    $(BUILD)/fail_restart_one.log
	grep -q 'ERROR saturation .*sixty counting cycles at the limit' $(BUILD)/fail_wrap.log
	grep -q 'ERROR reset .*reset held over three counting edges: clamp_count 1, expected 0' $(BUILD)/fail_reset_one.log
	grep -q 'ERROR reset .*100 ps after an asynchronous reset' $(BUILD)/fail_sync_reset.log
	grep -q 'ERROR frame_window .*valid and limit for 100 cycles after the frame.s end' $(BUILD)/fail_end_clear.log
	grep -q '^FAIL one_step ' $(BUILD)/fail_double_step.log
	@echo "fails: the bench caught every mutant"

clean:
	rm -rf $(BUILD)
