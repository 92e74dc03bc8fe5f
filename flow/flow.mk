# LAYOUT TARGETS
# synth, floorplan, global-place and place come from the tool include, and early and check-floorplan judge
# what they leave. early takes the placed DEF, or with EARLY_DEF=$(GLOBAL_PLACED_DEF) the one of global placement.
# equiv proves the placed netlist equal to the RTL, and equiv-fault shows that it finds a broken gate.
TSR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
FLOW_DIR := $(TSR_ROOT)/build/flow
PLACED_DEF := $(FLOW_DIR)/placed.def
GLOBAL_PLACED_DEF := $(FLOW_DIR)/results/ihp-sg13g2/tsr/base/3_3_place_gp.def
EARLY_DEF ?= $(PLACED_DEF)

# STEPPING B SOURCES
# Stepping B's RTL and bench are the frozen ones with stepping B's own two patches of eco/ applied, in a copy.
STEPPING_B_DIR := $(TSR_ROOT)/build/stepping_b
STEPPING_B_SOURCES := $(STEPPING_B_DIR)/patched
STEPPING_B_PATCHES := $(TSR_ROOT)/eco/stepping_b_rtl.patch $(TSR_ROOT)/eco/stepping_b_bench.patch \
    $(TSR_ROOT)/eco/log_write_rtl.patch

.PHONY: stepping-b-sources

stepping-b-sources: $(STEPPING_B_SOURCES)

