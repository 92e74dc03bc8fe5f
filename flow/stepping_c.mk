# STEPPING C
# Stepping C builds in build/stepping_c from stepping B's patched sources, with the flow variant of
# flow/stepping_c. Its stages come from the tool include.
STEPPING_C_DIR := $(TSR_ROOT)/build/stepping_c

# SYNTHESIS CONSTRAINTS
# Stepping C's synthesis reads a copy of the functional-mode constraints in which the registers' clears count as
# timed, so that their load enables can become clock gates (see scripts/synthesis_sdc.py). The copy is written
# in the build folder; the fault target gives the script constraints without the reset ports' exception, which
# it must refuse.
C_SYNTH_SDC := $(STEPPING_C_DIR)/synthesis.sdc

$(C_SYNTH_SDC): $(TSR_ROOT)/constraints/tsr_func.sdc $(TSR_ROOT)/scripts/synthesis_sdc.py
	mkdir -p $(STEPPING_C_DIR)
	python3 $(TSR_ROOT)/scripts/synthesis_sdc.py $< $@

.PHONY: synthesis-sdc-fault-c
synthesis-sdc-fault-c:
	mkdir -p $(STEPPING_C_DIR)/checks
	grep -v '^set_max_delay .*rst_core_n' $(TSR_ROOT)/constraints/tsr_func.sdc > $(STEPPING_C_DIR)/checks/no_reset_bound.sdc
	! python3 $(TSR_ROOT)/scripts/synthesis_sdc.py $(STEPPING_C_DIR)/checks/no_reset_bound.sdc \
	    $(STEPPING_C_DIR)/checks/no_reset_bound_synthesis.sdc 2> $(STEPPING_C_DIR)/checks/synthesis_sdc_fault.txt
	grep '^FAIL' $(STEPPING_C_DIR)/checks/synthesis_sdc_fault.txt
	test ! -e $(STEPPING_C_DIR)/checks/no_reset_bound_synthesis.sdc

# RELEASED SOURCES
# Stepping C's own flow lays out stepping B's RTL as it was released, without the log-write patch, so that
# its database stays the one that the log-write ECO and stepping C1 start from.
C_BASE_DIR := $(STEPPING_C_DIR)/released
C_BASE_SOURCES := $(C_BASE_DIR)/patched
C_BASE_RTL_FILES = $(subst build/stepping_b/,build/stepping_c/released/,$(B_RTL_FILES))

