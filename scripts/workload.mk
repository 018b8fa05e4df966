# ------------------------------------------------------------------------------
# workload.mk    Sustained-stream bench on RTL and final netlists
# ------------------------------------------------------------------------------

BUILD ?= build

WORKLOAD_TOP_NETLIST  ?= $(BUILD)/sdm_top/results/asap7/sdm_top/base/6_final.v
WORKLOAD_TILE_NETLIST ?= $(BUILD)/sdm_tile/results/asap7/sdm_tile/base/6_final.v
WORKLOAD              := WORKLOAD_OUT=$(BUILD)/workload scripts/workload.sh

.PHONY: check-workload check-workload-rtl check-workload-netlist check-workload-fault

# ==============================================================================
# RTL and final netlists
# ==============================================================================

# RTL and netlist runs
check-workload:
	@$(WORKLOAD) rtl; rtl=$$?; \
	$(WORKLOAD) netlist $(WORKLOAD_TOP_NETLIST) $(WORKLOAD_TILE_NETLIST); netlist=$$?; \
	echo "check-workload: rtl exit $$rtl, netlist exit $$netlist"; \
	test $$rtl = 0 -a $$netlist = 0

check-workload-rtl:
	$(WORKLOAD) rtl

check-workload-netlist:
	$(WORKLOAD) netlist $(WORKLOAD_TOP_NETLIST) $(WORKLOAD_TILE_NETLIST)

# ==============================================================================
# Planted faults
# ==============================================================================

check-workload-fault:
	BUILD=$(BUILD) WORKLOAD_TOP_NETLIST=$(WORKLOAD_TOP_NETLIST) \
	WORKLOAD_TILE_NETLIST=$(WORKLOAD_TILE_NETLIST) tests/workload_fault.sh
