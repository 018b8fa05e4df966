# ------------------------------------------------------------------------------
# flow.mk    sdm_tile implementation targets
# ------------------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
NUM_CORES    ?= 4

TILE_FLOW    := flow/sdm_tile
TILE_CONFIG  := $(TILE_FLOW)/config.mk
TILE_WORK    := $(abspath build/sdm_tile)
TILE_RESULTS := $(TILE_WORK)/results/asap7/sdm_tile/base
TILE_VIEWS   := $(TILE_WORK)/views

TILE_RTL     := rtl/sdm_pkg.sv rtl/sdm_clock_gate.sv $(sort $(wildcard rtl/sdm_tile*.sv))
TILE_SDC     := constraints/sdm_tile.sdc

# The whole list goes on the command line, because the platform overwrites
# DONT_USE_CELLS. DFFHQx4 has no scan twin, and SDFH stays free so that repair
# can size the scan flops.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*

# TMPDIR is kept short, because ABC hangs where TERM is unset and TMPDIR is long.
TILE_MAKE = TMPDIR=/tmp $(MAKE) --no-print-directory -C $(TILE_WORK) -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(abspath $(TILE_CONFIG)) \
            WORK_HOME=$(TILE_WORK) \
            NUM_CORES=$(NUM_CORES) \
            'DONT_USE_CELLS=$(TILE_DONT_USE)'

# Stage targets
.PHONY: tile-synth tile-floorplan tile-gpl tile-place tile-cts tile-route tile-final tile-abstract \
        tile-views

tile-synth:     $(TILE_RESULTS)/1_synth.odb
tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb
tile-gpl:       $(TILE_RESULTS)/3_3_place_gp.odb
tile-place:     $(TILE_RESULTS)/3_place.odb
tile-cts:       $(TILE_RESULTS)/4_cts.odb
tile-route:     $(TILE_RESULTS)/5_route.odb
tile-final:     $(TILE_RESULTS)/6_final.gds
tile-abstract:  $(TILE_VIEWS)/sdm_tile.lef

# ==============================================================================
# Stage settings
# ==============================================================================

# Each titled section of config.mk is copied out under the first word of its
# title and replaced only when its text changes, so that a stage reruns only for
# its own settings.
$(TILE_WORK)/settings/%.mk: $(TILE_CONFIG)
	@mkdir -p $(@D)
	@awk -v name="$*" 'previous ~ /^# =+$$/ && /^# / { inside = ($$2 == name) } inside { print } { previous = $$0 }' $< >$@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ==============================================================================
# Stages
# ==============================================================================

$(TILE_RESULTS)/1_synth.odb: $(TILE_RTL) $(TILE_SDC) $(TILE_WORK)/settings/Design.mk \
                             $(TILE_WORK)/settings/Synthesis.mk
	@mkdir -p $(TILE_WORK)
	set -o pipefail; $(TILE_MAKE) do-yosys-canonicalize do-yosys do-1_synth 2>&1 | tee $(TILE_WORK)/tile-synth.log

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_RESULTS)/1_synth.odb $(TILE_WORK)/settings/Floorplan.mk \
                                 $(TILE_FLOW)/pins.tcl $(TILE_FLOW)/scan_replace.tcl \
                                 $(TILE_FLOW)/pdn.tcl $(TILE_FLOW)/parasitics.tcl
	set -o pipefail; $(TILE_MAKE) do-floorplan 2>&1 | tee $(TILE_WORK)/tile-floorplan.log

