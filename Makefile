# TARGETS
# make ci is the landing check; make signoff rebuilds to GDS and runs the whole sign-off.
.PHONY: all ci design-c cases check-cases selftest bench bench-b bench-c1 unit-b unit-c1 mutants sim unit picture xcheck xcheck-fault xcheck-final xcheck-final-b \
    xcheck-final-c xcheck-final-c1 xcheck-final-d design-d \
    check-cases-e bench-e sim-e xcheck-final-e log-restart-frozen

all: bench place

include flow/flow.mk
include flow/stepping_c.mk
include flow/stepping_c1.mk
include flow/derivative_d.mk
include flow/speed_e.mk

SIGNOFF := signoff run signoff/tsr.toml
JOBS ?= 8

# MODEL AND CASES
cases:
	python3 model/gen_cases.py --quiet
	python3 model/gen_cases.py --quiet --core-mhz 150

selftest:
	python3 -m model.selftest

# The committed cases must be what the generator writes now, with the expectations of every stepping
check-cases:
	rm -rf build/cases
	python3 model/gen_cases.py --quiet --out build/cases
	diff -r -q tests/cases build/cases
	for case in tests/cases/*/; do \
	  for file in expect.hex expect_b.hex expect_c1.hex; do \
	    test -s $$case$$file || { echo "$$case has no $$file"; exit 1; }; \
	  done; \
	done

# Speed grade E's cases, with clk_core at 150 MHz, must be what the generator writes now, with the expectations
# of every stepping.
check-cases-e:
	rm -rf build/cases_e
	python3 model/gen_cases.py --quiet --core-mhz 150 --out build/cases_e
	diff -r -q tests/cases_e build/cases_e
	for case in tests/cases_e/*/; do \
	  for file in expect.hex expect_b.hex expect_c1.hex; do \
	    test -s $$case$$file || { echo "$$case has no $$file"; exit 1; }; \
	  done; \
	done

# BENCH
bench: stepping-a-sources
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench -j $(JOBS)

mutants: stepping-a-sources
	$(SIGNOFF) --only lock,design,bench,mutants --out build/signoff/mutants -j $(JOBS)

# Stepping B's bench on the patched copy
bench-b: stepping-b-sources
	signoff run signoff/tsr_b.toml --only lock,design,bench --out build/signoff/bench_b -j $(JOBS)

# Speed grade E's bench on its patched copy, at E's clk_core period with E's cases
bench-e: speed-e-sources
	signoff run signoff/tsr_e.toml --only lock,design,bench --out build/signoff/bench_e -j $(JOBS)

# Stepping C1's bench on its patched copy, and the clamp count's unit bench
bench-c1: stepping-c1-sources
	signoff run signoff/tsr_c1.toml --only lock,design,bench --out build/signoff/bench_c1 -j $(JOBS)

unit-c1: stepping-c1-sources
	$(MAKE) -C tests/unit/clampcount all

# The records bench on stepping B's copy, with the sticky flag in every trailer and the flag's mutants
unit-b: stepping-b-sources
	tests/unit/reccmd/run.sh --stepping-b

# The bench's runs in the second simulator, and speed grade E's at E's period. Stepping A's bench has no room
# for a thirteenth run under sign-off, so the cases of a frame started right after an abort run here alone,
# where the loop's link assertions are evaluated. log-restart-frozen runs the log case on the frozen RTL, without
# the log-write patch, and must see it fail at the stale entry.
SIM_EXTRA_RUNS := +test=clamp_count_restart +test=log_restart

sim: stepping-a-sources
	BENCH_DESIGN=eco/design_a.json tools/bench_sim.sh
	BENCH_DESIGN=eco/design_a.json BENCH_RUNS="$(SIM_EXTRA_RUNS)" BENCH_SIM_DIR=build/bench_sim_extra tools/bench_sim.sh

