# ----------------------------------------------------------------------------
# config.mk
# ORFS settings of the vmc_cluster top
# ----------------------------------------------------------------------------

CLUSTER_FLOW    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CLUSTER_ROOT    := $(abspath $(CLUSTER_FLOW)/../..)
CLUSTER_SCRIPTS := $(CLUSTER_ROOT)/flow/scripts
export CLUSTER_SCRIPTS

export PLATFORM         = asap7
export DESIGN_NAME      = vmc_cluster
export DESIGN_NICKNAME  = vmc_cluster

# ============================================================================
# Tile views
# ============================================================================

# The routed tile's views once the tile flow has marked them ready, else
# the provisional views that flow/cluster writes from the tile's database
TILE_VIEWS      ?= $(if $(wildcard $(CLUSTER_ROOT)/build/flow/tile/views/READY),$(CLUSTER_ROOT)/build/flow/tile/views,$(CLUSTER_ROOT)/build/flow/cluster/tile_views)
TILE_LEF        ?= $(TILE_VIEWS)/vmc_tile.lef
TILE_LIB_SLOW   ?= $(TILE_VIEWS)/vmc_tile_slow.lib
TILE_LIB_FAST   ?= $(TILE_VIEWS)/vmc_tile_fast.lib
TILE_GDS        ?= $(CLUSTER_ROOT)/build/flow/tile/results/6_final.gds

export ADDITIONAL_LEFS  = $(TILE_LEF)
export ADDITIONAL_LIBS  = $(TILE_LIB_SLOW)
export ADDITIONAL_GDS   = $(TILE_GDS)

# The kit ships no layout of the SRAM, so the tile's GDS holds its outline
# only, and the merge must let it pass.
export GDS_ALLOW_EMPTY  = fakeram7_.*

# ============================================================================
# Design
# ============================================================================

