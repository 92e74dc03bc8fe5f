# LAYOUT STAGES OF A FLOW VARIANT
# $(eval $(call layout_stages,PREFIX,suffix)) gives a flow variant that lays out a netlist of its own its stage
# targets (floorplan-suffix to gds-suffix) and rules, one saved database a stage. The variant sets
# PREFIX_NETLIST, PREFIX_CONFIG, PREFIX_FLOW_DIR, PREFIX_RESULTS, PREFIX_LOGS, PREFIX_PLACED_DEF,
# PREFIX_FINAL_DEF and PREFIX_FINAL_GDS, and the scripts that each stage reads beyond stepping A's in
# PREFIX_FLOORPLAN_SCRIPTS, PREFIX_PLACE_SCRIPTS and PREFIX_CTS_SCRIPTS.
define layout_stages
ORFS_$(1) = $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile DESIGN_CONFIG=$$($(1)_CONFIG) \
    WORK_HOME=$$($(1)_FLOW_DIR) OPENROAD_EXE=$$(LAYPNR) NUM_CORES=$$(THREADS)
$(1)_GLOBAL_PLACED_DEF = $$($(1)_RESULTS)/3_3_place_gp.def

.PHONY: floorplan-$(2) global-place-$(2) place-$(2) cts-$(2) global-route-$(2) route-$(2) final-$(2) gds-$(2)

$$($(1)_RESULTS)/1_synth.odb: $$($(1)_NETLIST) $$(TSR_ROOT)/constraints/tsr_func.sdc $$(TSR_ROOT)/flow/tsr_flow.sdc \
    $$(TSR_ROOT)/flow/strict_sdc.tcl $$(TSR_ROOT)/flow/config.mk $$($(1)_CONFIG)
	mkdir -p $$($(1)_RESULTS) $$($(1)_LOGS)
	cp $$($(1)_NETLIST) $$($(1)_RESULTS)/1_2_yosys.v
	cp $$(TSR_ROOT)/flow/tsr_flow.sdc $$($(1)_RESULTS)/1_2_yosys.sdc
	$$(ORFS_$(1)) do-1_synth

floorplan-$(2): $$($(1)_RESULTS)/2_floorplan.odb

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_RESULTS)/1_synth.odb $$(FLOORPLAN_SCRIPTS) $$($(1)_FLOORPLAN_SCRIPTS)
	$$(ORFS_$(1)) do-floorplan

global-place-$(2): $$($(1)_RESULTS)/3_3_place_gp.odb

$$($(1)_RESULTS)/3_3_place_gp.def: $$($(1)_RESULTS)/3_3_place_gp.odb ;

