# ----------------------------------------------------------------------------
# Makefile
# Runs the ORFS flow of the vmc_cluster top
# ----------------------------------------------------------------------------

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
WORK      ?= $(ROOT)/build/flow/cluster
NUM_CORES ?= 3

ifeq ($(FLOW_HOME),)
  $(error FLOW_HOME must name the ORFS flow directory)
endif

# ============================================================================
# Tile views
# ============================================================================

# The routed tile's abstract is taken by setting TILE_VIEWS. Until it
# exists, the views are written here from the tile's latest placed database.
TILE_VIEWS   ?= $(WORK)/tile_views
TILE_RESULTS ?= $(ROOT)/build/flow/tile/results
TILE_ODB     ?= $(firstword $(wildcard $(TILE_RESULTS)/3_place.odb \
                                       $(TILE_RESULTS)/3_3_place_gp.odb \
                                       $(TILE_RESULTS)/3_2_place_iop.odb))

VIEW_WORK := $(WORK)/tile_views/work
VIEW_ORFS  = cd $(ROOT) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(ROOT)/flow/tile/config.mk \
               WORK_HOME=$(VIEW_WORK) RESULTS_DIR=$(VIEW_WORK) LOG_DIR=$(VIEW_WORK) \
               REPORTS_DIR=$(VIEW_WORK) OBJECTS_DIR=$(VIEW_WORK) \
               TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
               TILE_ODB=$(TILE_ODB) TILE_VIEWS=$(TILE_VIEWS) \
               RUN_SCRIPT=$(ROOT)/flow/scripts/cluster_tile_views.tcl run

# ============================================================================
# Cluster
# ============================================================================

# Endpoints that the placement checks let pass, for a provisional tile view
# without arcs on some pins; empty for the routed tile's views.
UNTIMED ?=

ORFS = cd $(ROOT) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(ROOT)/flow/cluster/config.mk \
         CLUSTER_UNTIMED_ENDPOINTS='$(UNTIMED)' \
         WORK_HOME=$(WORK) \
         RESULTS_DIR=$(WORK)/results \
         LOG_DIR=$(WORK)/logs \
         REPORTS_DIR=$(WORK)/reports \
         OBJECTS_DIR=$(WORK)/objects \
         TILE_VIEWS=$(TILE_VIEWS) \
         NUM_CORES=$(NUM_CORES)

.PHONY: all views synth floorplan global_place place image clean orfs-%

all: place image

# One session a corner
views:
	@test -n "$(TILE_ODB)" || { echo "No placed tile database under $(TILE_RESULTS)"; exit 1; }
	$(VIEW_ORFS) CORNERS=slow    RUN_LOG_NAME_STEM=views_slow
	$(VIEW_ORFS) CORNERS=typical RUN_LOG_NAME_STEM=views_typical
	$(VIEW_ORFS) CORNERS=fast    RUN_LOG_NAME_STEM=views_fast

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

# Through global placement and its checks, as CI runs it
global_place:
	$(ORFS) $(WORK)/results/3_3_place_gp.odb

place:
	$(ORFS) place

image: place
	cd $(ROOT) && openroad -exit -no_init -python flow/scripts/cluster_image.py \
	  $(WORK)/results/3_place.odb $(WORK)/reports/vmc_cluster_placed.png

# Any other ORFS target, for example orfs-do-3_3_place_gp
orfs-%:
	$(ORFS) $*

clean:
	rm -rf $(WORK)/results $(WORK)/logs $(WORK)/reports $(WORK)/objects
