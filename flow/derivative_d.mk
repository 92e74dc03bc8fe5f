# DERIVATIVE D
# Derivative D builds in build/derivative_d from stepping C1's netlist, with the flow variant of
# flow/derivative_d. Its stages come from the tool include.
DERIVATIVE_D_DIR := $(TSR_ROOT)/build/derivative_d

include $(TSR_ROOT)/tools/derivative_d.mk

# FLOORPLAN CHECK
# Derivative D's placed layout is held to its own plan and outline: the die exactly as its settings give it and
# 1.25 times as tall as wide, its SRAMs' places and orientations, and its two ECO clusters beside their anchors.
# The check must fail on a copy of the placed layout whose die is given stepping A's width and height.
CHECK_FLOORPLAN_D := python3 $(TSR_ROOT)/scripts/check_floorplan.py --settings $(TSR_ROOT)/flow/derivative_d/config.mk \
    $(addprefix --lef ,$(FLOORPLAN_LEFS)) --plan d
D_CHECKS_DIR := $(DERIVATIVE_D_DIR)/checks

.PHONY: check-floorplan-d check-floorplan-fault-d measure-d clock-report-d

check-floorplan-d: $(D_PLACED_DEF)
	$(CHECK_FLOORPLAN_D) --def $(D_PLACED_DEF)

check-floorplan-fault-d: $(D_PLACED_DEF)
	mkdir -p $(D_CHECKS_DIR)
	python3 $(TSR_ROOT)/scripts/resize_die.py $(D_PLACED_DEF) $(D_CHECKS_DIR)/wide.def --size 2269.76 1418.60
	! $(CHECK_FLOORPLAN_D) --def $(D_CHECKS_DIR)/wide.def > $(D_CHECKS_DIR)/wide.txt
	cat $(D_CHECKS_DIR)/wide.txt
	grep -q '^FAIL  aspect  *height 0\.6250 times the width' $(D_CHECKS_DIR)/wide.txt
	grep -q '^FAIL  outline  *die 2269\.76 x 1418\.60 um' $(D_CHECKS_DIR)/wide.txt

# LAYOUT CHECKS
# The routed-layout checks of stepping A run on derivative D's final DEF, with their output beside it, and the
# measurement holds D's routed utilization to 53 % within half a point. D has no drop-in bound on its clock
# arrival, so the clock report gives its trees' insertion delay, skew and SRAM lead as for stepping A.
measure-d: $(D_FINAL_DEF)
	$(MEASURE) --def $(D_FINAL_DEF) --plan d --settings $(TSR_ROOT)/flow/derivative_d/config.mk

clock-report-d: $(D_FINAL_DEF)
	mkdir -p $(D_CHECKS_DIR)
	$(call clock_report,$(D_FINAL_DEF),$(D_CHECKS_DIR))

# HAND-OFF VIEW CHECK

$(eval $(call handoff_checks,D,d))

# SIGN-OFF
# Derivative D is signed off after the four steppings, from its own build and after the project's checks.
.PHONY: signoff-d early-d

signoff: signoff-d

signoff-d: $(D_FINAL_GDS) $(C1_SYNTH_DIR)/tsr_top.v check-floorplan-d check-floorplan-fault-d measure-d clock-report-d \
    scan-shift-d equiv-d equiv-d-fault \
    check-handoff-d check-handoff-fault-d check-spare-map-d spare-map-fault-d
	cd $(TSR_ROOT) && signoff run signoff/tsr_d.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# EARLY CHECKS
# Sign-off's early checks on derivative D's placed layout.
early-d: $(D_PLACED_DEF)
	cd $(TSR_ROOT) && signoff run signoff/tsr_d.toml --early $(D_PLACED_DEF)

# SPARE MAP
# $(eval $(call own_spare_map,LEVEL,level,final DEF,folder,fault group)) writes the spare map of derivative D or
# speed grade E from its final DEF alone, since each is laid out anew and keeps no place of the steppings. The
# script holds the level's general groups and clusters to their make-up, each cluster to its distance from its
# anchor register, the spares to the share and the reach, and every spare flop to an ungated clk_core leaf and a
# scan chain. check-spare-map-level holds the committed map to the final DEF. spare-map-fault-level must see the
# script pass the intact DEF and refuse two broken copies: one without the flop of the fault group (the group
# nearest to the farthest row point), and one with a flop of the loop cluster on the bootstrap detector's gated
# clock.
SPARE_MAP_OWN := python3 $(TSR_ROOT)/scripts/spare_map.py $(addprefix --lef ,$(FLOORPLAN_LEFS))

