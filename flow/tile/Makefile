# -----------------------------------------------------------------------------
# Makefile
# Runs the ORFS flow of the vmc_tile partition
# -----------------------------------------------------------------------------

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
WORK      ?= $(ROOT)/build/flow/tile
NUM_CORES ?= 6
PYTHON_EXE ?= python3

ifeq ($(FLOW_HOME),)
  $(error FLOW_HOME must name the ORFS flow directory)
endif

# DFFHQx4 and DFFLQx4 have no scan twin, and SDFH, SDFL and ICG are freed
# for sizing. The platform sets this list itself, so it goes on the command
# line, where it wins.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

ORFS = cd $(ROOT) && $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(ROOT)/flow/tile/config.mk \
         WORK_HOME=$(WORK) \
         RESULTS_DIR=$(WORK)/results \
         LOG_DIR=$(WORK)/logs \
         REPORTS_DIR=$(WORK)/reports \
         OBJECTS_DIR=$(WORK)/objects \
         NUM_CORES=$(NUM_CORES) \
         DONT_USE_CELLS='$(DONT_USE)'

.PHONY: all synth floorplan global-place place check image cts grt route eco final \
        check-final views routed-image clean orfs-%

all: place check image route eco final check-final views routed-image

.NOTPARALLEL:

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

# Through global placement and its checks
global-place:
	$(ORFS) 3_3_place_gp

place:
	$(ORFS) place

# Floorplan and scan targets on the placed tile
check: place
	cd $(ROOT) && openroad -exit -no_init -python scripts/check_floorplan.py \
	  --odb $(WORK)/results/3_place.odb --config flow/tile/config.mk

image: place
	cd $(ROOT) && openroad -exit -no_init -python flow/tile/tile_image.py \
	  $(WORK)/results/3_place.odb $(WORK)/reports/vmc_tile_placed.png

# -----------------------------------------------------------------------------
# Clock tree, routing and GDS
# -----------------------------------------------------------------------------

cts:
	$(ORFS) cts

# Through global routing, where congestion and timing are judged first
grt:
	$(ORFS) grt

route:
	$(ORFS) route

final: eco
	$(ORFS) final

# Setup and hold repair on the extracted routed database, once for each
# routing; final then runs again from it. The short paths behind
# lane_rsp_ready take 50 ps of hold slack beyond the margin at their own
# endpoints first, so that the cluster needs no strip hold buffer on that
# pin (flow/scripts/eco_timing.tcl, branch hold).
ECO_STAMP := $(WORK)/results/5_2_route_eco.done

eco: route
	if [ ! -f $(ECO_STAMP) ] || [ $(WORK)/results/5_2_route.odb -nt $(ECO_STAMP) ]; then \
	  cd $(ROOT) && openroad -exit -no_init -python flow/scripts/v1_corner_scan.py \
	    $(WORK)/results/5_2_route.odb $(WORK)/results/5_2_route_v1.txt && \
	  $(ORFS) ECO_STEP=extract \
	    RUN_SCRIPT=$(ROOT)/flow/scripts/eco_timing.tcl RUN_LOG_NAME_STEM=5_2_route_eco_extract run && \
	  $(ORFS) ECO_STEP=repair ECO_SDC_FILE=$(ROOT)/constraints/vmc_tile_func.sdc ECO_V1_CUTS=$(WORK)/results/5_2_route_v1.txt \
	    ECO_MEND_BUFFER=BUFx2_ASAP7_75t_R ECO_MEND_LIMIT=4 \
	    ECO_BRANCH_HOLD_PORTS="lane_rsp_ready lane_rd_valid" ECO_BRANCH_HOLD_EXTRA=50 ECO_BRANCH_HOLD_LIMIT=8 \
	    ECO_REROUTE_ALL=1 \
	    RUN_SCRIPT=$(ROOT)/flow/scripts/eco_timing.tcl RUN_LOG_NAME_STEM=5_2_route_eco_timing run && \
	  cd $(ROOT) && openroad -exit -no_init -python flow/scripts/v1_corner_scan.py \
	    $(WORK)/results/5_2_route.odb $(WORK)/results/5_2_route_eco_v1.txt && \
	  touch $(ECO_STAMP); \
	fi

# Floorplan and scan targets again on the final tile, whose chains were
# reordered after the clock tree
check-final: final
	cd $(ROOT) && openroad -exit -no_init -python scripts/check_floorplan.py \
	  --odb $(WORK)/results/6_final.odb --config flow/tile/config.mk

routed-image: final
	cd $(ROOT) && $(PYTHON_EXE) flow/tile/tile_layout_image.py \
	  $(WORK)/results/6_final.gds $(WORK)/reports/vmc_tile_routed.png

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# One session a corner, since a session with several corners loaded gives
# every view the slow clock-to-output. READY names the commit and the run
# that the views come from (RUN_NAME).
VIEWS     ?= $(WORK)/views
RUN_NAME  ?= $(notdir $(WORK))
VIEW_ORFS  = $(ORFS) TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
               TILE_VIEWS=$(VIEWS) RUN_SCRIPT=$(ROOT)/flow/tile/tile_views.tcl run

views: final
	rm -f $(VIEWS)/READY
	$(VIEW_ORFS) CORNERS=slow    RUN_LOG_NAME_STEM=views_slow
	$(VIEW_ORFS) CORNERS=typical RUN_LOG_NAME_STEM=views_typical
	$(VIEW_ORFS) CORNERS=fast    RUN_LOG_NAME_STEM=views_fast
	printf 'commit %s\nrun    %s\n' "$$(git -C $(ROOT) rev-parse HEAD)" "$(RUN_NAME)" > $(VIEWS)/READY

# Any other ORFS target, for example orfs-do-3_3_place_gp
orfs-%:
	$(ORFS) $*

clean:
	rm -rf $(WORK)
