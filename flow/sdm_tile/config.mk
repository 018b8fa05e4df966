# ------------------------------------------------------------------------------
# config.mk    sdm_tile settings for OpenROAD-flow-scripts
# ------------------------------------------------------------------------------

TILE_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT  := $(abspath $(TILE_FLOW_DIR)/../..)

# ==============================================================================
# Design
# ==============================================================================

export DESIGN_NAME     = sdm_tile
export DESIGN_NICKNAME = sdm_tile
export PLATFORM        = asap7

# LVT is listed first, so that flops and clock buffers stay LVT and SLVT is
# used only where timing needs it.
export ASAP7_USE_VT    = LVT SLVT

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES)

# Typical view for power
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

export TILE_SDC_FILE   = $(PROJECT_ROOT)/constraints/sdm_tile.sdc

# ==============================================================================
# Synthesis
# ==============================================================================

export VERILOG_FILES      = $(PROJECT_ROOT)/rtl/sdm_pkg.sv \
                            $(PROJECT_ROOT)/rtl/sdm_clock_gate.sv \
                            $(sort $(wildcard $(PROJECT_ROOT)/rtl/sdm_tile*.sv))
export SDC_FILE           = $(TILE_SDC_FILE)
export SYNTH_HDL_FRONTEND = slang
export CORNER             = WC

# Plain adders and no early ABC pass, because they give faster arithmetic on
# this kit.
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc

# ==============================================================================
# Floorplan
# ==============================================================================

# Square tile at 58% utilization
export DIE_AREA           = 0 0 58.32 58.32
export CORE_AREA          = 1.08 1.08 57.24 57.24

export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M6

# Floorplan hooks
export FOOTPRINT_TCL      = $(TILE_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/scan_replace.tcl
export PDN_TCL            = $(TILE_FLOW_DIR)/pdn.tcl

export LAYER_PARASITICS_FILE = $(TILE_FLOW_DIR)/parasitics.tcl

# Repair aims 10 ps beyond zero, because flat timing inside the block reads
# hold 4 to 6 ps worse than the tile alone.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 10

# ==============================================================================
# Placement
# ==============================================================================

export PLACE_DENSITY         = 0.66
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW_DIR)/scan_stitch.tcl

# ==============================================================================
# Clock tree
# ==============================================================================

export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TILE_FLOW_DIR)/cts_repair.tcl

# ==============================================================================
# Routing
# ==============================================================================

export OR_SEED = 1