define own_spare_map
.PHONY: spare-map-$(2) check-spare-map-$(2) spare-map-fault-$(2)

spare-map-$(2): $(3)
	$$(SPARE_MAP_OWN) --def-$(2) $(3) --out-$(2) $$(TSR_ROOT)/doc/spare_map_$(2).rst

check-spare-map-$(2): $(3)
	mkdir -p $(4)
	$$(SPARE_MAP_OWN) --def-$(2) $(3) --out-$(2) $(4)/spare_map_$(2).rst
	diff $$(TSR_ROOT)/doc/spare_map_$(2).rst $(4)/spare_map_$(2).rst

spare-map-fault-$(2): $(3)
	mkdir -p $(4)
	rm -f $(4)/no_flop.rst $(4)/gated_flop.rst
	$$(SPARE_MAP_OWN) --def-$(2) $(3) --out-$(2) $(4)/intact.rst > $(4)/intact.txt
	python3 $$(TSR_ROOT)/scripts/remove_spare_groups.py $(3) $(4)/no_flop.def --instances $(5)_flop
	! grep -q ' $(5)_flop ' $(4)/no_flop.def
	! $$(SPARE_MAP_OWN) --def-$(2) $(4)/no_flop.def --out-$(2) $(4)/no_flop.rst > $(4)/no_flop.txt
	cat $(4)/no_flop.txt
	test ! -e $(4)/no_flop.rst
	grep -q '^FAIL  spare groups in $(1)  *$(5) has 0 sg13g2_sdfrbpq_1, not 1$$$$' $(4)/no_flop.txt
	grep -q '^FAIL  spare reach in $(1)  *farthest row point 1[0-9][0-9]\.[0-9] um ' $(4)/no_flop.txt
	$$(call gate_clocks,$(3),eco_loop_flop1,$(4)/gated_flop.def)
	! cmp -s $(3) $(4)/gated_flop.def
	! $$(SPARE_MAP_OWN) --def-$(2) $(4)/gated_flop.def --out-$(2) $(4)/gated_flop.rst > $(4)/gated_flop.txt
	cat $(4)/gated_flop.txt
	test ! -e $(4)/gated_flop.rst
	grep -q '^FAIL  spare clocks in $(1)  *eco_loop_flop1 is behind the clock gate u_cg_boot\.u_cell$$$$' $(4)/gated_flop.txt
endef

$(eval $(call own_spare_map,D,d,$(D_FINAL_DEF),$(DERIVATIVE_D_DIR)/spare_map,spare_34))

# IR SWEEP
# $(eval $(call grid_sweep,level,final DEF,folder,instance power)) feeds the level's grid only where the chip's
# TopMetal2 straps would cross its TopMetal1 straps, every 100, 200, 400 and 700 um, once across the middle and
# along the whole strap, with each instance's power from sign-off's workload run, so it runs after sign-off.
# ir-sweep-fault-level must see the sweep refuse a copy of that report with one SRAM's total raised by 1 mW.
define grid_sweep
.PHONY: ir-sweep-$(1) ir-sweep-fault-$(1)

ir-sweep-$(1): $(2) $(4)
	mkdir -p $(3)
	GRID_POWER=$(4) GRID_OUT=$(3) GRID_DEF=$(2) $$(IR_SWEEP) > $(3)/sweep.log 2>&1 \
	    || { grep -v '^\[' $(3)/sweep.log | tail -30; exit 1; }
	sed -n '/^IR SWEEP /,/^IR SWEEP END/p' $(3)/sweep.log

ir-sweep-fault-$(1): $(2) $(4)
	mkdir -p $(3)/raised
	python3 $$(TSR_ROOT)/scripts/raise_instance_power.py $(4) $(3)/raised/instances.tsv \
	    --instance u_ing_sram0.u_macro --amount 0.001
	! GRID_POWER=$(3)/raised/instances.tsv GRID_OUT=$(3)/raised GRID_DEF=$(2) $$(IR_SWEEP) \
	    > $(3)/raised/sweep.log 2>&1
	grep '^FAIL  VDD at whole: .* the report totals ' $(3)/raised/sweep.log
endef

IR_SWEEP = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) openroad -exit -no_init -threads 3 $(TSR_ROOT)/scripts/grid_sweep.tcl

$(eval $(call grid_sweep,d,$(D_FINAL_DEF),$(DERIVATIVE_D_DIR)/ir_sweep,$(TSR_ROOT)/build/signoff/tsr_d/power/instances.tsv))
