# ------------------------------------------------------------------------------
# flat.mk    Flat timing and clock checks across tile and top
# ------------------------------------------------------------------------------

SHELL     := /bin/bash
BUILD     ?= build
FLOW_HOME ?= /opt/orfs/flow

FLAT_TILE_RESULTS := $(BUILD)/sdm_tile/results/asap7/sdm_tile/base
FLAT_TOP_RESULTS  := $(BUILD)/sdm_top/results/asap7/sdm_top/base
FLAT_OUT          := $(BUILD)/flat

FLAT_TOP_NETLIST  ?= $(FLAT_TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF     ?= $(FLAT_TOP_RESULTS)/6_final.spef
FLAT_TILE_NETLIST ?= $(FLAT_TILE_RESULTS)/6_final.v
FLAT_TILE_SPEF    ?= $(FLAT_TILE_RESULTS)/6_final.spef
FLAT_SDC          ?= constraints/sdm_top.sdc

# Set to 1 only while the top has no SPEF. Its wires then go unannotated.
FLAT_ALLOW_NO_TOP_SPEF ?= 0

FLAT_STA := sta -no_splash -threads 2 -exit

# Kit Liberty of the corner and the SRAMs' typical views. The tile is read as its
# netlist, never as its abstract view.
FLAT_SRAM_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
                  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib
flat_kit_libs = $$(cd /tmp && TMPDIR=/tmp $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(abspath flow/sdm_top/config.mk) print-$(1) | sed -n 's/^$(1): //p')
flat_libs = "$(call flat_kit_libs,$(if $(filter slow,$(1)),WC,BC)_NLDM_LIB_FILES) $(FLAT_SRAM_LIBS)"

# One session per corner
flat_run = mkdir -p $(FLAT_OUT) && \
    FLAT_CORNER=$(2) \
    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
    FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
    FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) \
    FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) \
    FLAT_SDC=$(FLAT_SDC) \
    FLAT_ALLOW_NO_TOP_SPEF=$(FLAT_ALLOW_NO_TOP_SPEF) \
    FLAT_LIBS=$(call flat_libs,$(2)) \
    FLAT_REPORT_DIR=$(FLAT_OUT)/$(1) \
    $(FLAT_STA) scripts/$(1).tcl 2>&1 | tee $(FLAT_OUT)/$(1)_$(2).log; \
    test $${PIPESTATUS[0]} -eq 0

.PHONY: check-flat-timing check-flat-clock check-flat-fault

# ==============================================================================
# Flat checks
# ==============================================================================

# Slow then fast corner
check-flat-timing:
	@status=0; \
	( $(call flat_run,flat_timing,slow) ) || status=1; \
	( $(call flat_run,flat_timing,fast) ) || status=1; \
	exit $$status

check-flat-clock:
	@status=0; \
	( $(call flat_run,flat_clock,slow) ) || status=1; \
	( $(call flat_run,flat_clock,fast) ) || status=1; \
	exit $$status

check-flat-fault:
	tests/flat_fault.sh
