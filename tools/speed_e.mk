# SPEED GRADE E SYNTHESIS AND LAYOUT
# Speed grade E's RTL is synthesized with stepping C's script at its own clk_core period and laid out anew by
# the flow variant in flow/speed_e, in a build folder of its own. The including make file sets SPEED_E_DIR,
# SPEED_E_SOURCES, E_RTL_FILES, E_SYNTH_SDC and E_CORE_PERIOD, and the variables of flow.mk, stepping_c.mk
# and derivative_d.mk.
E_SYNTH_DIR := $(SPEED_E_DIR)/synth
E_NETLIST := $(E_SYNTH_DIR)/tsr_top.v
E_CONFIG := $(TSR_ROOT)/flow/speed_e/config.mk
E_FLOW_DIR := $(SPEED_E_DIR)/flow
E_RESULTS := $(E_FLOW_DIR)/results/ihp-sg13g2/tsr/base
E_LOGS := $(E_FLOW_DIR)/logs/ihp-sg13g2/tsr/base
E_PLACED_DEF := $(E_FLOW_DIR)/placed.def
E_FINAL_DEF := $(E_FLOW_DIR)/final.def
E_FINAL_GDS := $(E_FLOW_DIR)/final.gds
E_SCRIPTS_DIR := $(TSR_ROOT)/flow/speed_e
E_FLOORPLAN_SCRIPTS := $(TSR_ROOT)/flow/plan_base.tcl $(C_CONFIG) $(C_SCRIPTS_DIR)/scan_swap.tcl \
    $(addprefix $(E_SCRIPTS_DIR)/,config.mk plan.tcl pdn.tcl)
E_PLACE_SCRIPTS := $(addprefix $(D_SCRIPTS_DIR)/,after_global_place.tcl spares.tcl)
E_CTS_SCRIPTS := $(TSR_ROOT)/tools/before_cts_c.tcl $(C_SCRIPTS_DIR)/gated_repair.tcl $(D_SCRIPTS_DIR)/after_cts.tcl

.PHONY: synth-e

synth-e: $(E_NETLIST)

$(E_NETLIST): $(SPEED_E_SOURCES) $(TSR_ROOT)/eco/design_e.json $(TSR_ROOT)/tools/synth.tcl $(E_SYNTH_SDC)
	mkdir -p $(E_SYNTH_DIR)
	cd $(TSR_ROOT) && PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) NUM_CORES=$(THREADS) SYNTH_CLOCK_GATES=1 \
	    TSR_CORE_PERIOD=$(E_CORE_PERIOD) \
	    $(GATESYN) tools/synth.tcl $(E_SYNTH_DIR) $(E_SYNTH_SDC) $(E_RTL_FILES) > $(E_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(E_SYNTH_DIR)/synth.log; exit 1; }
	grep -E '^(logic_cells|registers|clock_gates|buffers|ties|std_cell_area_um2|worst slack) |SEQ-011' $(E_SYNTH_DIR)/synth.log

$(eval $(call layout_stages,E,e))

# EQUIVALENCE
# Speed grade E's final netlist is proved equal to the reference of its own RTL, guided by the hints of its own
# synthesis, in E's own folder. The fault is the one of steppings A to C.
E_EQUIV_DIR := $(shell readlink -f $(TSR_ROOT)/build)/speed_e/eq
$(eval $(call own_equivalence,E,e,$(SPEED_E_SOURCES),eco/design_e.json,$(FAULT_NET)))

# SCAN SHIFT
# Speed grade E's chains are traced in its own final DEF and shifted through its final netlist.
$(eval $(call scan_shift,E,e,$(SPEED_E_DIR)/scan))

# HAND-OFF VIEWS
# The same views of speed grade E, from its own final layout and database, with its clk_core period.
E_HANDOFF_DIR ?= $(HANDOFF_ROOT)/e
$(E_HANDOFF_DIR)/logs/handoff.done: export TSR_CORE_PERIOD := $(E_CORE_PERIOD)
$(eval $(call handoff_rules,E,e))
