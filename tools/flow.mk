# SYNTHESIS AND LAYOUT TOOLS
# Synthesis runs gatesyn on the slow corner. The layout runs the OpenROAD flow scripts with laypnr in place
# of openroad, starting from gatesyn's netlist.
# The including make file sets TSR_ROOT, PLATFORM_DIR, SRAM_DIR, FLOW_DIR and PLACED_DEF.
THREADS ?= 8
LAYPNR ?= /usr/local/bin/laypnr
GATESYN ?= gatesyn

SYNTH_DIR := $(TSR_ROOT)/build/synth
FLOW_RESULTS := $(FLOW_DIR)/results/ihp-sg13g2/tsr/base
FLOW_LOGS := $(FLOW_DIR)/logs/ihp-sg13g2/tsr/base

# The RTL list is design.json's. Without it, the package comes first and then every other file in rtl/.
RTL_FILES ?= $(shell cd $(TSR_ROOT) && if [ -f design.json ]; then python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; else ls rtl/tsr_pkg.sv; ls rtl/*.sv | grep -v tsr_pkg.sv; fi)

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TSR_ROOT)/flow/config.mk \
    WORK_HOME=$(FLOW_DIR) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS)

FLOORPLAN_SCRIPTS := $(addprefix $(TSR_ROOT)/flow/,config.mk plan.tcl plan_base.tcl strict_sdc.tcl tsr_flow.sdc constraint_check.tcl floorplan.tcl \
    pins.tcl tracks.tcl routing_layers.tcl scan_swap.tcl macros.tcl rows.tcl capture.tcl pdn.tcl grid_check.tcl grid_done.tcl)
GLOBAL_PLACE_SCRIPTS := $(addprefix $(TSR_ROOT)/flow/,regions.tcl after_global_place.tcl spares.tcl spare_cells.tcl spare_groups.tcl \
    scan_stitch.tcl constraint_check.tcl)
DETAIL_PLACE_SCRIPTS := $(addprefix $(TSR_ROOT)/flow/,place_repair.tcl checks.tcl constraint_check.tcl grid_check.tcl)

.PHONY: synth floorplan global-place place

synth: $(SYNTH_DIR)/tsr_top.v

$(SYNTH_DIR)/tsr_top.v: $(addprefix $(TSR_ROOT)/,$(RTL_FILES)) $(TSR_ROOT)/tools/synth.tcl $(TSR_ROOT)/constraints/tsr_func.sdc
	mkdir -p $(SYNTH_DIR)
	cd $(TSR_ROOT) && PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) NUM_CORES=$(THREADS) \
	    $(GATESYN) tools/synth.tcl $(SYNTH_DIR) constraints/tsr_func.sdc $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(logic_cells|registers|buffers|ties|std_cell_area_um2) ' $(SYNTH_DIR)/synth.log

# The flow's own synthesis step is bypassed: its netlist and constraints are this synthesis and the layout SDC.
$(FLOW_RESULTS)/1_synth.odb: $(SYNTH_DIR)/tsr_top.v $(TSR_ROOT)/constraints/tsr_func.sdc $(TSR_ROOT)/flow/tsr_flow.sdc \
    $(TSR_ROOT)/flow/strict_sdc.tcl $(TSR_ROOT)/flow/config.mk
	mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS)
	cp $(SYNTH_DIR)/tsr_top.v $(FLOW_RESULTS)/1_2_yosys.v
	cp $(TSR_ROOT)/flow/tsr_flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOORPLAN_SCRIPTS)
	$(ORFS) do-floorplan

global-place: $(FLOW_RESULTS)/3_3_place_gp.odb

$(FLOW_RESULTS)/3_3_place_gp.def: $(FLOW_RESULTS)/3_3_place_gp.odb ;

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb $(GLOBAL_PLACE_SCRIPTS)
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place: $(PLACED_DEF)

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb $(DETAIL_PLACE_SCRIPTS)
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(PLACED_DEF): $(FLOW_RESULTS)/3_place.odb
	cp $(FLOW_RESULTS)/3_5_place_dp.def $@

# CLOCK TREE, ROUTING AND GDS
# Each stage also writes DEF, and final.def and final.gds are what sign-off reads.
CTS_SCRIPTS := $(addprefix $(TSR_ROOT)/flow/,cts_prepare.tcl after_cts.tcl sram_branch.tcl sram_lead.tcl port_buffers.tcl stepping_b.sdc \
    constraint_check.tcl grid_check.tcl tsr_flow.sdc)
GLOBAL_ROUTE_SCRIPTS := $(addprefix $(TSR_ROOT)/flow/,before_global_route.tcl after_global_route.tcl routing_layers.tcl)
ROUTE_SCRIPTS := $(addprefix $(TSR_ROOT)/flow/,after_detail_route.tcl after_fill.tcl)
FINAL_DEF := $(FLOW_DIR)/final.def
FINAL_GDS := $(FLOW_DIR)/final.gds

.PHONY: cts global-route route final gds

cts: $(FLOW_RESULTS)/4_cts.odb

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(CTS_SCRIPTS)
	$(ORFS) do-4_1_cts do-4_cts

global-route: $(FLOW_RESULTS)/5_1_grt.odb

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(GLOBAL_ROUTE_SCRIPTS)
	$(ORFS) do-5_1_grt

route: $(FLOW_RESULTS)/5_route.odb

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb $(ROUTE_SCRIPTS)
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final: $(FINAL_DEF)

$(FINAL_DEF): $(FLOW_RESULTS)/5_route.odb
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	cp $(FLOW_RESULTS)/6_final.def $@

gds: $(FINAL_GDS)

$(FINAL_GDS): $(FINAL_DEF)
	$(ORFS) do-gds
	cp $(FLOW_RESULTS)/6_final.gds $@

# SCAN SHIFT
# The simulator shifts a pattern through the eight chains of the final netlist, with the kit's cell and SRAM
# models, against the chain lengths traced in the final DEF. scan-shift-fault cuts the first scan link of a
# copy of the netlist, which must fail.
SCAN_DIR := $(TSR_ROOT)/build/scan
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS := $(SRAM_DIR)/verilog
SCAN_SHIFT := poppy sim --top scan_shift_tb -nospecify --threads 1 $(KIT_MODELS)/sg13g2_udp.v \
    $(KIT_MODELS)/sg13g2_stdcell.v $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(foreach macro,$(SRAM_MACROS),$(SRAM_MODELS)/$(macro).v) \
    $(TSR_ROOT)/tests/scan/scan_shift_tb.sv

.PHONY: scan-shift scan-shift-fault

$(SCAN_DIR)/lengths.txt: $(A_FINAL_DEF)
	mkdir -p $(SCAN_DIR)
	$(SCAN_CHAINS) --def $(A_FINAL_DEF) > $@

scan-shift: $(SCAN_DIR)/lengths.txt
	$(SCAN_SHIFT) $(A_RESULTS)/6_final.v $$(cat $<) > $(SCAN_DIR)/shift.log 2>&1 || { tail -20 $(SCAN_DIR)/shift.log; exit 1; }
	grep -E '^(chain|SCAN)' $(SCAN_DIR)/shift.log
	grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/shift.log

scan-shift-fault: $(SCAN_DIR)/lengths.txt
	sed '0,/\.SCD(/s/\.SCD([^)]*)/.SCD(1'\''b0)/' $(A_RESULTS)/6_final.v > $(SCAN_DIR)/cut_chain.v
	! $(SCAN_SHIFT) $(SCAN_DIR)/cut_chain.v $$(cat $<) > $(SCAN_DIR)/cut_chain.log 2>&1
	grep -E 'chain .*cycle|SCAN SHIFT' $(SCAN_DIR)/cut_chain.log
	grep -q 'SCAN SHIFT FAIL' $(SCAN_DIR)/cut_chain.log

# HAND-OFF VIEWS
# Each stepping's views go to a folder of their own. The netlists and both corners' SPEF come from the final DEF,
# extracted as sign-off extracts it. The constraints of each mode and corner are the committed ones with every
# port budget resolved to a number, in a timing session on that netlist and SPEF whose port slacks the check
# compares with the handed views.
HANDOFF_ROOT ?= $(TSR_ROOT)/build/handoff
HANDOFF_DIR ?= $(HANDOFF_ROOT)/a
HANDOFF_THREADS ?= 4
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow fast
HANDOFF_RESETS := rst_core_n rst_fe_n
HANDOFF_INPUTS := $(addprefix $(TSR_ROOT)/scripts/,handoff_layout.tcl port_timing.tcl timing_common.tcl view_arcs.tcl \
    lump_port_nets.py merge_view_arcs.py) $(TSR_ROOT)/constraints/tsr_func.sdc $(TSR_ROOT)/constraints/tsr_shift.sdc
HANDOFF_OPENROAD = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) openroad -exit -no_init
HANDOFF_VIEW_ARCS = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) TSR_ROOT=$(TSR_ROOT) \
    $(LAYPNR) -exit -no_init -threads $(HANDOFF_THREADS) $(TSR_ROOT)/scripts/view_arcs.tcl

# $(call port_sessions,folder,reference, handed or view): the four mode and corner sessions side by side, one
# thread each. The reference sessions read the committed constraints and write the resolved ones, the handed
# sessions read those, and the view sessions time the corner's Liberty view, as the one cell of a wrapper, with
# them.
define port_sessions
pids=; for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
    PORT_CORNER=$$corner PORT_NETLIST=$(1)/tsr_top.v PORT_SPEF=$(1)/tsr_top_$$corner.spef \
    $(if $(filter reference,$(2)),PORT_SDC=$(TSR_ROOT)/constraints/tsr_$$mode.sdc PORT_RESOLVED_SDC=$(1)/tsr_$${mode}_$$corner.sdc,\
    PORT_SDC=$(1)/tsr_$${mode}_$$corner.sdc) \
    $(if $(filter view,$(2)),PORT_VIEW=$(1)/tsr_top_$$corner.lib PORT_VIEW_LEF=$(1)/tsr_top.lef \
    PORT_WRAPPER=$(1)/logs/wrapper_$${mode}_$$corner.v) \
    $(HANDOFF_OPENROAD) -threads 1 $(TSR_ROOT)/scripts/port_timing.tcl > $(1)/logs/$(2)_$${mode}_$$corner.log 2>&1 & \
    pids="$$pids $$!"; \
done; done; \
failed=; for pid in $$pids; do wait $$pid || failed=1; done; \
grep -h '^FAIL\|^RESOLVED' $(1)/logs/$(2)_*.log; \
test -z "$$failed" || { echo "a port timing session failed: $(1)/logs/$(2)_*.log"; exit 1; }
endef

# $(call handoff_views,flow command,results folder,final DEF,final GDS,views folder)
# The timing views come from a copy of the final database with each corner's SPEF in turn, and with constraints
# that lack the driving cells, because those name the slow library, which a fast-corner session does not load.
# Each corner's timing view is written in a session of its own, since a session with several corners loaded
# gives the fast view the slow corner's clock-to-output.
# Three more sessions a corner replace arcs of that view. An input's arcs carry its port net's wire delay from an
# ideal source, on top of the delay that the chip's driver takes into the net's whole capacitance, so the hold
# arcs come from a session in which the input port nets are lumped capacitance. The reset bounds count no clock
# latency, so the reset arcs come from sessions with ideal clocks, one with each mode's case analysis, and hold
# under that mode's when condition.
define handoff_views
mkdir -p $(5)/logs
HANDOFF_DEF=$(3) HANDOFF_DIR=$(5) $(HANDOFF_OPENROAD) -threads $(HANDOFF_THREADS) $(TSR_ROOT)/scripts/handoff_layout.tcl \
    > $(5)/logs/layout.log 2>&1 || { grep -v '^\[INFO' $(5)/logs/layout.log | tail -20; exit 1; }
grep '^SPEF' $(5)/logs/layout.log
$(call port_sessions,$(5),reference)
cp $(2)/6_final.odb $(2)/6_views.odb
sed '/set_driving_cell/d' $(2)/6_final.sdc > $(2)/6_views.sdc
for corner in $(HANDOFF_CORNERS); do \
    cp $(5)/tsr_top_$$corner.spef $(2)/6_views.spef; \
    $(1) do-generate_abstract CORNERS=$$corner ABSTRACT_SOURCE=6_views NUM_CORES=$(HANDOFF_THREADS) > $(5)/logs/abstract_$$corner.log 2>&1 \
        || { tail -20 $(5)/logs/abstract_$$corner.log; exit 1; }; \
    cp $(2)/tsr_top_$$corner.lib $(5)/logs/tsr_top_$${corner}_base.lib; \
    python3 $(TSR_ROOT)/scripts/lump_port_nets.py --spef $(5)/tsr_top_$$corner.spef --sdc $(2)/6_views.sdc \
        --out $(5)/logs/lumped_$$corner.spef --loads $(5)/logs/lumped_$$corner.tcl || exit 1; \
    VIEW_CORNER=$$corner VIEW_DB=$(2)/6_views.odb VIEW_SDC=$(2)/6_views.sdc VIEW_SPEF=$(5)/logs/lumped_$$corner.spef \
        VIEW_LOADS=$(5)/logs/lumped_$$corner.tcl VIEW_LIB=$(5)/logs/tsr_top_$${corner}_hold.lib \
        $(HANDOFF_VIEW_ARCS) > $(5)/logs/hold_$$corner.log 2>&1 || { grep -v '^\[INFO' $(5)/logs/hold_$$corner.log | tail -20; exit 1; }; \
    resets=; for mode in $(HANDOFF_MODES); do \
        grep '^set_case_analysis' $(5)/tsr_$${mode}_$$corner.sdc > $(5)/logs/case_$${mode}_$$corner.tcl || exit 1; \
        VIEW_CORNER=$$corner VIEW_DB=$(2)/6_views.odb VIEW_SDC=$(2)/6_views.sdc VIEW_SPEF=$(5)/tsr_top_$$corner.spef \
            VIEW_CASE=$(5)/logs/case_$${mode}_$$corner.tcl VIEW_CLOCKS=ideal VIEW_LIB=$(5)/logs/tsr_top_$${corner}_reset_$$mode.lib \
            $(HANDOFF_VIEW_ARCS) > $(5)/logs/reset_$${mode}_$$corner.log 2>&1 \
            || { grep -v '^\[INFO' $(5)/logs/reset_$${mode}_$$corner.log | tail -20; exit 1; }; \
        resets="$$resets --reset $(5)/logs/tsr_top_$${corner}_reset_$$mode.lib $(5)/logs/case_$${mode}_$$corner.tcl"; \
    done; \
    python3 $(TSR_ROOT)/scripts/merge_view_arcs.py --base $(5)/logs/tsr_top_$${corner}_base.lib \
        --hold $(5)/logs/tsr_top_$${corner}_hold.lib $(addprefix --reset-pin ,$(HANDOFF_RESETS)) $$resets \
        --out $(5)/tsr_top_$$corner.lib || exit 1; \
done
cp $(2)/tsr_top.lef $(5)/tsr_top.lef
cp $(4) $(5)/tsr_top.gds
ls -l $(5)
touch $(5)/logs/handoff.done
endef

.PHONY: handoff

handoff: $(HANDOFF_DIR)/logs/handoff.done

$(HANDOFF_DIR)/logs/handoff.done: $(A_FINAL_GDS) $(HANDOFF_INPUTS)
	$(call handoff_views,$(ORFS_A),$(A_RESULTS),$(A_FINAL_DEF),$(A_FINAL_GDS),$(HANDOFF_DIR))

# STEPPING B
# Synthesis of the patched RTL gives sign-off's reference netlist for stepping B. Its layout is stepping A's
# final database, which carries the log-write ECO, with stepping B's ECO, in a flow folder of its own: the
# netlist edit, routing of the changed nets alone in a scratch copy, the splice of their wiring, and the final
# report and GDS steps of the flow.
B_RTL_FILES = $(shell cd $(TSR_ROOT) && python3 -c 'import json; print(" ".join(json.load(open("eco/design_b.json"))["files"]))')
B_SYNTH_DIR := $(STEPPING_B_DIR)/synth
B_FLOW_DIR := $(STEPPING_B_DIR)/flow
B_ECO_DIR := $(B_FLOW_DIR)/eco
B_RESULTS := $(B_FLOW_DIR)/results/ihp-sg13g2/tsr/base
B_LOGS := $(B_FLOW_DIR)/logs/ihp-sg13g2/tsr/base
B_FINAL_DEF := $(B_FLOW_DIR)/final.def
B_FINAL_GDS := $(B_FLOW_DIR)/final.gds
ORFS_B := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TSR_ROOT)/flow/config.mk \
    WORK_HOME=$(B_FLOW_DIR) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS)
ECO_ENV := TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    ADDITIONAL_LEFS="$(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)" FLOW_SCRIPTS=$(TSR_ROOT)/flow/ \
    MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5
ECO_SCRIPTS := $(addprefix $(TSR_ROOT)/flow/,eco_stepping_b.tcl eco_route.tcl eco_assemble.tcl routing_layers.tcl) \
    $(TSR_ROOT)/scripts/splice_def.py

.PHONY: synth-b eco-b final-b gds-b

synth-b: $(B_SYNTH_DIR)/tsr_top.v

$(B_SYNTH_DIR)/tsr_top.v: $(STEPPING_B_SOURCES) $(TSR_ROOT)/eco/design_b.json $(TSR_ROOT)/tools/synth.tcl \
    $(TSR_ROOT)/constraints/tsr_func.sdc
	mkdir -p $(B_SYNTH_DIR)
	cd $(TSR_ROOT) && PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) NUM_CORES=$(THREADS) \
	    $(GATESYN) tools/synth.tcl $(B_SYNTH_DIR) constraints/tsr_func.sdc $(B_RTL_FILES) > $(B_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(B_SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(logic_cells|registers|buffers|ties|std_cell_area_um2) ' $(B_SYNTH_DIR)/synth.log

eco-b: $(B_RESULTS)/6_1_fill.odb

# The edit starts from a copy of stepping A's final database, which stays as it is.
$(B_ECO_DIR)/edit.def: $(A_RESULTS)/6_final.odb $(ECO_SCRIPTS)
	rm -rf $(B_ECO_DIR)
	mkdir -p $(B_ECO_DIR)
	cp $(A_RESULTS)/6_final.odb $(B_ECO_DIR)/a_final.odb
	cd $(B_ECO_DIR) && ECO_START_DB=a_final.odb ECO_NETS=changed_nets.txt ECO_EDIT_DB=edit.odb ECO_EDIT_DEF=edit.def \
	    $(LAYPNR) -exit -no_init -threads $(THREADS) $(TSR_ROOT)/flow/eco_stepping_b.tcl > edit.log 2>&1 \
	    || { tail -20 $(B_ECO_DIR)/edit.log; exit 1; }
	grep -E '^(eco_|_[0-9]+_ |ECO)' $(B_ECO_DIR)/edit.log

$(B_ECO_DIR)/routed.def: $(B_ECO_DIR)/edit.def
	cd $(B_ECO_DIR) && $(ECO_ENV) ECO_EDIT_DEF=edit.def ECO_NETS=changed_nets.txt ECO_ROUTED_NETS=routed_nets.txt \
	    ECO_ROUTED_DEF=routed.def ECO_DRC_REPORT=route_drc.rpt \
	    $(LAYPNR) -exit -no_init -threads $(THREADS) $(TSR_ROOT)/flow/eco_route.tcl > route.log 2>&1 \
	    || { tail -20 $(B_ECO_DIR)/route.log; exit 1; }
	grep -E 'ECO route|Number of violations|ANT-000[12]' $(B_ECO_DIR)/route.log

$(B_ECO_DIR)/spliced.def: $(B_ECO_DIR)/routed.def
	python3 $(TSR_ROOT)/scripts/splice_def.py --edited $(B_ECO_DIR)/edit.def --routed $< \
	    --nets $(B_ECO_DIR)/routed_nets.txt --out $@

# Stepping B's constraints are stepping A's final ones without the layout's reserve on the clamp path, which the
# clamp now takes up.
$(B_RESULTS)/6_1_fill.odb: $(B_ECO_DIR)/spliced.def $(FLOW_RESULTS)/6_final.sdc
	mkdir -p $(B_RESULTS) $(B_LOGS)
	cd $(B_ECO_DIR) && $(ECO_ENV) ECO_SPLICED_DEF=spliced.def ECO_FILL_DB=$@ \
	    $(LAYPNR) -exit -no_init -threads $(THREADS) $(TSR_ROOT)/flow/eco_assemble.tcl > assemble.log 2>&1 \
	    || { tail -20 $(B_ECO_DIR)/assemble.log; exit 1; }
	grep -E 'check_wiring|ANT-000[12]|ECO:' $(B_ECO_DIR)/assemble.log
	awk '{ statement = statement $$0 "\n" } !/\\$$/ { if (!(statement ~ /^set_max_delay/ && statement ~ /loop_corr/)) \
	    printf "%s", statement; statement = "" }' $(FLOW_RESULTS)/6_final.sdc > $(B_RESULTS)/6_1_fill.sdc
	! grep -q loop_corr $(B_RESULTS)/6_1_fill.sdc
	cp $(B_RESULTS)/6_1_fill.sdc $(B_RESULTS)/6_final.sdc

final-b: $(B_FINAL_DEF)

$(B_FINAL_DEF): $(B_RESULTS)/6_1_fill.odb
	$(ORFS_B) do-6_report
	cp $(B_RESULTS)/6_final.def $@

gds-b: $(B_FINAL_GDS)

$(B_FINAL_GDS): $(B_FINAL_DEF)
	$(ORFS_B) do-gds
	cp $(B_RESULTS)/6_final.gds $@

# Stepping B's chains are stepping A's, with the flag's register in the chain that its spare flop held.
B_SCAN_DIR := $(STEPPING_B_DIR)/scan

.PHONY: scan-shift-b

$(B_SCAN_DIR)/lengths.txt: $(B_FINAL_DEF)
	mkdir -p $(B_SCAN_DIR)
	$(SCAN_CHAINS) --def $(B_FINAL_DEF) > $@

scan-shift-b: $(B_SCAN_DIR)/lengths.txt
	$(SCAN_SHIFT) $(B_RESULTS)/6_final.v $$(cat $<) > $(B_SCAN_DIR)/shift.log 2>&1 || { tail -20 $(B_SCAN_DIR)/shift.log; exit 1; }
	grep -E '^(chain|SCAN)' $(B_SCAN_DIR)/shift.log
	grep -q '^SCAN SHIFT PASS' $(B_SCAN_DIR)/shift.log

# STEPPING B HAND-OFF VIEWS
# The same views of stepping B, from its own final layout and database.
B_HANDOFF_DIR ?= $(HANDOFF_ROOT)/b

.PHONY: handoff-b

handoff-b: $(B_HANDOFF_DIR)/logs/handoff.done

$(B_HANDOFF_DIR)/logs/handoff.done: $(B_FINAL_GDS) $(HANDOFF_INPUTS)
	$(call handoff_views,$(ORFS_B),$(B_RESULTS),$(B_FINAL_DEF),$(B_FINAL_GDS),$(B_HANDOFF_DIR))

include $(TSR_ROOT)/tools/layout_stages.mk