log-restart-frozen:
	! BENCH_RUNS=+test=log_restart BENCH_SIM_DIR=build/bench_sim_frozen tools/bench_sim.sh > build/bench_sim_frozen.txt
	cat build/bench_sim_frozen.txt
	grep -q 'symbol 0 mismatch' build/bench_sim_frozen/log_restart.log

sim-e: speed-e-sources
	BENCH_DESIGN=eco/design_e.json BENCH_SIM_DIR=build/speed_e/bench_sim tools/bench_sim.sh

unit:
	$(MAKE) -C tests/unit/ingboot all
	$(MAKE) -C tests/unit/trk all
	tests/unit/reccmd/run.sh
	$(MAKE) -C tests/unit/mutants all

# FOUR-STATE RESET CHECK
xcheck:
	tools/xcheck.sh

xcheck-fault:
	tests/xcheck/fault.sh

xcheck-final: $(A_FINAL_DEF)
	tools/xcheck.sh --out build/xcheck_final $(A_RESULTS)/6_final.v

xcheck-final-b: $(B_FINAL_DEF)
	tools/xcheck.sh --out build/stepping_b/xcheck_final $(B_RESULTS)/6_final.v

xcheck-final-c: $(C_LOG_FINAL_DEF)
	tools/xcheck.sh --out build/stepping_c/xcheck_final $(C_LOG_RESULTS)/6_final.v

xcheck-final-c1: $(C1_FINAL_DEF)
	tools/xcheck.sh --out build/stepping_c1/xcheck_final $(C1_RESULTS)/6_final.v

xcheck-final-d: $(D_FINAL_DEF)
	tools/xcheck.sh --out build/derivative_d/xcheck_final $(D_RESULTS)/6_final.v

xcheck-final-e: $(E_FINAL_DEF)
	tools/xcheck.sh --out build/speed_e/xcheck_final $(E_RESULTS)/6_final.v

signoff-a: xcheck-final sim
signoff-b: xcheck-final-b bench-b unit-b
signoff-c: xcheck-final-c bench-b
signoff-c1: xcheck-final-c1 bench-c1 unit-c1
signoff-d: xcheck-final-d bench-c1
signoff-e: xcheck-final-e bench-e

# LANDING CHECK
ci: selftest check-cases check-cases-e mutants bench-b unit-b bench-c1 unit-c1 sim sim-e unit xcheck xcheck-fault place check-floorplan check-floorplan-fault equiv equiv-fault \
    design-c synthesis-sdc-fault-c check-floorplan-c check-floorplan-fault-c design-d check-floorplan-d check-floorplan-fault-d \
    design-e bench-e check-floorplan-e check-floorplan-fault-e
	$(MAKE) early EARLY_DEF=$(GLOBAL_PLACED_DEF)
	$(MAKE) early-c
	$(MAKE) early-d
	$(MAKE) early-e

# Stepping C's description is stepping B's, under its own configuration with the power goal.
design-c: stepping-b-sources
	signoff run signoff/tsr_c.toml --only lock,design --out build/signoff/design_c -j $(JOBS)

# Derivative D's description is stepping C1's, under its own configuration with its outline band.
design-d: stepping-c1-sources
	signoff run signoff/tsr_d.toml --only lock,design --out build/signoff/design_d -j $(JOBS)

# LAYOUT PICTURE
# doc/layout.png is generated: make picture PICTURE_DEF=<layout DEF>, doc/layout_c.png with
# PICTURE_DEF=$(C_FINAL_DEF) PICTURE_OUT=doc/layout_c.png, and doc/layout_d.png with PICTURE_DEF=$(D_FINAL_DEF)
# PICTURE_OUT=doc/layout_d.png.
PICTURE_DEF ?= $(PLACED_DEF)
PICTURE_OUT ?= doc/layout.png

picture:
	mkdir -p build/picture
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=build/picture/layout.png \
	    openroad -exit -no_init scripts/layout_picture.tcl > build/picture/picture.log 2>&1
	convert build/picture/layout.png -resize 800x -colors 64 PNG8:$(PICTURE_OUT)

