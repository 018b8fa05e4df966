# ------------------------------------------------------------------------------
# margins.mk    Timing margins and route variation of the routed top
# ------------------------------------------------------------------------------

MARGIN_ODB       ?= $(TOP_RESULTS)/6_final.odb
MARGIN_SPEF_SS   ?= $(BUILD)/signoff/sdm_top/parasitics/SS.spef
MARGIN_SPEF_FF   ?= $(BUILD)/signoff/sdm_top/parasitics/FF.spef
MARGIN_SHIFT_SDC ?= constraints/sdm_top_shift.sdc
MARGIN_OUT       ?= $(TOP_WORK)/margins
MARGIN_SESSIONS  ?= slow:func fast:func fast:shift
MARGIN_ROW_COUNT := 8

.PHONY: top-margins top-margins-fault top-route-variation

# ==============================================================================
# Margins
# ==============================================================================

# One session per corner and mode
top-margins: | $(TOP_WORK)
	@rm -rf $(MARGIN_OUT) && mkdir -p $(MARGIN_OUT)
	@set -o pipefail; for session in $(MARGIN_SESSIONS); do \
	    corner=$${session%:*}; mode=$${session#*:}; \
	    spef=$$(if [ $$corner = slow ]; then echo $(abspath $(MARGIN_SPEF_SS)); else echo $(abspath $(MARGIN_SPEF_FF)); fi); \
	    echo "top-margins: $$corner corner, $$mode mode, $$spef"; \
	    $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/sdm_top/margins.tcl) RUN_LOG_NAME_STEM=margins_$${corner}_$$mode \
	        CORNERS=$$corner MARGIN_MODE=$$mode MARGIN_ODB=$(abspath $(MARGIN_ODB)) MARGIN_SPEF=$$spef \
	        MARGIN_SHIFT_SDC=$(abspath $(MARGIN_SHIFT_SDC)) MARGIN_LIBERTY=$(MARGIN_OUT)/liberty_$$corner \
	        MARGIN_ROWS=$(MARGIN_OUT)/$${corner}_$$mode.tsv >$(MARGIN_OUT)/$${corner}_$$mode.log 2>&1 \
	        || { grep -E '^(MARGIN|Error|\[ERROR)' $(MARGIN_OUT)/$${corner}_$$mode.log; \
	             echo "top-margins: $$corner $$mode session failed, see $(MARGIN_OUT)/$${corner}_$$mode.log"; exit 1; }; \
	done
	@set -o pipefail; cat $(foreach session,$(MARGIN_SESSIONS),$(MARGIN_OUT)/$(subst :,_,$(session)).tsv) | sort -n -k1,1 >$(MARGIN_OUT)/margins.tsv
	@rows=$$(wc -l <$(MARGIN_OUT)/margins.tsv); if [ $$rows -ne $(MARGIN_ROW_COUNT) ]; then \
	    echo "top-margins: $$rows rows, not $(MARGIN_ROW_COUNT)"; exit 1; fi
	@awk -F'\t' 'BEGIN { \
	        printf "%-12s %-6s %-5s %10s %10s %10s %-5s %9s  %s\n", "Class", "Corner", "Mode", "Value", "Limit", "Margin", "Unit", "Violators", "Worst pin or path"; \
	        printf "%-12s %-6s %-5s %10s %10s %10s %-5s %9s  %s\n", "-----", "------", "----", "-----", "-----", "------", "----", "---------", "-----------------" } \
	    { printf "%-12s %-6s %-5s %10s %10s %10s %-5s %9s  %s\n", $$2, $$3, $$4, $$5, $$6, $$7, $$8, $$9, $$10 } \
	    END { print "Setup and hold rows give the data arrival against the required time." }' \
	    $(MARGIN_OUT)/margins.tsv | tee $(MARGIN_OUT)/margins.txt

top-margins-fault:
	tests/margins_fault.sh

# ==============================================================================
# Route variation
# ==============================================================================

# Two routes of one netlist
ROUTE_OUT ?= $(TOP_WORK)/route_variation

top-route-variation: | $(TOP_WORK)
	@test -n "$(A_ODB)" -a -n "$(A_SPEF)" -a -n "$(B_ODB)" -a -n "$(B_SPEF)" || \
	    { echo "top-route-variation: set A_ODB, A_SPEF, B_ODB and B_SPEF"; exit 1; }
	@rm -rf $(ROUTE_OUT) && mkdir -p $(ROUTE_OUT)
	@set -o pipefail; for side in A B; do \
	    if [ $$side = A ]; then odb=$(abspath $(A_ODB)); spef=$(abspath $(A_SPEF)); reference=; \
	    else odb=$(abspath $(B_ODB)); spef=$(abspath $(B_SPEF)); reference=$(ROUTE_OUT)/A.nets; fi; \
	    echo "top-route-variation: $$side $$odb $$spef"; \
	    $(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/sdm_top/route_variation.tcl) RUN_LOG_NAME_STEM=route_variation_$$side \
	        CORNERS=slow ROUTE_ODB=$$odb ROUTE_SPEF=$$spef ROUTE_DUMP=$(ROUTE_OUT)/$$side.nets ROUTE_REFERENCE=$$reference \
	        >$(ROUTE_OUT)/$$side.log 2>&1 \
	        || { grep -E '^(ROUTE|Error|\[ERROR)' $(ROUTE_OUT)/$$side.log; \
	             echo "top-route-variation: session $$side failed, see $(ROUTE_OUT)/$$side.log"; exit 1; }; \
	done
	@grep '^ROUTE' $(ROUTE_OUT)/B.log | sed 's/^ROUTE //' | tee $(ROUTE_OUT)/route_variation.txt
	@grep -q 'wire capacitance, untouched nets' $(ROUTE_OUT)/route_variation.txt
