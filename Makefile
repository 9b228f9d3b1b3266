# ----------------------------------------------------------------------------
# Makefile
# Cotillion-VMC build, checks and sign-off
# ----------------------------------------------------------------------------

SHELL   := /bin/bash
PYTHON  ?= python3
JOBS    ?= 4
# The cluster's sign-off runs alone but for the views, so it may take more
CLUSTER_JOBS ?= $(JOBS)
SIGNOFF ?= signoff

TILE_RESULTS    := build/flow/tile/results
CLUSTER_RESULTS := build/flow/cluster/results

.PHONY: all ci function function-tile function-cluster \
        tile-place tile-check tile-early cluster-synth cluster-place cluster-early \
        tile-final cluster-final signoff signoff-tile signoff-cluster signoff-tile-run signoff-cluster-run cluster-final-run \
        cluster-eco-start cluster-eco-run signoff-cluster-eco-run \
        own-checks own-checks-cases

all: model function tile-place cluster-place

# ============================================================================
# Reference model
# ============================================================================

include model/Makefile.inc

# ============================================================================
# Function: testbenches and mutants
# ============================================================================

function: function-tile function-cluster

function-tile:
	$(SIGNOFF) run signoff/vmc_tile.toml --only lock,design,bench,coverage,mutants -j $(JOBS) \
	  --out build/signoff/function/vmc_tile

function-cluster:
	$(SIGNOFF) run signoff/vmc_cluster.toml --only lock,design,bench,coverage,mutants -j $(JOBS) \
	  --out build/signoff/function/vmc_cluster

# ============================================================================
# Tile flow
# ============================================================================

tile-place:
	$(MAKE) -C flow/tile place check image

tile-check:
	$(MAKE) -C flow/tile check

tile-early: tile-place
	$(SIGNOFF) run signoff/vmc_tile.toml --early $(TILE_RESULTS)/3_place.odb -j $(JOBS) \
	  --out build/signoff/early/vmc_tile

# ============================================================================
# Cluster flow
# ============================================================================

cluster-synth: tile-place
	$(MAKE) -C flow/cluster views synth

cluster-place: cluster-synth
	$(MAKE) -C flow/cluster place image

cluster-early: cluster-synth
	$(SIGNOFF) run signoff/vmc_cluster.toml --early $(CLUSTER_RESULTS)/1_2_yosys.v -j $(JOBS) \
	  --out build/signoff/early/vmc_cluster

# ============================================================================
# Own checks: simulations, targets and flat timing
# ============================================================================

include sim/Makefile.inc
include checks/Makefile.inc
include views/Makefile.inc

# The own checks but for the targets, which read both sign-off reports
OWN_CHECKS_BESIDE := four-state scan-shift flat-timing port-arrivals tile-budgets wells

own-checks: $(OWN_CHECKS_BESIDE) targets

# Each own check failing on its bad input
own-checks-cases: four-state-bad scan-shift-bad checks-cases

# ============================================================================
# Sign-off: every level from a clean checkout to GDS
# ============================================================================

tile-final:
	$(MAKE) -C flow/tile all

cluster-final: tile-final
	$(MAKE) --no-print-directory cluster-final-run

cluster-final-run:
	$(MAKE) -C flow/cluster views all

signoff-tile: tile-final
	$(MAKE) --no-print-directory signoff-tile-run

signoff-cluster: cluster-final signoff-tile
	$(MAKE) --no-print-directory signoff-cluster-run

# An ECO on a routed cluster: cluster-eco-start keeps the routed database
# that it starts from, the start that signoff/vmc_cluster_eco.toml's frozen
# table names, and is kept once made; cluster-eco-run runs the cluster's ECO
# stage again on that routing with the tile views as they now stand, then
# the final stages. Neither is part of make signoff, which lays the cluster
# out from the start.
ECO_START := build/eco/vmc_cluster_start.odb

cluster-eco-start:
	@test -f build/flow/cluster/results/5_2_route.odb || { echo "cluster-eco-start: no routed cluster"; exit 1; }
	@if [ -f $(ECO_START) ]; then echo "cluster-eco-start: $(ECO_START) kept"; \
	 else mkdir -p $(dir $(ECO_START)) && cp build/flow/cluster/results/5_2_route.odb $(ECO_START); fi

cluster-eco-run: cluster-eco-start
	$(MAKE) -C flow/cluster eco-again

signoff-cluster-eco-run:
	$(SIGNOFF) run signoff/vmc_cluster_eco.toml -j $(CLUSTER_JOBS) -D tile_views=build/flow/tile/views

# The sign-off runs alone, on whatever final databases stand
signoff-tile-run:
	$(SIGNOFF) run signoff/vmc_tile.toml -j $(JOBS)

signoff-cluster-run:
	$(SIGNOFF) run signoff/vmc_cluster.toml -j $(CLUSTER_JOBS) -D tile_views=build/flow/tile/views

# Every level from a clean checkout to its sign-off, the own checks and the
# views. The steps run in four phases, with independent steps side by side
# in each; every phase runs even where an earlier one failed, and the target
# fails if any step did, so that one run lists every miss. The own checks
# run beside the cluster's sign-off, which is most of the third phase, but
# for the targets, which read both sign-off reports and come last. NUM_CORES
# sets the flows' threads, JOBS the sign-off's and CLUSTER_JOBS the
# cluster's sign-off's; for example NUM_CORES=8 JOBS=4 CLUSTER_JOBS=12 on
# 16 cores. SIGNOFF_STEPS sets how many steps of a phase run side by side.
# With 3, release-1.1's own checks queued behind the cluster's sign-off and
# ended 34 minutes after it; the cluster's sign-off took 12 GB and each flat
# timing or budget session up to 5.4 GB (cluster-route-12), so 5 fit in
# 47 GB.
SIGNOFF_STEPS ?= 3
SIGNOFF_PHASE_1 := model function tile-final
SIGNOFF_PHASE_2 := signoff-tile-run cluster-final-run
SIGNOFF_PHASE_3 := signoff-cluster-run views views-cases $(OWN_CHECKS_BESIDE) own-checks-cases
SIGNOFF_PHASE_4 := targets

signoff:
	@status=0; \
	for phase in 1 2 3 4; do \
	  case $$phase in \
	    1) steps="$(SIGNOFF_PHASE_1)";; 2) steps="$(SIGNOFF_PHASE_2)";; \
	    3) steps="$(SIGNOFF_PHASE_3)";; 4) steps="$(SIGNOFF_PHASE_4)";; \
	  esac; \
	  echo "make signoff: phase $$phase: $$steps ($$(date -u +%H:%M))"; \
	  $(MAKE) --no-print-directory -k -j $(SIGNOFF_STEPS) --output-sync=target $$steps || \
	    { echo "make signoff: phase $$phase failed: $$steps"; status=1; }; \
	done; \
	echo "make signoff: ended $$(date -u +%H:%M), status $$status"; \
	exit $$status

# ============================================================================
# Continuous integration
# ============================================================================

# The function runs and the tile flow go side by side: 8 threads for the two
# function runs and 6 for the tile.
ci:
	$(MAKE) -j 4 --output-sync=target ci-steps

ci-steps: model function tile-early cluster-early
