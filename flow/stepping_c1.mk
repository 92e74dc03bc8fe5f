# STEPPING C1
# Stepping C1 is stepping C with the clamp count, made metal-only on stepping C's layout. Its sources are
# stepping B's with the clamp count's patches applied on top.
STEPPING_C1_DIR := $(TSR_ROOT)/build/stepping_c1

# SOURCES
# Stepping B's patches go first, then the clamp count's RTL patch and, when eco/ holds it, its bench patch.
STEPPING_C1_SOURCES := $(STEPPING_C1_DIR)/patched
STEPPING_C1_PATCHES := $(STEPPING_B_PATCHES) $(TSR_ROOT)/eco/stepping_c1_rtl.patch $(wildcard $(TSR_ROOT)/eco/stepping_c1_bench.patch)

.PHONY: stepping-c1-sources

stepping-c1-sources: $(STEPPING_C1_SOURCES)

$(STEPPING_C1_SOURCES): $(wildcard $(TSR_ROOT)/rtl/*.sv) $(TSR_ROOT)/tb/tsr_tb.sv $(STEPPING_C1_PATCHES)
	$(call patched_copy,$(STEPPING_C1_DIR),$(STEPPING_C1_PATCHES))

# $(call patched_copy,folder,patches) copies the frozen RTL and testbench into the folder and applies the patches
# in order. The folder's stamp file is named patched.
define patched_copy
rm -rf $(1)/patched $(1)/rtl $(1)/tb
mkdir -p $(1)
cp -r $(TSR_ROOT)/rtl $(TSR_ROOT)/tb $(1)/
for patch in $(2); do patch -p1 -s -d $(1) < $$patch || exit 1; done
touch $(1)/patched
endef

# LAYOUT
# Stepping C1's layout is stepping C's final database with the clamp count wired from the two spare clusters
# that stepping C placed, in a flow folder of its own: the netlist edit, routing of the changed nets alone in a
# scratch copy, the splice of their wiring, and the flow's final report and GDS steps, as for stepping B.
# C1_BASE_DIR is the build folder of stepping C that the edit starts from, stepping C's own unless given.
C1_BASE_DIR ?= $(STEPPING_C_DIR)
C1_BASE_RESULTS = $(C1_BASE_DIR)/flow/results/ihp-sg13g2/tsr/base
C1_BASE_DEF = $(C1_BASE_DIR)/flow/final.def
C1_BASE_GDS = $(C1_BASE_DIR)/flow/final.gds
C1_RTL_FILES = $(shell cd $(TSR_ROOT) && python3 -c 'import json; print(" ".join(json.load(open("eco/design_c1.json"))["files"]))')
C1_SYNTH_DIR := $(STEPPING_C1_DIR)/synth
C1_FLOW_DIR := $(STEPPING_C1_DIR)/flow
C1_ECO_DIR := $(C1_FLOW_DIR)/eco
C1_RESULTS := $(C1_FLOW_DIR)/results/ihp-sg13g2/tsr/base
C1_LOGS := $(C1_FLOW_DIR)/logs/ihp-sg13g2/tsr/base
C1_FINAL_DEF := $(C1_FLOW_DIR)/final.def
C1_FINAL_GDS := $(C1_FLOW_DIR)/final.gds
C1_ECO_SCRIPTS := $(addprefix $(TSR_ROOT)/flow/,eco_stepping_c1.tcl eco_route.tcl eco_assemble.tcl routing_layers.tcl) \
    $(TSR_ROOT)/scripts/splice_def.py

# The edit times its choices at the slow corner with stepping C's final constraints.
C1_ECO_TIMING = ECO_SDC=$(C1_BASE_RESULTS)/6_final.sdc ECO_RC=$(PLATFORM_DIR)/setRC.tcl \
    ECO_LIBERTY="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)"

$(C1_ECO_DIR)/spliced.def: $(C1_ECO_DIR)/routed.def
	python3 $(TSR_ROOT)/scripts/splice_def.py --edited $(C1_ECO_DIR)/edit.def --routed $< \
	    --nets $(C1_ECO_DIR)/routed_nets.txt --out $@

# BASE LAYERS
# Every layer below Metal1 of stepping C1's GDS must be stepping C's.
C1_CHECKS_DIR := $(STEPPING_C1_DIR)/checks

.PHONY: xor-base-c1

xor-base-c1: $(C1_FINAL_GDS)
	mkdir -p $(C1_CHECKS_DIR)
	$(XOR_BASE) $(C1_BASE_GDS) $(C1_FINAL_GDS) > $(C1_CHECKS_DIR)/xor_base.log 2>&1; status=$$?; \
	    cat $(C1_CHECKS_DIR)/xor_base.log; exit $$status

include $(TSR_ROOT)/tools/stepping_c1.mk

# LAYOUT CHECKS
.PHONY: measure-c1 check-handoff-c1 check-handoff-fault-c1 signoff-c1

measure-c1: $(C1_FINAL_DEF)
	$(MEASURE) --def $(C1_FINAL_DEF) --no-eco-clusters

# HAND-OFF VIEW CHECK
$(eval $(call handoff_checks,C1,c1))

# SIGN-OFF
# Stepping C1 is signed off last, from its own build and after the project's checks.
signoff: signoff-c1

signoff-c1: $(C1_FINAL_GDS) $(C1_SYNTH_DIR)/tsr_top.v measure-c1 xor-base-c1 equiv-c1 equiv-c1-fault scan-shift-c1 \
    check-handoff-c1 check-handoff-fault-c1 check-spare-map-c1 spare-map-fault-c1
	cd $(TSR_ROOT) && signoff run signoff/tsr_c1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)
