# ------------------------------------------------------------------------------
# Makefile    Rankweil-SDM build, flow and sign-off targets
# ------------------------------------------------------------------------------

SHELL        := /bin/bash
PYTHON       ?= python3
NUM_CORES    ?= 4
BUILD        := build

export NUM_CORES

# Content dates of committed files
ifeq ($(MAKELEVEL),0)
ifneq ($(shell $(PYTHON) scripts/restamp.py $(BUILD)/stamps/content.tsv >/dev/null 2>&1 && echo ok),ok)
$(warning restamp: committed files keep their checkout dates, so stages may rerun: see scripts/restamp.py)
endif
endif

.PHONY: all model cases lint bench ci signoff signoff-tile signoff-top views clean

all: ci

# ------------------------------------------------------------------------------
# Model and test vectors
# ------------------------------------------------------------------------------

model:
	$(PYTHON) -m unittest discover -s model -v

cases:
	$(PYTHON) model/generate.py --out tests/cases

# ------------------------------------------------------------------------------
# RTL checks
# ------------------------------------------------------------------------------

RTL_FILES := $(shell $(PYTHON) -c "import json;print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module sdm_top \
	    $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v \
	    $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x256.v \
	    $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/*ICG*.v) \
	    $(RTL_FILES)

bench:
	signoff run signoff/sdm_top.toml --only lock,design,bench --out $(BUILD)/signoff/bench

# ------------------------------------------------------------------------------
# Implementation
# ------------------------------------------------------------------------------

-include flow/sdm_tile/flow.mk
-include flow/sdm_top/flow.mk
include scripts/checks.mk
include scripts/own_checks.mk
include scripts/scan.mk
include scripts/flat.mk
include scripts/margins.mk
include scripts/mode_change.mk
include scripts/workload.mk
include scripts/hold.mk
include scripts/views.mk

views: tile-views top-views

# ------------------------------------------------------------------------------
# Sign-off of both levels, from a clean checkout
# ------------------------------------------------------------------------------

# Project checks after sign-off
OWN_CHECKS := check-slvt check-reset-xstate check-scan-tile check-scan-top check-flat-timing check-flat-clock \
              check-mode-change check-workload check-floorplan-top top-margins

# Rows of runs/signoff.csv
SIGNOFF_FLAGS ?= --record

signoff-tile: tile-final tile-abstract
	signoff run signoff/sdm_tile.toml $(SIGNOFF_FLAGS)

signoff-top: signoff-tile top-eco2
	signoff run signoff/sdm_top.toml $(SIGNOFF_FLAGS)

signoff: signoff-tile top-eco2
	@mkdir -p $(BUILD)/signoff
	signoff run signoff/sdm_top.toml $(SIGNOFF_FLAGS); echo $$? >$(BUILD)/signoff/sdm_top.exit
	$(MAKE) --no-print-directory -k $(OWN_CHECKS); echo $$? >$(BUILD)/signoff/own_checks.exit
	$(MAKE) --no-print-directory views; echo $$? >$(BUILD)/signoff/views.exit
	$(MAKE) --no-print-directory -k check-views check-tile-views; echo $$? >$(BUILD)/signoff/views_check.exit
	@top=$$(cat $(BUILD)/signoff/sdm_top.exit); own=$$(cat $(BUILD)/signoff/own_checks.exit); \
	views=$$(cat $(BUILD)/signoff/views.exit); check=$$(cat $(BUILD)/signoff/views_check.exit); \
	echo "make signoff: top sign-off exit $$top, own checks exit $$own, views exit $$views, view check exit $$check"; \
	test "$$top" = 0 -a "$$own" = 0 -a "$$views" = 0 -a "$$check" = 0

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# Top netlist only, because its database needs the tile LEF that CI does not build.
.PHONY: top-netlist
top-netlist: | $(TOP_WORK)
	set -o pipefail; $(TOP_ORFS) do-yosys-canonicalize do-yosys 2>&1 | tee $(TOP_WORK)/top-netlist.log

ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)/*

# ------------------------------------------------------------------------------
# Port-only tile model, for a top synthesis before the tile's views exist
# ------------------------------------------------------------------------------

TILE_STUB_RTL := rtl/sdm_pkg.sv rtl/sdm_clock_gate.sv $(sort $(wildcard rtl/sdm_tile*.sv))

$(BUILD)/stub/sdm_tile_stub.v: $(TILE_STUB_RTL)
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib; \
	    read_slang $(TILE_STUB_RTL) --top sdm_tile; hierarchy -top sdm_tile; blackbox sdm_tile; \
	    write_verilog -blackboxes -noattr $@.all"
	awk '/^module sdm_tile\(/,/^endmodule/' $@.all >$@
	grep -q '^module sdm_tile(' $@
