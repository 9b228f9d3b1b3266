# ----------------------------------------------------------------------------
# Makefile
# Runs the ORFS flow of the vmc_cluster top
# ----------------------------------------------------------------------------

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
WORK      ?= $(ROOT)/build/flow/cluster
NUM_CORES ?= 4

ifeq ($(FLOW_HOME),)
  $(error FLOW_HOME must name the ORFS flow directory)
endif

# ============================================================================
# Tile views
# ============================================================================

# The routed tile's views are taken once the tile flow has marked them
# ready. Until then, provisional views are written here from the tile's
# latest database, with its clock tree where it has one.
TILE_VIEWS   ?= $(if $(wildcard $(ROOT)/build/flow/tile/views/READY),$(ROOT)/build/flow/tile/views,$(WORK)/tile_views)
TILE_RESULTS ?= $(ROOT)/build/flow/tile/results
TILE_ODB     ?= $(firstword $(wildcard $(TILE_RESULTS)/4_cts.odb \
                                       $(TILE_RESULTS)/4_1_cts.odb \
                                       $(TILE_RESULTS)/3_place.odb \
                                       $(TILE_RESULTS)/3_3_place_gp.odb \
                                       $(TILE_RESULTS)/3_2_place_iop.odb))

VIEW_WORK := $(WORK)/tile_views/work
VIEW_ORFS  = cd $(ROOT) && $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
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

# DFFHQx4 and DFFLQx4 have no scan twin, and SDFH, SDFL and ICG are freed
# for sizing. The platform sets this list itself, so it goes on the command
# line, where it wins.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

ORFS = cd $(ROOT) && $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(ROOT)/flow/cluster/config.mk \
         CLUSTER_UNTIMED_ENDPOINTS='$(UNTIMED)' \
         WORK_HOME=$(WORK) \
         RESULTS_DIR=$(WORK)/results \
         LOG_DIR=$(WORK)/logs \
         REPORTS_DIR=$(WORK)/reports \
         OBJECTS_DIR=$(WORK)/objects \
         TILE_VIEWS=$(TILE_VIEWS) \
         NUM_CORES=$(NUM_CORES) \
         DONT_USE_CELLS='$(DONT_USE)'

.PHONY: all views synth floorplan global_place place cts route eco eco-again final gds \
        image image-routed clean orfs-%

all: route eco final image-routed

.NOTPARALLEL:

# One session a corner, and nothing to write once the routed tile's views
# are ready
ifeq ($(TILE_VIEWS),$(WORK)/tile_views)
views:
	@test -n "$(TILE_ODB)" || { echo "No placed tile database under $(TILE_RESULTS)"; exit 1; }
	$(VIEW_ORFS) CORNERS=slow    RUN_LOG_NAME_STEM=views_slow
	$(VIEW_ORFS) CORNERS=typical RUN_LOG_NAME_STEM=views_typical
	$(VIEW_ORFS) CORNERS=fast    RUN_LOG_NAME_STEM=views_fast
else
views:
	@echo "Tile views from $(TILE_VIEWS)"
endif

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

# Through global placement and its checks, as CI runs it
global_place:
	$(ORFS) $(WORK)/results/3_3_place_gp.odb

place:
	$(ORFS) place

cts:
	$(ORFS) cts

route:
	$(ORFS) route

# Setup and hold repair on the extracted routed database, once for each
# routing, then delay buffers on the hold endpoints that the repair left
# short, and one routing of every net; final then runs again from it.
# Routing only the changed nets and their neighbours again left 628 M1 and
# M2 spacing markers untouched in two passes and stopped in the third on an
# untouched pin (DRT-1231, cluster-route-8), so every net is routed again.
ECO_STAMP := $(WORK)/results/5_2_route_eco.done

define ECO_STAGE
	if [ ! -f $(ECO_STAMP) ] || [ $(WORK)/results/5_2_route.odb -nt $(ECO_STAMP) ]; then \
	  cd $(ROOT) && openroad -exit -no_init -python flow/scripts/v1_corner_scan.py \
	    $(WORK)/results/5_2_route.odb $(WORK)/results/5_2_route_v1.txt && \
	  $(ORFS) ECO_STEP=extract \
	    RUN_SCRIPT=$(ROOT)/flow/scripts/eco_timing.tcl RUN_LOG_NAME_STEM=5_2_route_eco_extract run && \
	  $(ORFS) ECO_STEP=repair ECO_SDC_FILE=$(ROOT)/constraints/vmc_cluster_flow.sdc ECO_TILE_HOLD_EXTRA=6 ECO_REROUTE_ALL=1 \
	    ECO_MEND_BUFFER=BUFx2_ASAP7_75t_R ECO_MEND_LIMIT=4 ECO_V1_CUTS=$(WORK)/results/5_2_route_v1.txt \
	    RUN_SCRIPT=$(ROOT)/flow/scripts/eco_timing.tcl RUN_LOG_NAME_STEM=5_2_route_eco_timing run && \
	  cd $(ROOT) && openroad -exit -no_init -python flow/scripts/v1_corner_scan.py \
	    $(WORK)/results/5_2_route.odb $(WORK)/results/5_2_route_eco_v1.txt && \
	  touch $(ECO_STAMP); \
	fi
endef

eco: route
	$(ECO_STAGE)

# The ECO stage again on the routed database as it stands, with the tile
# views as they now stand, then fill, the final report, the GDS and the
# picture. Each ORFS step runs without ORFS's checks of the earlier
# stages, since synthesis depends on the tile views, which are newer than
# the routing.
eco-again:
	rm -f $(ECO_STAMP)
	$(ECO_STAGE)
	$(ORFS) do-5_3_fillcell do-5_route do-finish do-gds
	cd $(ROOT) && openroad -exit -no_init -python flow/scripts/cluster_image.py --wires \
	  $(WORK)/results/6_final.odb $(WORK)/reports/vmc_cluster_routed.png

# Fill, the final report and the GDS with the tiles' own merged in
final: eco
	$(ORFS) finish

gds: final

image: place
	cd $(ROOT) && openroad -exit -no_init -python flow/scripts/cluster_image.py \
	  $(WORK)/results/3_place.odb $(WORK)/reports/vmc_cluster_placed.png

image-routed: final
	cd $(ROOT) && openroad -exit -no_init -python flow/scripts/cluster_image.py --wires \
	  $(WORK)/results/6_final.odb $(WORK)/reports/vmc_cluster_routed.png

# Any other ORFS target, for example orfs-do-3_3_place_gp
orfs-%:
	$(ORFS) $*

clean:
	rm -rf $(WORK)/results $(WORK)/logs $(WORK)/reports $(WORK)/objects