# POWER BREAKDOWN
# power-breakdown splits a sign-off run's power by group and by unit into a reStructuredText fragment, and fails
# when its totals differ from the run's own figures by more than 1%. The defaults are stepping B's run and DEF
# in this build folder.
POWER_RUN ?= build/signoff/tsr_b
POWER_DEF ?= build/stepping_b/flow/final.def
POWER_OUT ?= build/power/breakdown.rst
POWER_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_FAULT_DIR := build/power/fault
POWER_FAULT_CELL := u_cg_boot.u_cell

# $(call power_breakdown,sign-off run folder)
power_breakdown = python3 scripts/power_breakdown.py --run $(1) --def $(POWER_DEF) \
    $(addprefix --lef ,$(FLOORPLAN_LEFS)) --liberty $(POWER_LIBERTY)

.PHONY: power-breakdown power-breakdown-fault

power-breakdown:
	$(call power_breakdown,$(POWER_RUN)) --out $(POWER_OUT)

# Two copies of the run must be refused: one in which the clock gate's total in the instance list is 2 mW
# higher, and one whose activity names a pin that the gate does not have.
power-breakdown-fault:
	rm -rf $(POWER_FAULT_DIR)
	mkdir -p $(POWER_FAULT_DIR)/raised/power $(POWER_FAULT_DIR)/raised/activity
	cp $(POWER_RUN)/report.json $(POWER_FAULT_DIR)/raised/
	cp $(POWER_RUN)/activity/activity.tcl $(POWER_FAULT_DIR)/raised/activity/
	python3 scripts/raise_instance_power.py $(POWER_RUN)/power/instances.tsv \
	    $(POWER_FAULT_DIR)/raised/power/instances.tsv --instance $(POWER_FAULT_CELL) --amount 0.002
	! cmp -s $(POWER_RUN)/power/instances.tsv $(POWER_FAULT_DIR)/raised/power/instances.tsv
	! $(call power_breakdown,$(POWER_FAULT_DIR)/raised) --out $(POWER_FAULT_DIR)/raised.rst \
	    > $(POWER_FAULT_DIR)/raised.txt
	cat $(POWER_FAULT_DIR)/raised.txt
	grep -q '^FAIL  reconcile power_mw .* difference +2.0000 mW' $(POWER_FAULT_DIR)/raised.txt
	test ! -e $(POWER_FAULT_DIR)/raised.rst
	mkdir -p $(POWER_FAULT_DIR)/renamed/power $(POWER_FAULT_DIR)/renamed/activity
	cp $(POWER_RUN)/report.json $(POWER_FAULT_DIR)/renamed/
	cp $(POWER_RUN)/power/instances.tsv $(POWER_FAULT_DIR)/renamed/power/
	sed 's/(\($(POWER_FAULT_CELL)\.GCLK\))/(\1B)/' $(POWER_RUN)/activity/activity.tcl \
	    > $(POWER_FAULT_DIR)/renamed/activity/activity.tcl
	! cmp -s $(POWER_RUN)/activity/activity.tcl $(POWER_FAULT_DIR)/renamed/activity/activity.tcl
	! $(call power_breakdown,$(POWER_FAULT_DIR)/renamed) --out $(POWER_FAULT_DIR)/renamed.rst \
	    > $(POWER_FAULT_DIR)/renamed.txt
	cat $(POWER_FAULT_DIR)/renamed.txt
	grep -q '^FAIL  activity .* $(POWER_FAULT_CELL)\.GCLKB is neither a port nor a pin' $(POWER_FAULT_DIR)/renamed.txt

# SURVIVING MUTANTS
# mutant-proofs proves the frozen RTL equal, from reset, to the mutated copies of tests/mutants that change no
# port or SRAM pin, and mutant-proofs-fault shows that it finds the one that moves an SRAM read.
include $(TSR_ROOT)/tools/mutant_proofs.mk
