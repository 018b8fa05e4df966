# ------------------------------------------------------------------------------
# config.mk    ORFS settings of the sdm_top block
# ------------------------------------------------------------------------------

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR  := $(abspath $(TOP_FLOW_DIR)/../..)

export DESIGN_NAME     = sdm_top
export DESIGN_NICKNAME = sdm_top
export PLATFORM        = asap7

# ==============================================================================
# Design and views
# ==============================================================================

# The tile's RTL stays out, because the front end would give the black box the
# tile's local parameters, which the netlist reader rejects. The tile is declared
# by its Liberty view, or by TILE_STUB (ports only) before that view exists.
TILE_VIEWS    ?= $(PROJECT_DIR)/build/sdm_tile/views
TILE_LEF      ?= $(TILE_VIEWS)/sdm_tile.lef
TILE_SLOW_LIB ?= $(TILE_VIEWS)/sdm_tile_slow.lib
TILE_FAST_LIB ?= $(TILE_VIEWS)/sdm_tile_fast.lib
TILE_RTL       = $(wildcard $(PROJECT_DIR)/rtl/sdm_tile*.sv)

export VERILOG_FILES      = $(filter-out $(TILE_RTL),$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))) $(TILE_STUB)
export SDC_FILE           = $(PROJECT_DIR)/constraints/sdm_top.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES   = sdm_tile

# Table macro views
SRAM_MASTERS = fakeram_256x128 fakeram7_256x256
SRAM_LEFS    = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
SRAM_LIBS    = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

export ADDITIONAL_LEFS = $(SRAM_LEFS) $(TILE_LEF)

# The tile's layout joins the top's GDS. The table macros have no layout in the
# kit and stay abstracts (the platform's GDS_ALLOW_EMPTY).
TILE_GDS ?= $(PROJECT_DIR)/build/sdm_tile/results/asap7/sdm_tile/base/6_final.gds
export ADDITIONAL_GDS = $(TILE_GDS)
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(TILE_SLOW_LIB)

# ==============================================================================
# Corners and libraries
# ==============================================================================

export ASAP7_USE_VT   = LVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_FAST_LIB)

# Typical for hand-off views
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_VIEWS)/sdm_tile_typical.lib

export LAYER_PARASITICS_FILE = $(TOP_FLOW_DIR)/set_rc.tcl

# ==============================================================================
# Synthesis
# ==============================================================================

# Lanes stay separate modules, so that synthesis does not merge their equal
# pipeline registers into one flop for all four band columns. The front end
# names each lane's module after its instance.
export SYNTH_KEEP_MODULES = $(foreach lane,0 1 2 3,sdm_lane$$sdm_top.u_lane$(lane))
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc

# ==============================================================================
# Floorplan
# ==============================================================================

# Die from outlines and cells
export TOP_UTILIZATION   = 0.52
export TOP_ASPECT_RATIO  = 1.2
export TILE_CHANNEL      = 12
export TABLE_CHANNEL     = 20
export MACRO_HALO        = 2
export CORE_MARGIN       = 2.16
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/die_size.tcl

# Macros, taps and grid
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macro_place.tcl
export MACRO_ROWS_HALO_X   = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y   = $(MACRO_HALO)
export TAPCELL_TCL         = $(TOP_FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(TOP_FLOW_DIR)/pdn.tcl

# Scan replacement and stitching
export POST_FLOORPLAN_TCL    = $(TOP_FLOW_DIR)/scan_replace.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ==============================================================================
# Placement
# ==============================================================================

export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export IO_PLACER_H          = M4
export IO_PLACER_V          = M5
export PLACE_DENSITY        = 0.55

# ==============================================================================
# Clock tree and repair
# ==============================================================================

export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC_FILE           = $(SDC_FILE)
export HOLD_SLACK_MARGIN      = 10
# Repair after placement and global routing aims 20% under the slew limit and
# 10% under the capacitance limit, because the routed wires into the tiles run
# longer than the repair's estimates.
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 10
# SLVT clock buffers take about 30 ps off the insertion delay, which binds at
# the latest register. They are only a few hundred of the block's cells.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL

# ==============================================================================
# Routing
# ==============================================================================

export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/grt_pre.tcl

# ==============================================================================
# Run control
# ==============================================================================

export NUM_CORES           ?= 4
export OR_SEED             ?= 7
export SKIP_REPORT_METRICS  = 1
