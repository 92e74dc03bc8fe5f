# SPEED GRADE E
# Speed grade E is stepping C1's function closed at clk_core 150 MHz in stepping A's slot. Its sources are
# stepping C1's with E's own patches from eco/, where they exist, applied on top. It builds in build/speed_e
# with the flow variant of flow/speed_e, and its stages come from the tool include.
SPEED_E_DIR := $(TSR_ROOT)/build/speed_e
E_CORE_PERIOD := 6.6667
SPEED_E_SOURCES := $(SPEED_E_DIR)/patched
SPEED_E_PATCHES := $(STEPPING_C1_PATCHES) $(wildcard $(TSR_ROOT)/eco/speed_e_rtl.patch $(TSR_ROOT)/eco/speed_e_bench.patch)
E_RTL_FILES = $(shell cd $(TSR_ROOT) && python3 -c 'import json; print(" ".join(json.load(open("eco/design_e.json"))["files"]))')

.PHONY: speed-e-sources

speed-e-sources: $(SPEED_E_SOURCES)

$(SPEED_E_SOURCES): $(wildcard $(TSR_ROOT)/rtl/*.sv) $(TSR_ROOT)/tb/tsr_tb.sv $(SPEED_E_PATCHES)
	$(call patched_copy,$(SPEED_E_DIR),$(SPEED_E_PATCHES))

# SYNTHESIS CONSTRAINTS
# Stepping C's synthesis constraints, which read E's period from the environment of the synthesis run.
E_SYNTH_SDC := $(SPEED_E_DIR)/synthesis.sdc

$(E_SYNTH_SDC): $(TSR_ROOT)/constraints/tsr_func.sdc $(TSR_ROOT)/scripts/synthesis_sdc.py
	mkdir -p $(SPEED_E_DIR)
	python3 $(TSR_ROOT)/scripts/synthesis_sdc.py $< $@

include $(TSR_ROOT)/tools/speed_e.mk

# DESCRIPTION
# Speed grade E's description is stepping C1's with its own sources, bench patch, cases and clk_core period.
.PHONY: design-e

design-e: speed-e-sources
	signoff run signoff/tsr_e.toml --only lock,design --out build/signoff/design_e -j $(JOBS)

# FLOORPLAN CHECK
# Speed grade E's placed layout is held to stepping A's die, rows and pin shapes, taken from stepping A's placed
# layout, to stepping A's plan of SRAMs, and to derivative D's spares: general groups and the two ECO clusters
# beside their anchors. The check must fail on a copy of the placed layout whose die is given derivative D's
# width and height.
CHECK_FLOORPLAN_E := python3 $(TSR_ROOT)/scripts/check_floorplan.py --settings $(TSR_ROOT)/flow/speed_e/config.mk \
    $(addprefix --lef ,$(FLOORPLAN_LEFS)) --plan e --slot $(PLACED_DEF)
E_CHECKS_DIR := $(SPEED_E_DIR)/checks

.PHONY: check-floorplan-e check-floorplan-fault-e

check-floorplan-e: $(E_PLACED_DEF) $(PLACED_DEF)
	$(CHECK_FLOORPLAN_E) --def $(E_PLACED_DEF)

check-floorplan-fault-e: $(E_PLACED_DEF) $(PLACED_DEF)
	mkdir -p $(E_CHECKS_DIR)
	python3 $(TSR_ROOT)/scripts/resize_die.py $(E_PLACED_DEF) $(E_CHECKS_DIR)/tall.def --size 1586.40 1983.00
	! $(CHECK_FLOORPLAN_E) --def $(E_CHECKS_DIR)/tall.def > $(E_CHECKS_DIR)/tall.txt
	cat $(E_CHECKS_DIR)/tall.txt
	grep -q '^FAIL  slot die ' $(E_CHECKS_DIR)/tall.txt
	grep -q '^FAIL  aspect ' $(E_CHECKS_DIR)/tall.txt

# LAYOUT CHECKS
# E has no bound on its clock arrival against stepping A, since the faster chip builds its own tree, so the
# clock report gives E's insertion delay, skew and SRAM lead at 150 MHz as for derivative D.
.PHONY: clock-report-e

clock-report-e: export TSR_CORE_PERIOD := $(E_CORE_PERIOD)
clock-report-e: $(E_FINAL_DEF)
	mkdir -p $(E_CHECKS_DIR)
	$(call clock_report,$(E_FINAL_DEF),$(E_CHECKS_DIR))

# FAILING ENDPOINTS
# The setup endpoints under a bound at each placement, grouped by unit, for the run record.
ENDPOINTS_BOUND ?= 0.0

.PHONY: endpoints-e

endpoints-e: export TSR_CORE_PERIOD := $(E_CORE_PERIOD)
endpoints-e: $(E_PLACED_DEF)
	mkdir -p $(E_CHECKS_DIR)
	ENDPOINTS_IDEAL=1 ENDPOINTS_DEF=$(E_PLACED_DEF) ENDPOINTS_SDC=$(TSR_ROOT)/constraints/tsr_func.sdc ENDPOINTS_BOUND=$(ENDPOINTS_BOUND) \
	    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) openroad -exit -no_init -threads $(THREADS) \
	    $(TSR_ROOT)/scripts/failing_endpoints.tcl > $(E_CHECKS_DIR)/endpoints.log 2>&1 \
	    || { grep -v '^\[' $(E_CHECKS_DIR)/endpoints.log | tail -30; exit 1; }
	sed -n '/^ENDPOINTS /,/^ENDPOINTS END/p' $(E_CHECKS_DIR)/endpoints.log
	grep -q '^ENDPOINTS END' $(E_CHECKS_DIR)/endpoints.log

# HAND-OFF VIEW CHECK
# The views' sessions read E's clk_core period.
check-handoff-e check-handoff-fault-e $(E_HANDOFF_DIR)/logs/handed.done: export TSR_CORE_PERIOD := $(E_CORE_PERIOD)

$(eval $(call handoff_checks,E,e))

# SIGN-OFF
# Speed grade E is signed off after derivative D, from its own build and after the project's checks. Its
# [frozen] table starts from stepping A's final layout, so that layout is built first.
.PHONY: signoff-e early-e

signoff: signoff-e

signoff-e: $(E_FINAL_GDS) $(E_NETLIST) $(FINAL_DEF) check-floorplan-e check-floorplan-fault-e measure-e clock-report-e \
    scan-shift-e equiv-e equiv-e-fault check-handoff-e check-handoff-fault-e check-spare-map-e spare-map-fault-e
	cd $(TSR_ROOT) && signoff run signoff/tsr_e.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# EARLY CHECKS
# Sign-off's early checks on speed grade E's placed layout.
early-e: $(E_PLACED_DEF)
	cd $(TSR_ROOT) && signoff run signoff/tsr_e.toml --early $(E_PLACED_DEF)

# MEASUREMENT
# The measurement holds E's routed utilization to 53 % within half a point, its die to stepping A's 1.6:1 and
# its spares to derivative D's rules.
.PHONY: measure-e

measure-e: $(E_FINAL_DEF)
	$(MEASURE) --def $(E_FINAL_DEF) --plan e

# SPARE MAP
# E's spare map is written and checked as derivative D's.
$(eval $(call own_spare_map,E,e,$(E_FINAL_DEF),$(E_CHECKS_DIR)/spare_map,spare_47))

# IR SWEEP
# E's grid is swept as derivative D's.
$(eval $(call grid_sweep,e,$(E_FINAL_DEF),$(SPEED_E_DIR)/ir_sweep,$(TSR_ROOT)/build/signoff/tsr_e/power/instances.tsv))
