# ------------------------------------------------------------------------------
# own_checks.mk    SLVT share and four-state reset checks
# ------------------------------------------------------------------------------

BUILD  ?= build
PYTHON ?= python3

# ==============================================================================
# SLVT share of the block
# ==============================================================================

# Tile netlist weighted by placements
SLVT_TILE_NETLIST ?= $(BUILD)/sdm_tile/results/asap7/sdm_tile/base/6_final.v
SLVT_TOP_NETLIST  ?= $(BUILD)/sdm_top/results/asap7/sdm_top/base/6_final.v
SLVT_TILE_COUNT   ?= 8

.PHONY: check-slvt check-slvt-fault check-reset-xstate check-reset-xstate-fault

check-slvt:
	$(PYTHON) scripts/slvt_share.py \
	    --netlist $(SLVT_TILE_NETLIST):$(SLVT_TILE_COUNT) \
	    --netlist $(SLVT_TOP_NETLIST):1

check-slvt-fault:
	tests/slvt_share_fault.sh

# ==============================================================================
# Four-state reset simulation
# ==============================================================================

check-reset-xstate:
	scripts/reset_xstate.sh

check-reset-xstate-fault:
	tests/reset_xstate_fault.sh