# The tile is a hardened block, taken from its views
export VERILOG_FILES    = $(sort $(wildcard $(CLUSTER_ROOT)/rtl/common/*.sv)) \
                          $(CLUSTER_ROOT)/rtl/tile/vmc_ring_station.sv \
                          $(sort $(wildcard $(CLUSTER_ROOT)/rtl/cluster/*.sv))
export SDC_FILE         = $(CLUSTER_ROOT)/constraints/vmc_cluster_flow.sdc
export CLUSTER_FLOW_SDC = $(SDC_FILE)
export CLUSTER_SDC_FILES = $(foreach mode,func shift mbist,$(CLUSTER_ROOT)/constraints/vmc_cluster_$(mode).sdc)

# ============================================================================
# Corners
# ============================================================================

# Synthesis maps at the slow corner; every later step loads both corners,
# each with the tile's view of that corner.
export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(TILE_LIB_SLOW)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(TILE_LIB_FAST)

# The first flavor gives the flops and the clock buffers.
export ASAP7_USE_VT     = RVT LVT SLVT

# ============================================================================
# Synthesis
# ============================================================================

export SYNTH_HDL_FRONTEND = slang

# ============================================================================
# Floorplan
# ============================================================================

# Two rows of tiles around the spine, a strip of rows for the lane buffers
# along the north and south edges, and a narrow channel at each end. The
# outline follows from the tile's size.
export CLUSTER_CHANNEL      = 10
export CLUSTER_SPINE        = 40
export CLUSTER_STRIP        = 6
export CLUSTER_EDGE         = 10
export PRE_FLOORPLAN_TCL    = $(CLUSTER_SCRIPTS)/cluster_outline.tcl

export MACRO_ROWS_HALO_X    = 1
export MACRO_ROWS_HALO_Y    = 1
export MACRO_PLACEMENT_TCL  = $(CLUSTER_SCRIPTS)/cluster_floorplan.tcl
export POST_MACRO_PLACE_TCL = $(CLUSTER_SCRIPTS)/cluster_pins.tcl
export PDN_TCL              = $(CLUSTER_SCRIPTS)/cluster_pdn.tcl

# ============================================================================
# Placement
# ============================================================================

# The timing-driven placer strips buffers before it starts, the port buffers
# among them, so placement is wirelength-driven and setup is repaired after
# it. Routability mode spent half an hour estimating congestion over the
# tiles for a sparse spine.
export DONT_BUFFER_PORTS      = 1
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 0
export PLACE_DENSITY          = 0.60

# Every flop is swapped for its scan twin after the floorplan, and the spine
# chains are stitched by location after global placement.
export POST_FLOORPLAN_TCL     = $(CLUSTER_ROOT)/flow/tile/tile_scan_replace.tcl

export CLUSTER_PORT_BUFFER    = BUFx4_ASAP7_75t_R
export PRE_GLOBAL_PLACE_TCL   = $(CLUSTER_SCRIPTS)/cluster_port_buffers.tcl
export POST_GLOBAL_PLACE_TCL  = $(CLUSTER_SCRIPTS)/cluster_global_place.tcl
export POST_DETAIL_PLACE_TCL  = $(CLUSTER_SCRIPTS)/cluster_place_repair.tcl

# ============================================================================
# Clock tree
# ============================================================================

# cluster_pre_cts.tcl builds the trunk down the channel between tiles 1
# and 2, the tile branch and eight spine taps, and names to the builder only
# the tap nets, the gated nets and ring_clk. cluster_post_cts.tcl balances
# the branches with delay buffers and reads the constraints again, since
# port budgets follow the tree. The leaf trees use the trunk's SLVT buffer.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -buf_list BUFx24_ASAP7_75t_SL -root_buf BUFx24_ASAP7_75t_SL \
                                -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
                                -distance_between_buffers 80
export PRE_CTS_TCL            = $(CLUSTER_SCRIPTS)/cluster_pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(CLUSTER_SCRIPTS)/cluster_post_cts.tcl

# Mean register arrival behind the tile's clk pin at the slow corner, in
# ps, written beside the tile's views by the session that writes their slow
# corner (flow/scripts/tile_insertion.tcl), from the routed tile once its
# views are ready and from its tree database before. A figure entered here
# by hand (168 ps from the provisional views) left the routed tile's
# registers 120 ps late against the spine (cluster-route-3).
export CLUSTER_TILE_INSERTION = $(shell cat $(TILE_VIEWS)/vmc_tile_insertion.txt 2>/dev/null)
# The same at the fast corner, written by the session that writes the fast
# view, so that the tree can be balanced at both corners.
export CLUSTER_TILE_INSERTION_FAST = $(shell cat $(TILE_VIEWS)/vmc_tile_insertion_fast.txt 2>/dev/null)

# Repair after global routing converges on this tree (cluster-cts-3: 97
# setup endpoints and 278 hold buffers), so it stays on.
export SKIP_INCREMENTAL_REPAIR = 0

# Setup repair aims 10 ps beyond zero for the gap between the flow's
# estimate and the extracted sign-off. Hold stays at 10 ps, since at 20 ps
# the tile's scan-input endpoints took more buffers than repair may insert
# (tile-route-5). Design repair keeps 35% below the slew limit and 20%
# below the capacitance limit. At 20%, six pins of three 150 um egress
# buses ended at 322 to 344 ps once extracted, 1.39 to 1.51 times the
# global-route estimate, since coupling to the neighbouring bits added 22 to
# 36% of wire capacitance (cluster-route-5). At 35%, repair on that global
# route split all three, to 75 to 89 ps.
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 10
export TNS_END_PERCENT        = 100
export SLEW_MARGIN            = 35
export CAP_MARGIN             = 20

# ============================================================================
# Routing layers
# ============================================================================

export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
export PRE_GLOBAL_ROUTE_TCL   = $(CLUSTER_SCRIPTS)/cluster_pre_grt.tcl

# Detailed routing ends after pass 10 at the latest, so that a first full
# pass ends within the session that starts it. The first pass alone took
# 80 minutes on 3 threads (cluster-route-2).
export DETAILED_ROUTE_END_ITERATION = 10

# ============================================================================
# Reports
# ============================================================================

# The stock metrics took eleven minutes a placement step; the placed timing
# is reported by cluster_place_repair.tcl instead.
export SKIP_REPORT_METRICS    = 1
export PRE_FINAL_REPORT_TCL   = $(CLUSTER_SCRIPTS)/cluster_layer_rc.tcl