$(STEPPING_B_SOURCES): $(wildcard $(TSR_ROOT)/rtl/*.sv) $(TSR_ROOT)/tb/tsr_tb.sv $(STEPPING_B_PATCHES)
	rm -rf $(STEPPING_B_DIR)/rtl $(STEPPING_B_DIR)/tb
	mkdir -p $(STEPPING_B_DIR)
	cp -r $(TSR_ROOT)/rtl $(TSR_ROOT)/tb $(STEPPING_B_DIR)/
	for patch in $(STEPPING_B_PATCHES); do patch -p1 -s -d $(STEPPING_B_DIR) < $$patch || exit 1; done
	touch $@

# STEPPING A SOURCES AND LAYOUT
# Stepping A's RTL is the frozen one with the log-write patch, in a copy, and its layout is the frozen design's
# final database with the log-write ECO, in a flow folder of its own. The frozen design's flow in build/flow
# stays as it is and gives the ECO's start.
STEPPING_A_DIR := $(TSR_ROOT)/build/stepping_a
STEPPING_A_SOURCES := $(STEPPING_A_DIR)/patched
STEPPING_A_PATCHES := $(TSR_ROOT)/eco/log_write_rtl.patch
A_RTL_FILES = $(shell cd $(TSR_ROOT) && python3 -c 'import json; print(" ".join(json.load(open("eco/design_a.json"))["files"]))')
A_SYNTH_DIR := $(STEPPING_A_DIR)/synth
A_FLOW_DIR := $(STEPPING_A_DIR)/flow
A_RESULTS := $(A_FLOW_DIR)/results/ihp-sg13g2/tsr/base
A_LOGS := $(A_FLOW_DIR)/logs/ihp-sg13g2/tsr/base
A_FINAL_DEF := $(A_FLOW_DIR)/final.def
A_FINAL_GDS := $(A_FLOW_DIR)/final.gds
A_CONFIG := $(TSR_ROOT)/flow/config.mk

.PHONY: stepping-a-sources synth-a

stepping-a-sources: $(STEPPING_A_SOURCES)

$(STEPPING_A_SOURCES): $(wildcard $(TSR_ROOT)/rtl/*.sv) $(TSR_ROOT)/tb/tsr_tb.sv $(STEPPING_A_PATCHES)
	$(call patched_copy,$(STEPPING_A_DIR),$(STEPPING_A_PATCHES))

synth-a: $(A_SYNTH_DIR)/tsr_top.v

include $(TSR_ROOT)/tools/flow.mk
include $(TSR_ROOT)/tools/equiv.mk
include $(TSR_ROOT)/tools/log_write.mk

A_BASE_RESULTS := $(FLOW_RESULTS)
A_BASE_DEF := $(FINAL_DEF)
$(eval $(call log_write_eco,A,a))
$(eval $(call reference_synthesis,$(STEPPING_A_SOURCES),eco/design_a.json,$(A_SYNTH_DIR),constraints/tsr_func.sdc))

FLOORPLAN_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
CHECK_FLOORPLAN := python3 $(TSR_ROOT)/scripts/check_floorplan.py --settings $(TSR_ROOT)/flow/config.mk \
    $(addprefix --lef ,$(FLOORPLAN_LEFS))

.PHONY: early check-floorplan check-floorplan-fault

early: $(EARLY_DEF)
	cd $(TSR_ROOT) && test -f signoff/tsr.toml
	cd $(TSR_ROOT) && signoff run signoff/tsr.toml --early $(EARLY_DEF)

check-floorplan: $(PLACED_DEF)
	$(CHECK_FLOORPLAN) --def $(PLACED_DEF)

# The check must fail on a layout whose north-east frame buffer is mirrored, so that its pins face the die's
# edge: a copy of the placed DEF is broken so and checked.
check-floorplan-fault: $(PLACED_DEF)
	sed 's/^\(    - u_frb_sram0\.u_macro .* FIXED ( [0-9]* [0-9]* )\) N ;/\1 FS ;/' $(PLACED_DEF) > $(FLOW_DIR)/mirrored.def
	! $(CHECK_FLOORPLAN) --def $(FLOW_DIR)/mirrored.def > $(FLOW_DIR)/mirrored.txt
	cat $(FLOW_DIR)/mirrored.txt
	grep -q '^FAIL  macro orientation .*u_frb_sram0 FS not N' $(FLOW_DIR)/mirrored.txt

# ROUTED LAYOUT CHECKS
# measure holds the final DEF to the layout targets that sign-off does not judge, and measure-fault shows
# that it fails on a copy in which one capture bit's second stage has lost its data input. clock-report gives
# the trees' insertion delay and skew and the SRAM lead at both corners, and fails on a short lead or a wide
# skew. clock-report-unclocked-fault must see it name the registers that no clock reaches, on a copy in which
# one clock gate's enable and two spare flops' clock pins are on spare groups' low ties.
MEASURE := python3 $(TSR_ROOT)/scripts/measure_layout.py $(addprefix --lef ,$(FLOORPLAN_LEFS))
SCAN_CHAINS := python3 $(TSR_ROOT)/scripts/scan_chains.py $(addprefix --lef ,$(FLOORPLAN_LEFS))
SIGNOFF_JOBS ?= 8

.PHONY: measure measure-fault clock-report clock-report-fault clock-report-unclocked-fault signoff

measure: $(A_FINAL_DEF)
	$(MEASURE) --def $(A_FINAL_DEF)

measure-fault: $(A_FINAL_DEF)
	sed 's/ ( u_cap\.stage2_q\\\[7\\\][^ ]* D )//' $(A_FINAL_DEF) > $(FLOW_DIR)/cut_capture.def
	! $(MEASURE) --def $(FLOW_DIR)/cut_capture.def > $(FLOW_DIR)/cut_capture.txt
	cat $(FLOW_DIR)/cut_capture.txt
	grep -q '^FAIL  capture stages .*cap_in\[7\] stage 2 reaches' $(FLOW_DIR)/cut_capture.txt

# $(call clock_report,final DEF,log folder) reports the trees at both corners.
clock_report = for corner in slow fast; do \
    CLOCK_CORNER=$$corner CLOCK_DEF=$(1) CLOCK_SDC=$(TSR_ROOT)/constraints/tsr_func.sdc \
    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) openroad -exit -no_init -threads $(THREADS) \
    $(TSR_ROOT)/scripts/clock_tree_report.tcl > $(2)/clocks_$$corner.log 2>&1 \
    || { grep -v '^\[' $(2)/clocks_$$corner.log | tail -30; exit 1; }; \
    sed -n '/^CLOCKS AT/,$$p' $(2)/clocks_$$corner.log; \
    done

clock-report: $(A_FINAL_DEF)
	$(call clock_report,$(A_FINAL_DEF),$(A_FLOW_DIR))

# The report must fail on the placed layout, whose SRAMs and registers hang on one untreed clock net.
clock-report-fault: $(PLACED_DEF)
	! CLOCK_CORNER=slow CLOCK_DEF=$(PLACED_DEF) CLOCK_SDC=$(TSR_ROOT)/constraints/tsr_func.sdc \
	    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) openroad -exit -no_init -threads $(THREADS) \
	    $(TSR_ROOT)/scripts/clock_tree_report.tcl > $(FLOW_DIR)/clocks_placed.log 2>&1
	sed -n '/^CLOCKS AT/,$$p' $(FLOW_DIR)/clocks_placed.log
	grep -q '^FAIL  clk_core registers .* apart' $(FLOW_DIR)/clocks_placed.log

# The copy has a folder of its own because the report writes its SPEF beside the DEF it reads.
UNCLOCKED_DIR := $(FLOW_DIR)/unclocked

clock-report-unclocked-fault: $(FINAL_DEF)
	mkdir -p $(UNCLOCKED_DIR)
	python3 $(TSR_ROOT)/scripts/move_clock_pins.py $(FINAL_DEF) $(UNCLOCKED_DIR)/tied_gate.def \
	    --driver spare_1_tie1 L_LO --flops 'g_ant_gate\[0\].u_cg_ant.u_cell' --clock-pin GATE
	python3 $(TSR_ROOT)/scripts/move_clock_pins.py $(UNCLOCKED_DIR)/tied_gate.def $(UNCLOCKED_DIR)/final.def \
	    --driver spare_2_tie1 L_LO --flops spare_2_flop spare_3_flop
	! CLOCK_CORNER=slow CLOCK_DEF=$(UNCLOCKED_DIR)/final.def CLOCK_SDC=$(TSR_ROOT)/constraints/tsr_func.sdc \
	    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) openroad -exit -no_init -threads $(THREADS) \
	    $(TSR_ROOT)/scripts/clock_tree_report.tcl > $(UNCLOCKED_DIR)/clocks_slow.log 2>&1
	sed -n '/^CLOCKS AT/,$$p' $(UNCLOCKED_DIR)/clocks_slow.log
	grep -q '^FAIL  [0-9]* register clock pins have no clock arrival$$' $(UNCLOCKED_DIR)/clocks_slow.log
	grep -q '^FAIL  [0-9]* where the clock stops at g_ant_gate\[0\]\.u_cg_ant\.u_cell .* GATE and SCE held at 0 by constants: ' \
	    $(UNCLOCKED_DIR)/clocks_slow.log
	grep -q '^FAIL  2 where no clock reaches the pin, which L_LO of spare_2_tie1 .* constant 0: spare_2_flop/CLK spare_3_flop/CLK$$' \
	    $(UNCLOCKED_DIR)/clocks_slow.log

# HAND-OFF VIEW CHECK
# check-handoff holds each stepping's views to its final layout and netlist, and times the handed netlist, SPEF
# and constraints port by port, in both modes at both corners, against the committed constraints on the same
# netlist and SPEF. It then times each corner's Liberty view, as the one cell of a wrapper, with the handed
# constraints of each mode, against the handed netlist and SPEF under the same constraints. check-handoff-fault
# shows that it rejects the slow view in place of the fast one, as when both corners are loaded in the session
# that writes the views. It then gives the check, in one run, a LEF without its Metal3 obstruction, the slow SPEF
# in place of the fast one, a supply netlist with one cell's VSS pin on VDD, the committed constraints as a
# handed file, handed constraints in which one input's setup budget is 10 ps larger, and a pin placed S with
# shapes drawn for N, each of which must fail its own part. The same pin placed S with its shapes drawn for S
# must pass. Last, a copy of the fast view whose hold arcs at one input are 20 ps lower must fail the view timing
# of both modes at that corner.
HANDOFF_TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
FAULT_PORT := cap_in[0]
FAULT_PIN := cmd_tready

# $(call check_handoff,final DEF,views folder,name of the handed port timing logs[,name of the view timing logs]).
# Options that follow it replace the ones it gives.
check_handoff = python3 $(TSR_ROOT)/scripts/check_handoff.py --def $(1) --tech-lef $(HANDOFF_TECH_LEF) \
    --lef $(2)/tsr_top.lef --netlist $(2)/tsr_top.v --pg-netlist $(2)/tsr_top_pg.v \
    --slow-lib $(2)/tsr_top_slow.lib --fast-lib $(2)/tsr_top_fast.lib --slow-spef $(2)/tsr_top_slow.spef \
    --fast-spef $(2)/tsr_top_fast.spef --nominal-spef $(2)/logs/tsr_top_nominal.spef \
    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),--sdc $(2)/tsr_$(mode)_$(corner).sdc \
    --port-timing $(mode)-$(corner) $(2)/logs/reference_$(mode)_$(corner).log $(2)/logs/$(3)_$(mode)_$(corner).log \
    --view-timing $(mode)-$(corner) $(2)/logs/handed_$(mode)_$(corner).log \
    $(2)/logs/$(if $(4),$(4),view)_$(mode)_$(corner).log))

# $(call handoff_faults,final DEF,views folder)
define handoff_faults
! $(call check_handoff,$(1),$(2),handed) --fast-lib $(2)/tsr_top_slow.lib > $(2)/logs/slow_as_fast.txt
grep '^FAIL' $(2)/logs/slow_as_fast.txt
grep -q '^FAIL  corner order' $(2)/logs/slow_as_fast.txt
python3 $(TSR_ROOT)/scripts/drop_obstruction_layer.py $(2)/tsr_top.lef $(2)/logs/no_metal3.lef --layer Metal3
sed '0,/\.VSS(VSS)/s//.VSS(VDD)/' $(2)/tsr_top_pg.v > $(2)/logs/vss_on_vdd.v
python3 $(TSR_ROOT)/scripts/raise_input_delay.py $(2)/tsr_func_slow.sdc $(2)/logs/raised_func_slow.sdc \
    --port '$(FAULT_PORT)' --amount 0.010
! cmp -s $(2)/tsr_func_slow.sdc $(2)/logs/raised_func_slow.sdc
PORT_CORNER=slow PORT_NETLIST=$(2)/tsr_top.v PORT_SPEF=$(2)/tsr_top_slow.spef PORT_SDC=$(2)/logs/raised_func_slow.sdc \
    $(HANDOFF_OPENROAD) -threads $(HANDOFF_THREADS) $(TSR_ROOT)/scripts/port_timing.tcl > $(2)/logs/raised_func_slow.log 2>&1
for name in func_fast shift_slow shift_fast; do cp $(2)/logs/handed_$$name.log $(2)/logs/raised_$$name.log; done
python3 $(TSR_ROOT)/scripts/turn_pin.py $(1) $(2)/logs/mislabelled.def --pin $(FAULT_PIN) --orientation N --offset 0 200 --label S
! $(call check_handoff,$(2)/logs/mislabelled.def,$(2),raised) --lef $(2)/logs/no_metal3.lef \
    --fast-spef $(2)/tsr_top_slow.spef --pg-netlist $(2)/logs/vss_on_vdd.v --sdc $(TSR_ROOT)/constraints/tsr_func.sdc \
    > $(2)/logs/broken.txt
grep -A1 '^FAIL' $(2)/logs/broken.txt
grep -q '^FAIL  routed shapes' $(2)/logs/broken.txt
grep -q '^      fast: .* nominal' $(2)/logs/broken.txt
grep -q '^      supply netlist: .* misses VDD or VSS' $(2)/logs/broken.txt
grep -q '^FAIL  constraints tsr_func.sdc' $(2)/logs/broken.txt
grep -qF '      $(FAULT_PORT): setup slack' $(2)/logs/broken.txt
grep -q '^      $(FAULT_PIN): LEF shapes' $(2)/logs/broken.txt
test $$(grep -c '^FAIL' $(2)/logs/broken.txt) -eq 7
python3 $(TSR_ROOT)/scripts/turn_pin.py $(1) $(2)/logs/turned.def --pin $(FAULT_PIN) --orientation S --offset 0 200
$(call check_handoff,$(2)/logs/turned.def,$(2),handed) > $(2)/logs/turned.txt
grep '^PASS  pins' $(2)/logs/turned.txt
python3 $(TSR_ROOT)/scripts/ease_hold_arcs.py $(2)/tsr_top_fast.lib $(2)/logs/eased_fast.lib \
    --port '$(FAULT_PORT)' --amount 0.020
! cmp -s $(2)/tsr_top_fast.lib $(2)/logs/eased_fast.lib
for mode in $(HANDOFF_MODES); do \
    PORT_CORNER=fast PORT_SDC=$(2)/tsr_$${mode}_fast.sdc PORT_VIEW=$(2)/logs/eased_fast.lib PORT_VIEW_LEF=$(2)/tsr_top.lef \
    PORT_WRAPPER=$(2)/logs/wrapper_eased_$$mode.v $(HANDOFF_OPENROAD) -threads $(HANDOFF_THREADS) \
    $(TSR_ROOT)/scripts/port_timing.tcl > $(2)/logs/eased_$${mode}_fast.log 2>&1 || exit 1; \
    cp $(2)/logs/view_$${mode}_slow.log $(2)/logs/eased_$${mode}_slow.log; \
done
! $(call check_handoff,$(1),$(2),handed,eased) > $(2)/logs/eased.txt
grep -A1 '^FAIL' $(2)/logs/eased.txt
grep -q '^FAIL  view timing func-fast' $(2)/logs/eased.txt
grep -q '^FAIL  view timing shift-fast' $(2)/logs/eased.txt
grep -qF '      $(FAULT_PORT): hold slack' $(2)/logs/eased.txt
test $$(grep -c '^FAIL' $(2)/logs/eased.txt) -eq 2
endef

.PHONY: check-handoff check-handoff-fault check-handoff-b check-handoff-fault-b

%/logs/handed.done: %/logs/handoff.done
	$(call port_sessions,$*,handed)
	$(call port_sessions,$*,view)
	touch $@

# $(eval $(call handoff_checks,PREFIX,suffix)) holds a level's views in PREFIX_HANDOFF_DIR to its final layout.
define handoff_checks
.PHONY: check-handoff-$(2) check-handoff-fault-$(2)

check-handoff-$(2): $$($(1)_HANDOFF_DIR)/logs/handed.done
	$$(call check_handoff,$$($(1)_FINAL_DEF),$$($(1)_HANDOFF_DIR),handed)

check-handoff-fault-$(2): $$($(1)_HANDOFF_DIR)/logs/handed.done
	$$(call handoff_faults,$$($(1)_FINAL_DEF),$$($(1)_HANDOFF_DIR))
endef

check-handoff: $(HANDOFF_DIR)/logs/handed.done
	$(call check_handoff,$(A_FINAL_DEF),$(HANDOFF_DIR),handed)

check-handoff-fault: $(HANDOFF_DIR)/logs/handed.done
	$(call handoff_faults,$(A_FINAL_DEF),$(HANDOFF_DIR))

check-handoff-b: $(B_HANDOFF_DIR)/logs/handed.done
	$(call check_handoff,$(B_FINAL_DEF),$(B_HANDOFF_DIR),handed)

check-handoff-fault-b: $(B_HANDOFF_DIR)/logs/handed.done
	$(call handoff_faults,$(B_FINAL_DEF),$(B_HANDOFF_DIR))

# STEPPING B CHECKS
# The routed-layout checks run on stepping B's final DEF too, with their output beside it.
.PHONY: measure-b clock-report-b

measure-b: $(B_FINAL_DEF)
	$(MEASURE) --def $(B_FINAL_DEF)

clock-report-b: $(B_FINAL_DEF)
	$(call clock_report,$(B_FINAL_DEF),$(B_FLOW_DIR))

# SIGN-OFF
# The whole sign-off of both steppings, each from the sources to the GDS and after the project's own checks.
# Stepping A is signed off first, and stepping B's ECO then starts from its final database.
.PHONY: signoff-a signoff-b

signoff: signoff-a signoff-b

signoff-a: $(A_FINAL_GDS) $(A_SYNTH_DIR)/tsr_top.v measure clock-report clock-report-unclocked-fault scan-shift check-floorplan \
    check-handoff check-handoff-fault clamp-slack clamp-slack-fault equiv-a equiv-a-fault xor-base-a
	cd $(TSR_ROOT) && signoff run signoff/tsr.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-b: $(B_FINAL_GDS) $(B_SYNTH_DIR)/tsr_top.v measure-b clock-report-b scan-shift-b equiv-b equiv-b-fault \
    clamp-slack-b xor-base xor-base-fault check-handoff-b check-handoff-fault-b check-spare-map spare-map-fault
	cd $(TSR_ROOT) && signoff run signoff/tsr_b.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# In stepping B the clamp stands in the reserved time, so its path is reported and must only meet the clock.
.PHONY: clamp-slack-b

clamp-slack-b: $(B_FINAL_DEF)
	$(MAKE) --no-print-directory clamp-slack CLAMP_DEF=$(B_FINAL_DEF) CLAMP_REQUIRED=0.0 CHECKS_DIR=$(STEPPING_B_DIR)/checks

# CLAMP RESERVE AND BASE LAYERS
# clamp-slack holds the paths from loop_corr to the delay integrator to the 3 ns reserve at the slow corner, once
# on the layout extracted here and once with the flow's own SPEF. CLAMP_DEF can name the final DEF of another
# build folder, whose results give the SPEF. xor-base compares two GDS files on every layer below Metal1.
# Each fault target breaks a copy of an input and must see its check fail.
CHECKS_DIR ?= $(TSR_ROOT)/build/checks
CHECK_THREADS ?= 4
PYTHON_EXE ?= python3

CLAMP_DEF ?= $(A_FINAL_DEF)
CLAMP_SPEF ?= $(dir $(CLAMP_DEF))results/ihp-sg13g2/tsr/base/6_final.spef
CLAMP_SDC ?= $(TSR_ROOT)/constraints/tsr_func.sdc
CLAMP_REQUIRED ?= 3.0
CLAMP_SLACK = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) CLAMP_DEF=$(CLAMP_DEF) CLAMP_DIR=$(CHECKS_DIR) \
    CLAMP_REQUIRED=$(CLAMP_REQUIRED) \
    openroad -exit -no_init -threads $(CHECK_THREADS) $(TSR_ROOT)/scripts/clamp_slack.tcl

XOR_A ?= $(A_FINAL_GDS)
XOR_B ?= $(B_FINAL_GDS)
XOR_BASE = $(PYTHON_EXE) $(TSR_ROOT)/scripts/xor_base_layers.py --top tsr_top --threads $(CHECK_THREADS)

.PHONY: clamp-slack clamp-slack-fault xor-base xor-base-fault xor-base-a

# Stepping A's layout after the log-write ECO against the frozen design's
xor-base-a: $(A_FINAL_GDS) $(FINAL_GDS)
	mkdir -p $(CHECKS_DIR)
	$(XOR_BASE) $(FINAL_GDS) $(A_FINAL_GDS) > $(CHECKS_DIR)/xor_base_a.log 2>&1; status=$$?; cat $(CHECKS_DIR)/xor_base_a.log; \
	    exit $$status

clamp-slack:
	mkdir -p $(CHECKS_DIR)
	CLAMP_SDC=$(CLAMP_SDC) CLAMP_SPEF= $(CLAMP_SLACK) > $(CHECKS_DIR)/clamp_extracted.log 2>&1 \
	    || { grep -v '^\[' $(CHECKS_DIR)/clamp_extracted.log | tail -30; exit 1; }
	sed -n '/^CLAMP PATHS/,$$p' $(CHECKS_DIR)/clamp_extracted.log
	CLAMP_SDC=$(CLAMP_SDC) CLAMP_SPEF=$(CLAMP_SPEF) $(CLAMP_SLACK) > $(CHECKS_DIR)/clamp_spef.log 2>&1 \
	    || { grep -v '^\[' $(CHECKS_DIR)/clamp_spef.log | tail -30; exit 1; }
	sed -n '/^CLAMP PATHS/,$$p' $(CHECKS_DIR)/clamp_spef.log

# The clk_core period is cut by 2.27 ns, more than the reserve's margin, through the period variable that the
# constraints read.
clamp-slack-fault:
	mkdir -p $(CHECKS_DIR)
	! TSR_CORE_PERIOD=5.0 CLAMP_SDC=$(CLAMP_SDC) CLAMP_SPEF=$(CLAMP_SPEF) $(CLAMP_SLACK) \
	    > $(CHECKS_DIR)/clamp_short_period.log 2>&1
	grep -v '^\[' $(CHECKS_DIR)/clamp_short_period.log | sed -n '/^CLAMP PATHS/,$$p'
	grep -q '^FAIL  clamp path slack .* ns (required ' $(CHECKS_DIR)/clamp_short_period.log

xor-base:
	mkdir -p $(CHECKS_DIR)
	$(XOR_BASE) $(XOR_A) $(XOR_B) > $(CHECKS_DIR)/xor_base.log 2>&1; status=$$?; cat $(CHECKS_DIR)/xor_base.log; exit $$status

# A copy of the first GDS has one NAND gate moved 3 um to the east, by its placement in the top cell alone.
xor-base-fault:
	mkdir -p $(CHECKS_DIR)
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	    gate = next(i for i in layout.cell("tsr_top").each_inst() if i.cell.name == "sg13g2_nand2_1"); \
	    print("moved", gate.cell.name, "from", gate.dtrans); gate.transform(db.DTrans(db.DVector(3.0, 0))); \
	    layout.write(sys.argv[2])' $(XOR_A) $(CHECKS_DIR)/moved_gate.gds
	! $(XOR_BASE) $(XOR_A) $(CHECKS_DIR)/moved_gate.gds > $(CHECKS_DIR)/xor_moved_gate.log 2>&1
	cat $(CHECKS_DIR)/xor_moved_gate.log
	grep -q '^FAIL  base layers differ on .*1/0 shapes' $(CHECKS_DIR)/xor_moved_gate.log

# SPARE MAP
# spare-map writes the map of the spare cells into the documents from the final DEFs of the frozen design and of
# both steppings, and from the log of stepping A's log-write ECO. The script writes nothing and fails when a cell
# is in one layout and not another, when a cell moved between the frozen design and stepping A or a spare cell
# between the frozen design and stepping B, or when the cells that a stepping uses differ from the ECO table and
# the log-write ECO's log. spare-map-fault must see it refuse two broken copies of stepping B's DEF: one with a
# general spare gate moved ten sites east, and one with the clamp's constant-one inverter cut back to its tie.
# It must also refuse a copy of stepping A's DEF in which the log-write inverter's output is cut.
SPARE_MAP_DIR ?= $(TSR_ROOT)/build/spare_map
SPARE_MAP_BASE := python3 $(TSR_ROOT)/scripts/spare_map.py $(addprefix --lef ,$(FLOORPLAN_LEFS)) \
    --eco $(TSR_ROOT)/flow/eco_stepping_b.tcl --def-a $(FINAL_DEF) --eco-log-a $(A_FLOW_DIR)/eco/edit.log
SPARE_MAP := $(SPARE_MAP_BASE) --def-log-a $(A_FINAL_DEF)

.PHONY: spare-map spare-map-fault check-spare-map

spare-map: $(FINAL_DEF) $(A_FINAL_DEF) $(B_FINAL_DEF)
	$(SPARE_MAP) --def-b $(B_FINAL_DEF) --out $(TSR_ROOT)/doc/spare_map.rst

# The committed map must be the one that the layouts give now.
check-spare-map: $(FINAL_DEF) $(A_FINAL_DEF) $(B_FINAL_DEF)
	mkdir -p $(SPARE_MAP_DIR)
	$(SPARE_MAP) --def-b $(B_FINAL_DEF) --out $(SPARE_MAP_DIR)/spare_map.rst
	diff $(TSR_ROOT)/doc/spare_map.rst $(SPARE_MAP_DIR)/spare_map.rst

spare-map-fault: $(FINAL_DEF) $(A_FINAL_DEF) $(B_FINAL_DEF)
	mkdir -p $(SPARE_MAP_DIR)
	rm -f $(SPARE_MAP_DIR)/cut_log_write.rst
	python3 $(TSR_ROOT)/scripts/move_instance.py $(B_FINAL_DEF) $(SPARE_MAP_DIR)/moved_spare.def \
	    --instance spare_7_2 --dx 4800
	! cmp -s $(B_FINAL_DEF) $(SPARE_MAP_DIR)/moved_spare.def
	! $(SPARE_MAP) --def-b $(SPARE_MAP_DIR)/moved_spare.def --out $(SPARE_MAP_DIR)/moved_spare.rst \
	    > $(SPARE_MAP_DIR)/moved_spare.txt
	cat $(SPARE_MAP_DIR)/moved_spare.txt
	grep -q '^FAIL  spare moved  *spare_7_2 at ' $(SPARE_MAP_DIR)/moved_spare.txt
	sed 's/ ( eco_clamp_27 Y )//' $(B_FINAL_DEF) > $(SPARE_MAP_DIR)/cut_spare.def
	! cmp -s $(B_FINAL_DEF) $(SPARE_MAP_DIR)/cut_spare.def
	! $(SPARE_MAP) --def-b $(SPARE_MAP_DIR)/cut_spare.def --out $(SPARE_MAP_DIR)/cut_spare.rst \
	    > $(SPARE_MAP_DIR)/cut_spare.txt
	cat $(SPARE_MAP_DIR)/cut_spare.txt
	grep -q '^FAIL  ECO table  *eco_clamp_27 named but unused in stepping B' $(SPARE_MAP_DIR)/cut_spare.txt
	sed 's/ ( spare_119_4 Y )//' $(A_FINAL_DEF) > $(SPARE_MAP_DIR)/cut_log_write.def
	! cmp -s $(A_FINAL_DEF) $(SPARE_MAP_DIR)/cut_log_write.def
	! $(SPARE_MAP_BASE) --def-log-a $(SPARE_MAP_DIR)/cut_log_write.def --def-b $(B_FINAL_DEF) \
	    --out $(SPARE_MAP_DIR)/cut_log_write.rst > $(SPARE_MAP_DIR)/cut_log_write.txt
	cat $(SPARE_MAP_DIR)/cut_log_write.txt
	test ! -e $(SPARE_MAP_DIR)/cut_log_write.rst
	grep -q '^FAIL  log-write ECO in A  *spare_119_4/Y named but still tied or open in stepping A' \
	    $(SPARE_MAP_DIR)/cut_log_write.txt