# Global placement for CI
$(TILE_RESULTS)/3_3_place_gp.odb: $(TILE_RESULTS)/2_floorplan.odb $(TILE_WORK)/settings/Placement.mk \
                                  $(TILE_FLOW)/scan_stitch.tcl
	set -o pipefail; $(TILE_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp 2>&1 | tee $(TILE_WORK)/tile-gpl.log

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/2_floorplan.odb $(TILE_WORK)/settings/Placement.mk \
                             $(TILE_FLOW)/scan_stitch.tcl
	set -o pipefail; $(TILE_MAKE) do-place 2>&1 | tee $(TILE_WORK)/tile-place.log

$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.odb $(TILE_WORK)/settings/Clock.mk \
                           $(TILE_FLOW)/cts_repair.tcl $(TILE_FLOW)/scan_enable.tcl \
                           flow/scan_restitch.tcl
	set -o pipefail; $(TILE_MAKE) do-cts 2>&1 | tee $(TILE_WORK)/tile-cts.log

$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/4_cts.odb $(TILE_WORK)/settings/Routing.mk
	set -o pipefail; $(TILE_MAKE) do-route 2>&1 | tee $(TILE_WORK)/tile-route.log

$(addprefix $(TILE_RESULTS)/6_final.,odb gds v spef sdc) &: $(TILE_RESULTS)/5_route.odb
	set -o pipefail; $(TILE_MAKE) do-finish do-gds 2>&1 | tee $(TILE_WORK)/tile-final.log

# ==============================================================================
# Abstract views
# ==============================================================================

# One session a corner, because a session with both corners loaded gives the
# fast view the slow clock-to-output.
TILE_ABSTRACT_SOURCE ?= 6_final
TILE_ABSTRACTS       := $(addprefix $(TILE_VIEWS)/sdm_tile,.lef _slow.lib _fast.lib _typical.lib)

$(TILE_ABSTRACTS) &: $(TILE_RESULTS)/$(TILE_ABSTRACT_SOURCE).odb $(TILE_SDC) $(TILE_FLOW)/abstract.tcl
	@mkdir -p $(TILE_VIEWS)
	set -o pipefail; $(TILE_MAKE) run CORNERS=slow RUN_SCRIPT=$(abspath $(TILE_FLOW)/abstract.tcl) \
	    RUN_LOG_NAME_STEM=abstract_slow TILE_ABSTRACT_SOURCE=$(TILE_ABSTRACT_SOURCE) \
	    TILE_VIEWS=$(TILE_VIEWS) 2>&1 | tee $(TILE_WORK)/tile-abstract-slow.log
	set -o pipefail; $(TILE_MAKE) run CORNERS=fast RUN_SCRIPT=$(abspath $(TILE_FLOW)/abstract.tcl) \
	    RUN_LOG_NAME_STEM=abstract_fast TILE_ABSTRACT_SOURCE=$(TILE_ABSTRACT_SOURCE) \
	    TILE_VIEWS=$(TILE_VIEWS) 2>&1 | tee $(TILE_WORK)/tile-abstract-fast.log
	set -o pipefail; $(TILE_MAKE) run CORNERS=typical RUN_SCRIPT=$(abspath $(TILE_FLOW)/abstract.tcl) \
	    RUN_LOG_NAME_STEM=abstract_typical TILE_ABSTRACT_SOURCE=$(TILE_ABSTRACT_SOURCE) \
	    TILE_VIEWS=$(TILE_VIEWS) 2>&1 | tee $(TILE_WORK)/tile-abstract-typical.log

# ==============================================================================
# Hand-off views
# ==============================================================================

TILE_HANDOFF    ?= $(abspath build/views/sdm_tile)
TILE_CORNERS    := slow typical fast
TILE_MODES      := func shift
TILE_SDC_VIEWS  := $(foreach mode,$(TILE_MODES),$(TILE_HANDOFF)/sdm_tile_$(mode).sdc)
TILE_SPEF_VIEWS := $(foreach corner,$(TILE_CORNERS),$(TILE_HANDOFF)/sdm_tile_$(corner).spef)
TILE_EXTRACTION := $(TILE_WORK)/views_signoff

# Constraints of each mode
TILE_MODE_SDC_func  := $(TILE_SDC)
TILE_MODE_SDC_shift := constraints/sdm_tile_shift.sdc

TILE_LIB_VIEWS  := $(foreach corner,$(TILE_CORNERS),$(addprefix $(TILE_HANDOFF)/sdm_tile_$(corner),.lib _early.lib))

tile-views: $(addprefix $(TILE_HANDOFF)/sdm_tile.,gds v lef) $(TILE_LIB_VIEWS) $(TILE_SDC_VIEWS) $(TILE_SPEF_VIEWS)

$(addprefix $(TILE_HANDOFF)/sdm_tile.,gds v): $(TILE_HANDOFF)/sdm_tile.%: $(TILE_RESULTS)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

$(TILE_HANDOFF)/sdm_tile.lef: $(TILE_VIEWS)/sdm_tile.lef
	@mkdir -p $(@D)
	cp $< $@

# Hand-off timing views come from the netlist and the sign-off extraction. The
# top's flow reads the abstract views above, whose check arcs carry no on-chip
# variation.
$(TILE_LIB_VIEWS) &: $(TILE_SPEF_VIEWS) $(TILE_HANDOFF)/sdm_tile.v $(TILE_SDC) flow/timing_view.tcl
	@mkdir -p $(TILE_HANDOFF)
	set -o pipefail; for corner in $(TILE_CORNERS); do \
	    rm -f $(TILE_HANDOFF)/sdm_tile_$$corner.lib $(TILE_HANDOFF)/sdm_tile_$${corner}_early.lib; \
	    case $$corner in \
	        slow)    libs="$(call block_libs,SLOW,$(TILE_CONFIG))";; \
	        typical) libs="$(call block_libs,TYPICAL,$(TILE_CONFIG))";; \
	        fast)    libs="$(call block_libs,FAST,$(TILE_CONFIG))";; \
	    esac; \
	    test -n "$$libs" || { echo "tile-views: no libraries for $$corner"; exit 1; }; \
	    VIEW_BLOCK=sdm_tile VIEW_CORNER=$$corner VIEW_OUT=$(TILE_HANDOFF) VIEW_NETLIST=$(TILE_HANDOFF)/sdm_tile.v \
	    VIEW_SPEF=$(TILE_HANDOFF)/sdm_tile_$$corner.spef VIEW_SDC=$(TILE_SDC) VIEW_LIBS="$$libs" \
	        sta -no_splash -threads $(NUM_CORES) -exit flow/timing_view.tcl \
	        2>&1 | tee $(TILE_WORK)/tile-views-$$corner.log || exit 1; \
	    test -s $(TILE_HANDOFF)/sdm_tile_$$corner.lib -a -s $(TILE_HANDOFF)/sdm_tile_$${corner}_early.lib || exit 1; \
	done

