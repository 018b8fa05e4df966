# ------------------------------------------------------------------------------
# views.mk    Hand-off timing views against the block netlist
# ------------------------------------------------------------------------------

SHELL     := /bin/bash
BUILD     ?= build
FLOW_HOME ?= /opt/orfs/flow

VIEWS_TOP      ?= $(BUILD)/views/sdm_top
VIEWS_SDC      ?= constraints/sdm_top.sdc
VIEWS_CORNERS  ?= slow typical fast
VIEWS_OUT      ?= $(BUILD)/views_check
VIEWS_STA      := sta -no_splash -threads 4 -exit

# Each corner's view and netlist side, named apart so that a view can be
# timed at another corner
VIEWS_LIB_slow      ?= $(VIEWS_TOP)/sdm_top_slow.lib
VIEWS_LIB_typical   ?= $(VIEWS_TOP)/sdm_top_typical.lib
VIEWS_LIB_fast      ?= $(VIEWS_TOP)/sdm_top_fast.lib
VIEWS_EARLY_slow    ?= $(VIEWS_TOP)/sdm_top_slow_early.lib
VIEWS_EARLY_typical ?= $(VIEWS_TOP)/sdm_top_typical_early.lib
VIEWS_EARLY_fast    ?= $(VIEWS_TOP)/sdm_top_fast_early.lib
VIEWS_SPEF_slow     ?= $(VIEWS_TOP)/sdm_top_slow.spef
VIEWS_SPEF_typical  ?= $(VIEWS_TOP)/sdm_top_typical.spef
VIEWS_SPEF_fast     ?= $(VIEWS_TOP)/sdm_top_fast.spef
VIEWS_NETLIST       ?= $(VIEWS_TOP)/sdm_top.v

# A group passes when the view's slack is within this many ps of the
# netlist's, for every check that both time. Pin capacitances in place of the
# port nets and table interpolation move a port path by a few ps, while a
# derate or latency missing from the view moves it by 5% of the latency or
# more, at least 15 ps at any corner.
VIEWS_TOLERANCE ?= 10

# The flow's own libraries of a corner, with the tile's timing views
views_libs = $$(cd /tmp && TMPDIR=/tmp $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(abspath flow/sdm_top/config.mk) print-$(1)_LIB_FILES | sed -n 's/^$(1)_LIB_FILES: //p')

.PHONY: check-views check-views-fault

# ==============================================================================
# Sessions
# ==============================================================================

# One session a corner and side. Every session must write its rows before
# the two sides are compared.
check-views:
	@rm -rf $(VIEWS_OUT) && mkdir -p $(VIEWS_OUT)
	@set -o pipefail; for corner in $(VIEWS_CORNERS); do \
	    case $$corner in \
	        slow)    lib=$(VIEWS_LIB_slow);    early=$(VIEWS_EARLY_slow);    spef=$(VIEWS_SPEF_slow);    libs="$(call views_libs,SLOW)";; \
	        typical) lib=$(VIEWS_LIB_typical); early=$(VIEWS_EARLY_typical); spef=$(VIEWS_SPEF_typical); libs="$(call views_libs,TYPICAL)";; \
	        fast)    lib=$(VIEWS_LIB_fast);    early=$(VIEWS_EARLY_fast);    spef=$(VIEWS_SPEF_fast);    libs="$(call views_libs,FAST)";; \
	        *)       echo "check-views: no corner $$corner"; exit 1;; \
	    esac; \
	    test -n "$$libs" || { echo "check-views: no libraries for $$corner"; exit 1; }; \
	    for side in view netlist; do \
	        echo "check-views: $$corner corner, $$side side, $$([ $$side = view ] && echo "$$lib $$early" || echo $(VIEWS_NETLIST) $$spef)"; \
	        VIEWS_SIDE=$$side VIEWS_CORNER=$$corner VIEWS_BLOCK=sdm_top VIEWS_SDC=$(VIEWS_SDC) \
	        VIEWS_LIBS="$$libs" VIEWS_LIB=$$lib VIEWS_EARLY_LIB=$$early VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_SPEF=$$spef \
	        VIEWS_ROWS=$(VIEWS_OUT)/$${corner}_$$side.tsv \
	            $(VIEWS_STA) scripts/views_check.tcl >$(VIEWS_OUT)/$${corner}_$$side.log 2>&1 \
	            || { grep -E '^(VIEWS|Error)' $(VIEWS_OUT)/$${corner}_$$side.log; \
	                 echo "check-views: $$corner $$side session failed, see $(VIEWS_OUT)/$${corner}_$$side.log"; exit 1; }; \
	        grep '^VIEWS ' $(VIEWS_OUT)/$${corner}_$$side.log; \
	        test -s $(VIEWS_OUT)/$${corner}_$$side.tsv || { echo "check-views: $$corner $$side wrote no rows"; exit 1; }; \
	    done; \
	done
	@set -o pipefail; tclsh scripts/views_compare.tcl $(VIEWS_TOLERANCE) $(VIEWS_CORNERS) $(VIEWS_OUT) | tee $(VIEWS_OUT)/views.txt

check-views-fault:
	tests/views_fault.sh