$$($(1)_RESULTS)/3_3_place_gp.odb: $$($(1)_RESULTS)/2_floorplan.odb $$(GLOBAL_PLACE_SCRIPTS) $$($(1)_PLACE_SCRIPTS)
	$$(ORFS_$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place-$(2): $$($(1)_PLACED_DEF)

$$($(1)_RESULTS)/3_place.odb: $$($(1)_RESULTS)/3_3_place_gp.odb $$(DETAIL_PLACE_SCRIPTS)
	$$(ORFS_$(1)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$$($(1)_PLACED_DEF): $$($(1)_RESULTS)/3_place.odb
	cp $$($(1)_RESULTS)/3_5_place_dp.def $$@

cts-$(2): $$($(1)_RESULTS)/4_cts.odb

$$($(1)_RESULTS)/4_cts.odb: $$($(1)_RESULTS)/3_place.odb $$(CTS_SCRIPTS) $$($(1)_CTS_SCRIPTS)
	$$(ORFS_$(1)) do-4_1_cts do-4_cts

global-route-$(2): $$($(1)_RESULTS)/5_1_grt.odb

$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_RESULTS)/4_cts.odb $$(GLOBAL_ROUTE_SCRIPTS)
	$$(ORFS_$(1)) do-5_1_grt

route-$(2): $$($(1)_RESULTS)/5_route.odb

$$($(1)_RESULTS)/5_route.odb: $$($(1)_RESULTS)/5_1_grt.odb $$(ROUTE_SCRIPTS)
	$$(ORFS_$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final-$(2): $$($(1)_FINAL_DEF)

$$($(1)_FINAL_DEF): $$($(1)_RESULTS)/5_route.odb
	$$(ORFS_$(1)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	cp $$($(1)_RESULTS)/6_final.def $$@

gds-$(2): $$($(1)_FINAL_GDS)

$$($(1)_FINAL_GDS): $$($(1)_FINAL_DEF)
	$$(ORFS_$(1)) do-gds
	cp $$($(1)_RESULTS)/6_final.gds $$@
endef

# EQUIVALENCE OF A LEVEL WITH ITS OWN RTL
# $(eval $(call own_equivalence,PREFIX,suffix,sources,design file,fault net)) proves the level's final netlist
# equal to the reference of its own RTL, guided by the hints of its own synthesis, which read the clock gates as
# the registers' load enables, in the folder PREFIX_EQUIV_DIR. The fault inverts the data input of the flop
# that drives the fault net, which the check must find. The level sets PREFIX_RTL_FILES, PREFIX_SYNTH_DIR,
# PREFIX_FINAL_DEF and PREFIX_RESULTS.
define own_equivalence
$(1)_EQUIV_INPUTS := $$($(1)_EQUIV_DIR)/in
EQUIV_$(1)_COMMON := $$($(1)_EQUIV_INPUTS)/ref_$(2).v $$($(1)_EQUIV_INPUTS)/hints_$(2)/hints.lec \
    $$(TSR_ROOT)/tools/equiv.py $$(TSR_ROOT)/tools/eqcheck_job.py $$(TSR_ROOT)/$(4)

.PHONY: equiv-$(2) equiv-$(2)-fault

$$($(1)_EQUIV_INPUTS)/ref_$(2).v: $(3) $$(TSR_ROOT)/$(4) $$(TSR_ROOT)/tools/layout_stages.mk
	mkdir -p $$($(1)_EQUIV_INPUTS)
	cd $$(TSR_ROOT) && $$(GATESYN) ref --top tsr_top $$(addprefix --lib ,$$(EQUIV_LIBS)) $$(addprefix --remove-port ,$$(SCAN_OUTPUTS)) \
	    --findings $$($(1)_EQUIV_INPUTS)/findings_$(2).txt -o $$@ $$($(1)_RTL_FILES) > $$($(1)_EQUIV_DIR)/ref_$(2).log 2>&1 \
	    || { tail -20 $$($(1)_EQUIV_DIR)/ref_$(2).log; exit 1; }

$$($(1)_EQUIV_INPUTS)/hints_$(2)/hints.lec: $$($(1)_SYNTH_DIR)/tsr_top.v
	test -f $$($(1)_SYNTH_DIR)/hints/hints.lec
	rm -rf $$($(1)_EQUIV_INPUTS)/hints_$(2)
	mkdir -p $$($(1)_EQUIV_INPUTS)
	cp -r $$($(1)_SYNTH_DIR)/hints $$($(1)_EQUIV_INPUTS)/hints_$(2)

$$($(1)_EQUIV_INPUTS)/final_$(2).v: $$($(1)_FINAL_DEF) $$(TSR_ROOT)/scripts/remove_ports.py $$(TSR_ROOT)/tools/layout_stages.mk
	mkdir -p $$($(1)_EQUIV_INPUTS)
	python3 $$(TSR_ROOT)/scripts/remove_ports.py $$($(1)_RESULTS)/6_final.v $$@ --top tsr_top $$(addprefix --port ,$$(SCAN_OUTPUTS))

$$($(1)_EQUIV_INPUTS)/fault_$(2).v: $$($(1)_EQUIV_INPUTS)/final_$(2).v $$(TSR_ROOT)/scripts/invert_pin.py
	python3 $$(TSR_ROOT)/scripts/invert_pin.py $$< $$@ --net '$(5)' --driver-pin Q --pin D \
	    --cell sg13g2_inv_1 --cell-input A --cell-output Y

equiv-$(2) equiv-$(2)-fault: EQUIV_DIR := $$($(1)_EQUIV_DIR)

equiv-$(2): $$(EQUIV_$(1)_COMMON) $$($(1)_EQUIV_INPUTS)/final_$(2).v
	$$(call EQUIV_JOB,final_$(2),ref_$(2),hints_$(2),$(4))
	$$(call EQUIV_RUN,final_$(2),EQUIVALENT)

equiv-$(2)-fault: $$(EQUIV_$(1)_COMMON) $$($(1)_EQUIV_INPUTS)/fault_$(2).v
	$$(call EQUIV_JOB,fault_$(2),ref_$(2),hints_$(2),$(4))
	$$(call EQUIV_RUN,fault_$(2),NOT-EQUIVALENT)
endef

# SCAN SHIFT
# $(eval $(call scan_shift,PREFIX,suffix,folder)) traces the level's chains in its final DEF and shifts them
# through its final netlist.
define scan_shift
.PHONY: scan-shift-$(2)

$(3)/lengths.txt: $$($(1)_FINAL_DEF)
	mkdir -p $(3)
	$$(SCAN_CHAINS) --def $$($(1)_FINAL_DEF) > $$@

scan-shift-$(2): $(3)/lengths.txt
	$$(SCAN_SHIFT) $$($(1)_RESULTS)/6_final.v $$$$(cat $$<) > $(3)/shift.log 2>&1 || { tail -20 $(3)/shift.log; exit 1; }
	grep -E '^(chain|SCAN)' $(3)/shift.log
	grep -q '^SCAN SHIFT PASS' $(3)/shift.log
endef

# HAND-OFF VIEWS
# $(eval $(call handoff_rules,PREFIX,suffix)) writes the level's views from its own final layout and database
# into PREFIX_HANDOFF_DIR.
define handoff_rules
.PHONY: handoff-$(2)

handoff-$(2): $$($(1)_HANDOFF_DIR)/logs/handoff.done

$$($(1)_HANDOFF_DIR)/logs/handoff.done: $$($(1)_FINAL_GDS) $$(HANDOFF_INPUTS)
	$$(call handoff_views,$$(ORFS_$(1)),$$($(1)_RESULTS),$$($(1)_FINAL_DEF),$$($(1)_FINAL_GDS),$$($(1)_HANDOFF_DIR))
endef
