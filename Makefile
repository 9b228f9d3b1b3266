# ----------------------------------------------------------------------------
# Makefile
# Cotillion-VMC build, checks and sign-off
# ----------------------------------------------------------------------------

SHELL   := /bin/bash
PYTHON  ?= python3
JOBS    ?= 4
SIGNOFF ?= signoff

TILE_RESULTS    := build/flow/tile/results
CLUSTER_RESULTS := build/flow/cluster/results

.PHONY: all ci function function-tile function-cluster \
        tile-place tile-check tile-early cluster-synth cluster-place cluster-early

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
	$(SIGNOFF) run signoff/vmc_tile.toml --only lock,design,bench,mutants -j $(JOBS) \
	  --out build/signoff/function/vmc_tile

function-cluster:
	$(SIGNOFF) run signoff/vmc_cluster.toml --only lock,design,bench,mutants -j $(JOBS) \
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
# Continuous integration
# ============================================================================

ci: model function tile-early cluster-early
