# DERIVATIVE D
# Derivative D builds in build/derivative_d from stepping C1's netlist, with the flow variant of
# flow/derivative_d. Its stages come from the tool include.
DERIVATIVE_D_DIR := $(TSR_ROOT)/build/derivative_d

include $(TSR_ROOT)/tools/derivative_d.mk

# LAYOUT CHECKS
# The routed-layout checks of stepping A run on derivative D's final DEF, with their output beside it. D has no
# drop-in bound on its clock arrival, so the clock report gives its trees' insertion delay, skew and SRAM lead
# as for stepping A.
D_CHECKS_DIR := $(DERIVATIVE_D_DIR)/checks

.PHONY: clock-report-d

clock-report-d: $(D_FINAL_DEF)
	mkdir -p $(D_CHECKS_DIR)
	for corner in slow fast; do \
	    CLOCK_CORNER=$$corner CLOCK_DEF=$(D_FINAL_DEF) CLOCK_SDC=$(TSR_ROOT)/constraints/tsr_func.sdc \
	    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) openroad -exit -no_init -threads $(THREADS) \
	    $(TSR_ROOT)/scripts/clock_tree_report.tcl > $(D_CHECKS_DIR)/clocks_$$corner.log 2>&1 \
	    || { grep -v '^\[' $(D_CHECKS_DIR)/clocks_$$corner.log | tail -30; exit 1; }; \
	    sed -n '/^CLOCKS AT/,$$p' $(D_CHECKS_DIR)/clocks_$$corner.log; \
	done

# HAND-OFF VIEW CHECK
.PHONY: check-handoff-d check-handoff-fault-d

check-handoff-d: $(D_HANDOFF_DIR)/logs/handed.done
	$(call check_handoff,$(D_FINAL_DEF),$(D_HANDOFF_DIR),handed)

check-handoff-fault-d: $(D_HANDOFF_DIR)/logs/handed.done
	$(call handoff_faults,$(D_FINAL_DEF),$(D_HANDOFF_DIR))

# SIGN-OFF
# Derivative D is signed off after the four steppings, from its own build and after the project's checks.
.PHONY: signoff-d early-d

signoff: signoff-d

signoff-d: $(D_FINAL_GDS) $(C1_SYNTH_DIR)/tsr_top.v clock-report-d scan-shift-d equiv-d equiv-d-fault \
    check-handoff-d check-handoff-fault-d
	cd $(TSR_ROOT) && signoff run signoff/tsr_d.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# EARLY CHECKS
# Sign-off's early checks on derivative D's placed layout.
early-d: $(D_PLACED_DEF)
	cd $(TSR_ROOT) && signoff run signoff/tsr_d.toml --early $(D_PLACED_DEF)
