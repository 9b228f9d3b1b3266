# -----------------------------------------------------------------------------
# Makefile
# Runs the ORFS flow of the vmc_tile partition
# -----------------------------------------------------------------------------

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
WORK      ?= $(ROOT)/build/flow/tile
NUM_CORES ?= 6

ifeq ($(FLOW_HOME),)
  $(error FLOW_HOME must name the ORFS flow directory)
endif

# DFFHQx4 and DFFLQx4 have no scan twin, and SDFH, SDFL and ICG are freed
# for sizing. The platform sets this list itself, so it goes on the command
# line, where it wins.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*

ORFS = cd $(ROOT) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(ROOT)/flow/tile/config.mk \
         WORK_HOME=$(WORK) \
         RESULTS_DIR=$(WORK)/results \
         LOG_DIR=$(WORK)/logs \
         REPORTS_DIR=$(WORK)/reports \
         OBJECTS_DIR=$(WORK)/objects \
         NUM_CORES=$(NUM_CORES) \
         DONT_USE_CELLS='$(DONT_USE)'

.PHONY: all synth floorplan global-place place check image clean orfs-%

all: place check image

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

# Any other ORFS target, for example orfs-do-3_3_place_gp
orfs-%:
	$(ORFS) $*

clean:
	rm -rf $(WORK)
