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

# Views and parasitics per corner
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
VIEWS_CONFIG        := flow/sdm_top/config.mk

# The tile chains (ports 0 to 31, wired to tile pins through one buffer) form
# their own group, because the top's eight chains would hide them in one worst.
VIEWS_GROUPS        := sym {sym_*} llr {llr_*} s_axi {s_axi_*} \
                       scan {scan_en test_mode scan_*[[]3[2-9]]} \
                       tile_scan {scan_*[[][0-9]] scan_*[[][12][0-9]] scan_*[[]3[01]]} \
                       reset {rst_n axi_rst_n} status {axi_phase axi_in_reset}

# Tile hand-off views
VIEWS_TILE          ?= $(BUILD)/views/sdm_tile
VIEWS_TILE_SDC      ?= constraints/sdm_tile.sdc
VIEWS_TILE_OUT      ?= $(BUILD)/views_check_tile
$(foreach corner,slow typical fast,$(eval VIEWS_TILE_LIB_$(corner)   ?= $(VIEWS_TILE)/sdm_tile_$(corner).lib))
$(foreach corner,slow typical fast,$(eval VIEWS_TILE_EARLY_$(corner) ?= $(VIEWS_TILE)/sdm_tile_$(corner)_early.lib))
$(foreach corner,slow typical fast,$(eval VIEWS_TILE_SPEF_$(corner)  ?= $(VIEWS_TILE)/sdm_tile_$(corner).spef))
VIEWS_TILE_NETLIST  ?= $(VIEWS_TILE)/sdm_tile.v
VIEWS_TILE_CONFIG   := flow/sdm_tile/config.mk
VIEWS_TILE_GROUPS   := feed {in_*} static {rst scale*} scan {scan_*} result {out_*}

# The block's netlist side is flat, with the tile netlist and its SPEF on every
# tile instance in place of the tile's abstract.
VIEWS_PARTITION           := sdm_tile
VIEWS_PARTITION_NETLIST   ?= $(VIEWS_TILE_NETLIST)
$(foreach corner,slow typical fast,$(eval VIEWS_PARTITION_SPEF_$(corner) ?= $(VIEWS_TILE_SPEF_$(corner))))

# A group passes when the view's slack is within this many ps of the netlist's.
# Port loads and table interpolation move a path by a few ps, while a missing
# derate or latency moves it by at least 15 ps.
VIEWS_TOLERANCE ?= 10

# Transition at every data input in the second comparison, in ps. It lies
# between the check tables' points of 80 and 160 ps, so that their
# interpolation is tested too.
VIEWS_SLOW_EDGE ?= 150

# Transition at clk in the third comparison, in ps, between the points of 80
# and 160 ps. The data inputs keep their slow edge.
VIEWS_SLOW_CLOCK ?= 120

# Flow libraries of a level
block_libs = $$(cd /tmp && TMPDIR=/tmp $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(abspath $(2)) print-$(1)_LIB_FILES | sed -n 's/^$(1)_LIB_FILES: //p')
views_libs = $(call block_libs,$(1),flow/sdm_top/config.mk)

.PHONY: check-views check-tile-views check-views-fault

# ==============================================================================
# Sessions
# ==============================================================================

# The arguments are the block, its settings prefix and its output folder.
define views_check_recipe
	@rm -rf $(3) && mkdir -p $(3)
	@set -o pipefail; for corner in $(VIEWS_CORNERS); do \
	    case $$corner in \
	        slow)    lib=$($(2)_LIB_slow);    early=$($(2)_EARLY_slow);    spef=$($(2)_SPEF_slow);    libs="$(call block_libs,SLOW,$($(2)_CONFIG))";; \
	        typical) lib=$($(2)_LIB_typical); early=$($(2)_EARLY_typical); spef=$($(2)_SPEF_typical); libs="$(call block_libs,TYPICAL,$($(2)_CONFIG))";; \
	        fast)    lib=$($(2)_LIB_fast);    early=$($(2)_EARLY_fast);    spef=$($(2)_SPEF_fast);    libs="$(call block_libs,FAST,$($(2)_CONFIG))";; \
	        *)       echo "check-views: no corner $$corner"; exit 1;; \
	    esac; \
	    test -n "$$libs" || { echo "check-views: no libraries for $$corner"; exit 1; }; \
	    case $$corner in \
	        slow)    partition_spef=$($(2)_PARTITION_SPEF_slow);; \
	        typical) partition_spef=$($(2)_PARTITION_SPEF_typical);; \
	        fast)    partition_spef=$($(2)_PARTITION_SPEF_fast);; \
	    esac; \
	    for side in view netlist; do \
	        echo "check-views: $(1), $$corner corner, $$side side, $$([ $$side = view ] && echo "$$lib $$early" || \
	            echo $($(2)_NETLIST) $$spef $(if $($(2)_PARTITION),$($(2)_PARTITION_NETLIST) $$partition_spef))"; \
	        VIEWS_SIDE=$$side VIEWS_CORNER=$$corner VIEWS_BLOCK=$(1) VIEWS_SDC=$($(2)_SDC) VIEWS_GROUPS="$($(2)_GROUPS)" \
	        VIEWS_SLOW_EDGE=$(VIEWS_SLOW_EDGE) VIEWS_SLOW_CLOCK=$(VIEWS_SLOW_CLOCK) \
	        VIEWS_LIBS="$$libs" VIEWS_LIB=$$lib VIEWS_EARLY_LIB=$$early VIEWS_NETLIST=$($(2)_NETLIST) VIEWS_SPEF=$$spef \
	        VIEWS_PARTITION=$($(2)_PARTITION) VIEWS_PARTITION_NETLIST=$($(2)_PARTITION_NETLIST) VIEWS_PARTITION_SPEF=$$partition_spef \
	        VIEWS_ROWS=$(3)/$${corner}_$$side.tsv \
	            $(VIEWS_STA) scripts/views_check.tcl >$(3)/$${corner}_$$side.log 2>&1 \
	            || { grep -E '^(VIEWS|Error)' $(3)/$${corner}_$$side.log; \
	                 echo "check-views: $$corner $$side session failed, see $(3)/$${corner}_$$side.log"; exit 1; }; \
	        grep '^VIEWS ' $(3)/$${corner}_$$side.log; \
	        test -s $(3)/$${corner}_$$side.tsv || { echo "check-views: $$corner $$side wrote no rows"; exit 1; }; \
	        test -s $(3)/$${corner}_$${side}_slow_edge.tsv || { echo "check-views: $$corner $$side wrote no slow-edge rows"; exit 1; }; \
	        test -s $(3)/$${corner}_$${side}_slow_clock.tsv || { echo "check-views: $$corner $$side wrote no slow-clock rows"; exit 1; }; \
	    done; \
	done
	@set -o pipefail; VIEWS_GROUPS="$($(2)_GROUPS)" VIEWS_SLOW_EDGE=$(VIEWS_SLOW_EDGE) VIEWS_SLOW_CLOCK=$(VIEWS_SLOW_CLOCK) tclsh scripts/views_compare.tcl $(VIEWS_TOLERANCE) $(VIEWS_CORNERS) $(3) \
	    | tee $(3)/views.txt
endef

check-views:
	$(call views_check_recipe,sdm_top,VIEWS,$(VIEWS_OUT))

check-tile-views:
	$(call views_check_recipe,sdm_tile,VIEWS_TILE,$(VIEWS_TILE_OUT))

check-views-fault:
	tests/views_fault.sh
