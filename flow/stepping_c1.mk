# STEPPING C1
# Stepping C1 is stepping C with the clamp count, made metal-only on stepping C's layout. Its sources are
# stepping B's with the clamp count's patches applied on top.
STEPPING_C1_DIR := $(TSR_ROOT)/build/stepping_c1

# SOURCES
# Stepping B's two patches go first, then the clamp count's RTL patch and, when eco/ holds it, its bench patch.
STEPPING_C1_SOURCES := $(STEPPING_C1_DIR)/patched
STEPPING_C1_PATCHES := $(TSR_ROOT)/eco/stepping_b_rtl.patch $(TSR_ROOT)/eco/stepping_b_bench.patch \
    $(TSR_ROOT)/eco/stepping_c1_rtl.patch $(wildcard $(TSR_ROOT)/eco/stepping_c1_bench.patch)

.PHONY: stepping-c1-sources

stepping-c1-sources: $(STEPPING_C1_SOURCES)

$(STEPPING_C1_SOURCES): $(wildcard $(TSR_ROOT)/rtl/*.sv) $(TSR_ROOT)/tb/tsr_tb.sv $(STEPPING_C1_PATCHES)
	rm -rf $@ $(STEPPING_C1_DIR)/rtl $(STEPPING_C1_DIR)/tb
	mkdir -p $(STEPPING_C1_DIR)
	cp -r $(TSR_ROOT)/rtl $(TSR_ROOT)/tb $(STEPPING_C1_DIR)/
	for patch in $(STEPPING_C1_PATCHES); do patch -p1 -s -d $(STEPPING_C1_DIR) < $$patch || exit 1; done
	touch $@
