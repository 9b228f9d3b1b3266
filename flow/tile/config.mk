# -----------------------------------------------------------------------------
# config.mk
# ORFS settings of the vmc_tile partition
# -----------------------------------------------------------------------------

TILE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TILE_ROOT := $(abspath $(TILE_FLOW)/../..)
export TILE_FLOW TILE_ROOT

export PLATFORM               = asap7
export DESIGN_NAME            = vmc_tile
export DESIGN_NICKNAME        = vmc_tile

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

export VERILOG_FILES          = $(sort $(wildcard $(TILE_ROOT)/rtl/common/*.sv)) \
                                $(sort $(wildcard $(TILE_ROOT)/rtl/tile/*.sv))
export SDC_FILE               = $(TILE_ROOT)/constraints/vmc_tile_func.sdc
export TILE_MODE_SDC_FILES    = $(foreach mode,func shift mbist,$(TILE_ROOT)/constraints/vmc_tile_$(mode).sdc)

export ADDITIONAL_LEFS        = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS        = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------

# Synthesis maps at the slow corner; every later step loads both corners, the
# typical-only SRAM view standing in at each.
export CORNER                 = WC
export CORNERS                = slow fast
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The first flavor gives the flops and the clock buffers.
export ASAP7_USE_VT           = LVT RVT SLVT

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND     = slang
export ABC_CLOCK_PERIOD_IN_PS = 904.2
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export SYNTH_MEMORY_MAX_BITS  = 8192

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The outline follows from the synthesized cell area (tile_outline.tcl).
export TILE_UTILIZATION       = 56
export PRE_FLOORPLAN_TCL      = $(TILE_FLOW)/tile_outline.tcl
export POST_FLOORPLAN_TCL     = $(TILE_FLOW)/tile_scan_replace.tcl
export MACRO_PLACEMENT_TCL    = $(TILE_FLOW)/tile_macros.tcl
export MACRO_ROWS_HALO_X      = 0.6
export MACRO_ROWS_HALO_Y      = 0.54
export PDN_TCL                = $(TILE_FLOW)/tile_pdn.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL   = $(TILE_FLOW)/tile_pins.tcl
export IO_PLACER_H            = M4
export IO_PLACER_V            = M5
export PLACE_DENSITY          = 0.62
export POST_GLOBAL_PLACE_TCL  = $(TILE_FLOW)/tile_global_place.tcl
export POST_DETAIL_PLACE_TCL  = $(TILE_FLOW)/tile_place_repair.tcl

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M6

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

export SETUP_SLACK_MARGIN     = 0
export HOLD_SLACK_MARGIN      = 10
export TNS_END_PERCENT        = 100