$(C_BASE_SOURCES): $(wildcard $(TSR_ROOT)/rtl/*.sv) $(TSR_ROOT)/tb/tsr_tb.sv $(TSR_ROOT)/eco/stepping_b_rtl.patch
	$(call patched_copy,$(C_BASE_DIR),$(TSR_ROOT)/eco/stepping_b_rtl.patch)

# LOG-WRITE ECO
# Stepping C's layout is its own flow's final database with the log-write ECO, in a folder of its own. The
# synthesis of stepping B's RTL with stepping C's settings is sign-off's reference and guides the equivalence
# check.
C_LOG_DIR := $(STEPPING_C_DIR)/log_write
C_LOG_SYNTH_DIR := $(C_LOG_DIR)/synth
C_LOG_FLOW_DIR := $(C_LOG_DIR)/flow
C_LOG_RESULTS := $(C_LOG_FLOW_DIR)/results/ihp-sg13g2/tsr/base
C_LOG_LOGS := $(C_LOG_FLOW_DIR)/logs/ihp-sg13g2/tsr/base
C_LOG_FINAL_DEF := $(C_LOG_FLOW_DIR)/final.def
C_LOG_FINAL_GDS := $(C_LOG_FLOW_DIR)/final.gds
C_LOG_HANDOFF_DIR := $(HANDOFF_ROOT)/c

include $(TSR_ROOT)/tools/stepping_c.mk

C_LOG_BASE_RESULTS := $(C_RESULTS)
C_LOG_BASE_DEF := $(C_FINAL_DEF)
C_LOG_CONFIG := $(C_CONFIG)
$(eval $(call log_write_eco,C_LOG,log-c))
$(eval $(call reference_synthesis,$(STEPPING_B_SOURCES),eco/design_b.json,$(C_LOG_SYNTH_DIR),$(C_SYNTH_SDC),gates))

.PHONY: synth-log-c xor-base-c

synth-log-c: $(C_LOG_SYNTH_DIR)/tsr_top.v

# Every layer below Metal1 of stepping C's GDS after the ECO must be that of its own flow.
xor-base-c: $(C_LOG_FINAL_GDS) $(C_FINAL_GDS)
	mkdir -p $(C_CHECKS_DIR)
	$(XOR_BASE) $(C_FINAL_GDS) $(C_LOG_FINAL_GDS) > $(C_CHECKS_DIR)/xor_base.log 2>&1; status=$$?; \
	    cat $(C_CHECKS_DIR)/xor_base.log; exit $$status

# OPEN MISSES
# A miss of one of the project's own checks that stands in signoff/pending under its key is reported as open
# and stops nothing, as sign-off treats its own pending rows. Without the row it fails.
pending_open = { grep -q '^$(1) ' $(TSR_ROOT)/signoff/pending 2>/dev/null && echo "OPEN  $(1), listed in signoff/pending"; } \
    || { echo "FAIL  $(1) is missed and not listed in signoff/pending"; exit 1; }

# LAYOUT CHECKS
# The routed-layout checks of stepping A run on stepping C's final DEF too, with their output beside it. The
# clock report also holds the port registers' clock arrival at both corners to stepping A's, measured the same
# way on stepping A's final DEF, within 20 ps. clock-report-c-fault compares stepping A with its own figures
# moved by 25 ps, which must fail.
C_CHECKS_DIR := $(STEPPING_C_DIR)/checks
PORT_ARRIVAL = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) ARRIVAL_SDC=$(TSR_ROOT)/constraints/tsr_func.sdc \
    PORT_REGISTERS_TCL=$(TSR_ROOT)/flow/stepping_c/port_registers.tcl openroad -exit -no_init -threads $(THREADS) \
    $(TSR_ROOT)/scripts/port_arrival.tcl

.PHONY: check-floorplan-c check-floorplan-fault-c measure-c clock-report-c clock-report-c-fault

# Stepping C's layout keeps stepping A's settings and outline, carries none of stepping B's clusters and
# carries stepping C1's two.
check-floorplan-c: $(C_PLACED_DEF)
	$(CHECK_FLOORPLAN) --def $(C_PLACED_DEF) --no-eco-clusters

# The check must fail on stepping A's placed layout taken as stepping C's, since that one has stepping B's
# clusters and not stepping C1's.
check-floorplan-fault-c: $(PLACED_DEF)
	mkdir -p $(C_CHECKS_DIR)
	! $(CHECK_FLOORPLAN) --def $(PLACED_DEF) --no-eco-clusters > $(C_CHECKS_DIR)/clusters.txt
	grep '^FAIL' $(C_CHECKS_DIR)/clusters.txt
	grep -q '^FAIL  no stepping B clusters ' $(C_CHECKS_DIR)/clusters.txt
	grep -q '^FAIL  stepping C1 clusters  *12 loop_corr flops, 0 limit cells' $(C_CHECKS_DIR)/clusters.txt

measure-c: $(C_LOG_FINAL_DEF)
	$(MEASURE) --def $(C_LOG_FINAL_DEF) --no-eco-clusters

$(C_CHECKS_DIR)/arrival_a.txt: $(FINAL_DEF) $(TSR_ROOT)/scripts/port_arrival.tcl $(TSR_ROOT)/scripts/timing_common.tcl \
    $(TSR_ROOT)/flow/stepping_c/port_registers.tcl
	mkdir -p $(C_CHECKS_DIR)
	for corner in slow fast; do \
	    ARRIVAL_CORNER=$$corner ARRIVAL_DEF=$(FINAL_DEF) ARRIVAL_OUT=$(C_CHECKS_DIR)/arrival_a_$$corner.txt $(PORT_ARRIVAL) \
	    > $(C_CHECKS_DIR)/arrival_a_$$corner.log 2>&1 || { tail -20 $(C_CHECKS_DIR)/arrival_a_$$corner.log; exit 1; }; \
	    grep '^ARRIVAL' $(C_CHECKS_DIR)/arrival_a_$$corner.log; \
	done
	cat $(C_CHECKS_DIR)/arrival_a_slow.txt $(C_CHECKS_DIR)/arrival_a_fast.txt > $@

clock-report-c: $(C_LOG_FINAL_DEF) $(C_CHECKS_DIR)/arrival_a.txt
	$(call clock_report,$(C_LOG_FINAL_DEF),$(C_LOG_FLOW_DIR))
	missed=; for corner in slow fast; do \
	    ARRIVAL_CORNER=$$corner ARRIVAL_DEF=$(C_LOG_FINAL_DEF) ARRIVAL_OUT=$(C_CHECKS_DIR)/arrival_c_$$corner.txt \
	    ARRIVAL_REFERENCE=$(C_CHECKS_DIR)/arrival_a.txt $(PORT_ARRIVAL) > $(C_CHECKS_DIR)/arrival_c_$$corner.log 2>&1; \
	    status=$$?; grep '^ARRIVAL\|^PASS\|^FAIL' $(C_CHECKS_DIR)/arrival_c_$$corner.log; \
	    test $$(grep -c '^PASS\|^FAIL' $(C_CHECKS_DIR)/arrival_c_$$corner.log) -eq 2 || \
	        { tail -5 $(C_CHECKS_DIR)/arrival_c_$$corner.log; exit 1; }; \
	    test $$status -eq 0 || missed=1; \
	done; \
	test -z "$$missed" || $(call pending_open,clock_arrival_c)

clock-report-c-fault: $(C_CHECKS_DIR)/arrival_a.txt
	! ARRIVAL_CORNER=slow ARRIVAL_DEF=$(FINAL_DEF) ARRIVAL_OUT=$(C_CHECKS_DIR)/arrival_moved.txt \
	    ARRIVAL_REFERENCE=$(C_CHECKS_DIR)/arrival_a.txt ARRIVAL_OFFSET=0.025 $(PORT_ARRIVAL) \
	    > $(C_CHECKS_DIR)/arrival_moved.log 2>&1
	grep '^PASS\|^FAIL' $(C_CHECKS_DIR)/arrival_moved.log
	test $$(grep -c '^FAIL  clk_.* -25.0 ps' $(C_CHECKS_DIR)/arrival_moved.log) -eq 2

# HAND-OFF VIEW CHECK

$(eval $(call handoff_checks,C_LOG,c))

# SPARE MAP
# spare-map-c writes stepping C's spare map beside that of steppings A and B. The script holds C's general
# groups and stepping C1's clusters to their make-up, the spares to the share and the reach, and every spare flop
# to an ungated clk_core leaf, all on the layout of C's own flow. It holds C's layout after the log-write ECO to
# the cells and places of that layout and to the spares that the ECO's log names. spare-map-c1 adds stepping
# C1's map, read from C1's final DEF and from the log of its ECO edit, which reports the ECO's table, and holds
# what C1 leaves to the share and the reach. Stepping C1's ECO starts from the layout of C's own flow, so C1 is
# compared with that layout. The check targets hold the committed maps to the final DEFs.
# spare-map-fault-c must see the script refuse three broken copies of stepping C's DEF: one without the flops of
# spare_47 (the group nearest to the farthest row point) and eco_count_flop8, one without groups 1 to 50, and one
# with a count flop on the bootstrap detector's gated clock. spare-map-fault-c1 must see it refuse two broken
# copies of stepping C1's DEF: one with the count flops on that gated clock, and one without the general groups
# east of x = 1,580 um.
SPARE_MAP_C_DIR := $(STEPPING_C_DIR)/spare_map
SPARE_MAP_C := $(SPARE_MAP) --def-b $(B_FINAL_DEF) --def-log-c $(C_LOG_FINAL_DEF) \
    --eco-log-c $(C_LOG_FLOW_DIR)/eco/edit.log
C1_SPARE_DEF := $(TSR_ROOT)/build/stepping_c1/flow/final.def
C1_ECO_LOG := $(TSR_ROOT)/build/stepping_c1/flow/eco/edit.log
SPARE_MAP_C1_DIR := $(TSR_ROOT)/build/stepping_c1/spare_map
SPARE_MAP_C1 := $(SPARE_MAP_C) --def-c $(C_FINAL_DEF) --eco-c1 $(C1_ECO_LOG)
COUNT_FLOPS := $(foreach index,1 2 3 4 5 6 7 8,eco_count_flop$(index))
EAST_DBU := 1580000

# Copies DEF $(1) to $(3) with the clock pins of the flops $(2) moved onto the output of the bootstrap detector's
# clock gate.
gate_clocks = python3 $(TSR_ROOT)/scripts/move_clock_pins.py $(1) $(3) --driver u_cg_boot.u_cell GCLK --flops $(2)

.PHONY: spare-map-c check-spare-map-c spare-map-fault-c spare-map-c1 check-spare-map-c1 spare-map-fault-c1

spare-map-c: $(FINAL_DEF) $(A_FINAL_DEF) $(B_FINAL_DEF) $(C_FINAL_DEF) $(C_LOG_FINAL_DEF)
	$(SPARE_MAP_C) --def-c $(C_FINAL_DEF) --out $(TSR_ROOT)/doc/spare_map.rst --out-c $(TSR_ROOT)/doc/spare_map_c.rst

check-spare-map-c: $(FINAL_DEF) $(A_FINAL_DEF) $(B_FINAL_DEF) $(C_FINAL_DEF) $(C_LOG_FINAL_DEF)
	mkdir -p $(SPARE_MAP_C_DIR)
	$(SPARE_MAP_C) --def-c $(C_FINAL_DEF) --out $(SPARE_MAP_C_DIR)/spare_map.rst --out-c $(SPARE_MAP_C_DIR)/spare_map_c.rst
	diff $(TSR_ROOT)/doc/spare_map.rst $(SPARE_MAP_C_DIR)/spare_map.rst
	diff $(TSR_ROOT)/doc/spare_map_c.rst $(SPARE_MAP_C_DIR)/spare_map_c.rst

spare-map-fault-c: $(FINAL_DEF) $(A_FINAL_DEF) $(B_FINAL_DEF) $(C_FINAL_DEF) $(C_LOG_FINAL_DEF)
	mkdir -p $(SPARE_MAP_C_DIR)
	rm -f $(SPARE_MAP_C_DIR)/no_flop*.rst $(SPARE_MAP_C_DIR)/few_groups*.rst $(SPARE_MAP_C_DIR)/gated_flop*.rst
	python3 $(TSR_ROOT)/scripts/remove_spare_groups.py $(C_FINAL_DEF) $(SPARE_MAP_C_DIR)/no_flop.def \
	    --instances spare_47_flop eco_count_flop8
	! grep -q 'spare_47_flop \|eco_count_flop8 ' $(SPARE_MAP_C_DIR)/no_flop.def
	! $(SPARE_MAP_C) --def-c $(SPARE_MAP_C_DIR)/no_flop.def --out $(SPARE_MAP_C_DIR)/no_flop.rst \
	    --out-c $(SPARE_MAP_C_DIR)/no_flop_c.rst > $(SPARE_MAP_C_DIR)/no_flop.txt
	cat $(SPARE_MAP_C_DIR)/no_flop.txt
	test ! -e $(SPARE_MAP_C_DIR)/no_flop.rst -a ! -e $(SPARE_MAP_C_DIR)/no_flop_c.rst
	grep -q '^FAIL  spare groups in C  *spare_47 lacks its scan flop$$' $(SPARE_MAP_C_DIR)/no_flop.txt
	grep -q '^FAIL  C1 clusters in C  *eco_count has 7 sg13g2_sdfrbpq_1, not 8$$' $(SPARE_MAP_C_DIR)/no_flop.txt
	grep -q '^FAIL  spare reach in C  *farthest row point 1[0-9][0-9]\.[0-9] um ' $(SPARE_MAP_C_DIR)/no_flop.txt
	python3 $(TSR_ROOT)/scripts/remove_spare_groups.py $(C_FINAL_DEF) $(SPARE_MAP_C_DIR)/few_groups.def --groups 1 50
	! grep -q '( spare_50_' $(SPARE_MAP_C_DIR)/few_groups.def
	! $(SPARE_MAP_C) --def-c $(SPARE_MAP_C_DIR)/few_groups.def --out $(SPARE_MAP_C_DIR)/few_groups.rst \
	    --out-c $(SPARE_MAP_C_DIR)/few_groups_c.rst > $(SPARE_MAP_C_DIR)/few_groups.txt
	cat $(SPARE_MAP_C_DIR)/few_groups.txt
	test ! -e $(SPARE_MAP_C_DIR)/few_groups.rst -a ! -e $(SPARE_MAP_C_DIR)/few_groups_c.rst
	grep -q '^FAIL  spare share in C  *[0-9]* um2, 1\.[0-9]* % of ' $(SPARE_MAP_C_DIR)/few_groups.txt
	$(call gate_clocks,$(C_FINAL_DEF),eco_count_flop1,$(SPARE_MAP_C_DIR)/gated_flop.def)
	! cmp -s $(C_FINAL_DEF) $(SPARE_MAP_C_DIR)/gated_flop.def
	! $(SPARE_MAP_C) --def-c $(SPARE_MAP_C_DIR)/gated_flop.def --out $(SPARE_MAP_C_DIR)/gated_flop.rst \
	    --out-c $(SPARE_MAP_C_DIR)/gated_flop_c.rst > $(SPARE_MAP_C_DIR)/gated_flop.txt
	cat $(SPARE_MAP_C_DIR)/gated_flop.txt
	test ! -e $(SPARE_MAP_C_DIR)/gated_flop.rst -a ! -e $(SPARE_MAP_C_DIR)/gated_flop_c.rst
	grep -q '^FAIL  spare clocks in C  *eco_count_flop1 is behind the clock gate u_cg_boot\.u_cell$$' \
	    $(SPARE_MAP_C_DIR)/gated_flop.txt

# Stepping C1's map needs its final DEF, so it has targets of its own. The ECO's log is written with that DEF.
# They write the maps of steppings A, B and C again beside it, which come out as spare-map-c writes them.
spare-map-c1: $(FINAL_DEF) $(A_FINAL_DEF) $(B_FINAL_DEF) $(C_FINAL_DEF) $(C_LOG_FINAL_DEF) $(C1_SPARE_DEF)
	$(SPARE_MAP_C1) --def-c1 $(C1_SPARE_DEF) --out $(TSR_ROOT)/doc/spare_map.rst \
	    --out-c $(TSR_ROOT)/doc/spare_map_c.rst --out-c1 $(TSR_ROOT)/doc/spare_map_c1.rst

check-spare-map-c1: $(FINAL_DEF) $(A_FINAL_DEF) $(B_FINAL_DEF) $(C_FINAL_DEF) $(C_LOG_FINAL_DEF) $(C1_SPARE_DEF)
	mkdir -p $(SPARE_MAP_C1_DIR)
	$(SPARE_MAP_C1) --def-c1 $(C1_SPARE_DEF) --out $(SPARE_MAP_C1_DIR)/spare_map.rst \
	    --out-c $(SPARE_MAP_C1_DIR)/spare_map_c.rst --out-c1 $(SPARE_MAP_C1_DIR)/spare_map_c1.rst
	diff $(TSR_ROOT)/doc/spare_map_c1.rst $(SPARE_MAP_C1_DIR)/spare_map_c1.rst

spare-map-fault-c1: $(FINAL_DEF) $(A_FINAL_DEF) $(B_FINAL_DEF) $(C_FINAL_DEF) $(C_LOG_FINAL_DEF) $(C1_SPARE_DEF)
	mkdir -p $(SPARE_MAP_C1_DIR)
	rm -f $(SPARE_MAP_C1_DIR)/gated_count*.rst $(SPARE_MAP_C1_DIR)/no_east*.rst
	$(call gate_clocks,$(C1_SPARE_DEF),$(COUNT_FLOPS),$(SPARE_MAP_C1_DIR)/gated_count.def)
	! cmp -s $(C1_SPARE_DEF) $(SPARE_MAP_C1_DIR)/gated_count.def
	! $(SPARE_MAP_C1) --def-c1 $(SPARE_MAP_C1_DIR)/gated_count.def --out $(SPARE_MAP_C1_DIR)/gated_count.rst \
	    --out-c $(SPARE_MAP_C1_DIR)/gated_count_c.rst --out-c1 $(SPARE_MAP_C1_DIR)/gated_count_c1.rst \
	    > $(SPARE_MAP_C1_DIR)/gated_count.txt
	cat $(SPARE_MAP_C1_DIR)/gated_count.txt
	test ! -e $(SPARE_MAP_C1_DIR)/gated_count.rst -a ! -e $(SPARE_MAP_C1_DIR)/gated_count_c1.rst
	grep -q '^FAIL  spare clocks in C1  *eco_count_flop1 is behind the clock gate u_cg_boot\.u_cell' \
	    $(SPARE_MAP_C1_DIR)/gated_count.txt
	grep -q '^FAIL  used flops in C1  *eco_count_flop[1-8] on ' $(SPARE_MAP_C1_DIR)/gated_count.txt
	python3 $(TSR_ROOT)/scripts/remove_spare_groups.py $(C1_SPARE_DEF) $(SPARE_MAP_C1_DIR)/no_east.def \
	    --east-of $(EAST_DBU)
	! cmp -s $(C1_SPARE_DEF) $(SPARE_MAP_C1_DIR)/no_east.def
	! $(SPARE_MAP_C1) --def-c1 $(SPARE_MAP_C1_DIR)/no_east.def --out $(SPARE_MAP_C1_DIR)/no_east.rst \
	    --out-c $(SPARE_MAP_C1_DIR)/no_east_c.rst --out-c1 $(SPARE_MAP_C1_DIR)/no_east_c1.rst \
	    > $(SPARE_MAP_C1_DIR)/no_east.txt
	cat $(SPARE_MAP_C1_DIR)/no_east.txt
	test ! -e $(SPARE_MAP_C1_DIR)/no_east.rst -a ! -e $(SPARE_MAP_C1_DIR)/no_east_c1.rst
	grep -q '^FAIL  spare reach after C1  *farthest row point [1-9][0-9][0-9]\.[0-9] um ' $(SPARE_MAP_C1_DIR)/no_east.txt
	grep -q '^FAIL  spare share after C1  *[0-9]* um2 left, 1\.[0-9]* % ' $(SPARE_MAP_C1_DIR)/no_east.txt

# SIGN-OFF
# Stepping C is signed off after steppings A and B, from its own build and after the project's checks.
.PHONY: signoff-c

signoff: signoff-c

signoff-c: $(C_LOG_FINAL_GDS) $(C_LOG_SYNTH_DIR)/tsr_top.v xor-base-c synthesis-sdc-fault-c check-floorplan-c check-floorplan-fault-c measure-c \
    clock-report-c clock-report-c-fault \
    scan-shift-c equiv-c equiv-c-fault check-handoff-c check-handoff-fault-c check-spare-map-c spare-map-fault-c
	cd $(TSR_ROOT) && signoff run signoff/tsr_c.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# EARLY CHECKS
# Sign-off's early checks on stepping C's placed layout.
.PHONY: early-c

early-c: $(C_PLACED_DEF)
	cd $(TSR_ROOT) && signoff run signoff/tsr_c.toml --early $(C_PLACED_DEF)
