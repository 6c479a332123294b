# Ocala-RXBF build and checks

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
# --record for a release run whose figures move: sign-off then writes them
# to runs/signoff.csv in place of comparing them
SIGNOFF_RECORD ?=

include flow/flow.mk
include flow/cluster.mk
include flow/backend.mk
include flow/cluster_backend.mk
include scripts/checks.mk

.PHONY: all signoff check check-cluster-function check-tile-function check-flow model-check cases early-tile early-cluster floorplan-check

all: tile-place cluster-place

# Reference model and its cases
model-check:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py

# Function: lock, design, bench and mutants at both levels
check-cluster-function: model-check
	$(SIGNOFF) run signoff/rxbf_cluster.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci_cluster

check-tile-function:
	$(SIGNOFF) run signoff/rxbf_tile.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff/ci_tile

# Early constraint checks: the placed tile and the cluster's synthesised netlist
early-tile: $(TILE_DIR)/4_place.odb
	$(SIGNOFF) run signoff/rxbf_tile.toml -j $(SIGNOFF_JOBS) --early $(TILE_DIR)/4_place.odb --out build/signoff/early_tile

early-cluster: $(CLUSTER_DIR)/1_synth.v
	$(SIGNOFF) run signoff/rxbf_cluster.toml -j $(SIGNOFF_JOBS) --early $(CLUSTER_DIR)/1_synth.v --out build/signoff/early_cluster

# Floorplan and scan targets held to both placed levels and the flow settings
floorplan-check: $(TILE_DIR)/4_place.odb $(CLUSTER_DIR)/4_place.odb
	$(OPENROAD) -no_splash -exit -python scripts/check_floorplan.py tile $(TILE_DIR)/4_place.odb
	$(OPENROAD) -no_splash -exit -python scripts/check_floorplan.py cluster $(CLUSTER_DIR)/4_place.odb
	$(PYTHON) scripts/test_check_floorplan.py $(TILE_DIR)/4_place.odb build/floorplan_check

check-flow:
	$(MAKE) four-state-sim test-four-state-sim
	$(MAKE) early-tile tile-scan-sim
	$(MAKE) tile-views
	$(MAKE) early-cluster floorplan-check CLUSTER_TILE_VIEW_DIR=$(TILE_DIR)/views
	$(MAKE) shift-timing-tile shift-timing-cluster test-check-shift-timing OWN_FROM=place CLUSTER_TILE_VIEW_DIR=$(TILE_DIR)/views

# Everything that CI runs, in three parallel groups
check: check-cluster-function check-tile-function check-flow

# Release: both levels to GDS, the whole sign-off of each, then the own checks
# With make -j2 or more, the tile's sign-off runs beside the cluster's back
# end, which needs only the tile's views and GDS. The cluster's sign-off
# waits for the tile's, whose PASS on the same GDS its levels check reads,
# and which empties its folder when it starts.
.PHONY: signoff-tile signoff-cluster
signoff-tile: tile-gds tile-views-final
	$(SIGNOFF) run signoff/rxbf_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/rxbf_tile

signoff-cluster: signoff-tile cluster-gds cluster-views-final
	$(SIGNOFF) run signoff/rxbf_cluster.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/rxbf_cluster

signoff: signoff-tile signoff-cluster
	$(MAKE) -k own-checks power-breakdown OWN_FROM=signoff