# Each mode's constraints
$(TILE_SDC_VIEWS) &: $(addprefix $(TILE_RESULTS)/$(TILE_ABSTRACT_SOURCE).,odb spef) $(TILE_FLOW)/mode_sdc.tcl \
                     $(foreach mode,$(TILE_MODES),$(TILE_MODE_SDC_$(mode)))
	@mkdir -p $(TILE_HANDOFF)
	set -o pipefail; for mode in $(TILE_MODES); do \
	    rm -f $(TILE_HANDOFF)/sdm_tile_$$mode.sdc; \
	    sdc=$$(case $$mode in func) echo $(abspath $(TILE_MODE_SDC_func));; shift) echo $(abspath $(TILE_MODE_SDC_shift));; esac); \
	    $(TILE_MAKE) run CORNERS=slow RUN_SCRIPT=$(abspath $(TILE_FLOW)/mode_sdc.tcl) \
	        RUN_LOG_NAME_STEM=views_$$mode SIGNOFF_MODE=$$mode TILE_HANDOFF_SDC=$$sdc \
	        TILE_ABSTRACT_SOURCE=$(TILE_ABSTRACT_SOURCE) TILE_VIEWS=$(TILE_VIEWS) TILE_HANDOFF=$(TILE_HANDOFF) \
	        2>&1 | tee $(TILE_WORK)/tile-views-$$mode.log || exit 1; \
	    test -s $(TILE_HANDOFF)/sdm_tile_$$mode.sdc || exit 1; \
	done

# Sign-off extraction per corner
$(TILE_SPEF_VIEWS) &: $(TILE_RESULTS)/6_final.odb signoff/sdm_tile.toml
	@mkdir -p $(TILE_HANDOFF)
	set -o pipefail; signoff run signoff/sdm_tile.toml --only parasitics --out $(TILE_EXTRACTION) -j $(NUM_CORES) \
	    2>&1 | tee $(TILE_WORK)/tile-views-parasitics.log
	for pair in slow:SS typical:TT fast:FF; do \
	    test -s $(TILE_EXTRACTION)/parasitics/$${pair#*:}.spef || exit 1; \
	    cp $(TILE_EXTRACTION)/parasitics/$${pair#*:}.spef $(TILE_HANDOFF)/sdm_tile_$${pair%:*}.spef || exit 1; \
	done
