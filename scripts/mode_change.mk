# ------------------------------------------------------------------------------
# mode_change.mk    AXI reset timing with axi_clk at the clk rate
# ------------------------------------------------------------------------------

SHELL     := /bin/bash
BUILD     ?= build
FLOW_HOME ?= /opt/orfs/flow

# The layout and parasitics come from the top's sign-off, because it renames the
# tree's escaped names in its copy of the layout before it extracts.
MODE_OUT        := $(BUILD)/mode_change
MODE_CONFIG     := $(abspath flow/sdm_top/config.mk)
MODE_ODB        ?= $(BUILD)/signoff/sdm_top/layout/final.odb
MODE_PARASITICS ?= $(BUILD)/signoff/sdm_top/parasitics
MODE_SDC        ?= constraints/sdm_top_reset.sdc

MODE_OPENROAD := openroad -no_splash -threads 4 -exit

# Liberty of one corner
mode_libs = $$(cd /tmp && TMPDIR=/tmp $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(MODE_CONFIG) print-$(1)_LIB_FILES | sed -n 's/^$(1)_LIB_FILES: //p')

# One session per corner
mode_run = mkdir -p $(MODE_OUT) && \
    MODE_CORNER=$(1) \
    MODE_ODB=$(MODE_ODB) \
    MODE_SPEF=$(MODE_PARASITICS)/$(2).spef \
    MODE_SDC=$(MODE_SDC) \
    MODE_LIBS="$(call mode_libs,$(3))" \
    MODE_REPORT_DIR=$(MODE_OUT) \
    $(MODE_OPENROAD) scripts/mode_change.tcl 2>&1 | tee $(MODE_OUT)/$(1).log; \
    test $${PIPESTATUS[0]} -eq 0

.PHONY: check-mode-change check-mode-change-fault

# ==============================================================================
# Compute reset with axi_clk at the clk rate
# ==============================================================================

# Slow then fast corner
check-mode-change:
	@status=0; \
	( $(call mode_run,slow,SS,SLOW) ) || status=1; \
	( $(call mode_run,fast,FF,FAST) ) || status=1; \
	exit $$status

check-mode-change-fault:
	tests/mode_change_fault.sh
