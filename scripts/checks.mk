# Own sign-off checks, for what the signoff command does not measure.
# Included from the top Makefile, after flow/flow.mk and flow/cluster.mk.

OWN_DIR ?= build/own_checks
OWN_THREADS ?= 2
OWN_MODES = func scan_shift
OWN_CORNERS = SS TT FF
STA ?= sta
OWN_STA = $(STA) -no_splash -threads $(OWN_THREADS) -exit
OWN_OPENROAD = $(OPENROAD) -no_init -no_splash -threads $(OWN_THREADS) -exit

# Inputs
# final: the routed levels of the flow, whose one extraction serves every
# corner. signoff: the final netlists and parasitics that a whole signoff run
# writes. place: the placed databases, with parasitics estimated from
# placement, for runs before routing. CORNER in a path stands for each
# corner in turn.
OWN_FROM ?= final
OWN_SIGNOFF_DIR ?= build/signoff
ifeq ($(OWN_FROM),final)
OWN_TILE_DB = $(TILE_DIR)/6_eco.odb
OWN_TILE_NETLIST = $(TILE_DIR)/6_eco.v
OWN_TILE_SPEF = $(TILE_DIR)/6_eco.spef
OWN_CLUSTER_DB = $(CLUSTER_DIR)/6_eco.odb
OWN_CLUSTER_NETLIST = $(CLUSTER_DIR)/6_eco.v
OWN_CLUSTER_SPEF = $(CLUSTER_DIR)/6_eco.spef
OWN_TILE_VIEW = $(TILE_DIR)/views_final/rxbf_tile_CORNER.lib
OWN_CHAINS = scan_chains_cts.txt
else ifeq ($(OWN_FROM),signoff)
OWN_TILE_DB = $(OWN_SIGNOFF_DIR)/rxbf_tile/layout/final.odb
OWN_TILE_NETLIST = $(OWN_SIGNOFF_DIR)/rxbf_tile/layout/final.v
OWN_TILE_SPEF = $(OWN_SIGNOFF_DIR)/rxbf_tile/parasitics/CORNER.spef
OWN_CLUSTER_DB = $(OWN_SIGNOFF_DIR)/rxbf_cluster/layout/final.odb
OWN_CLUSTER_NETLIST = $(OWN_SIGNOFF_DIR)/rxbf_cluster/layout/final.v
OWN_CLUSTER_SPEF = $(OWN_SIGNOFF_DIR)/rxbf_cluster/parasitics/CORNER.spef
OWN_TILE_VIEW = $(TILE_DIR)/views_final/rxbf_tile_CORNER.lib
OWN_CHAINS = scan_chains_cts.txt
else ifeq ($(OWN_FROM),place)
OWN_TILE_DB = $(TILE_DIR)/4_place.odb
OWN_TILE_NETLIST = $(OWN_DIR)/placed/rxbf_tile.v
OWN_TILE_SPEF = $(OWN_DIR)/placed/rxbf_tile_estimate.spef
OWN_CLUSTER_DB = $(CLUSTER_DIR)/4_place.odb
OWN_CLUSTER_NETLIST = $(OWN_DIR)/placed/rxbf_cluster.v
OWN_CLUSTER_SPEF = $(OWN_DIR)/placed/rxbf_cluster_estimate.spef
OWN_TILE_VIEW = $(TILE_DIR)/views/rxbf_tile_CORNER.lib
OWN_PLACED = $(OWN_TILE_NETLIST) $(OWN_CLUSTER_NETLIST)
OWN_ESTIMATED = yes
OWN_CHAINS = scan_chains.txt
else
$(error OWN_FROM is final, signoff or place, not $(OWN_FROM))
endif

# Each script's lines of result, from its log
OWN_RESULTS = grep -E '^(PASS|FAIL|FIGURE|netlists|cells|parasitics|shift timing|scan flops|clocks|tile view|flat timing|clock tree)'

.PHONY: own-checks own-checks-tile own-checks-cluster own-checks-tests \
  four-state-sim flat-timing floorplan-tile scan-sim-tile scan-sim-cluster slvt-tile slvt-cluster clock-tree-tile clock-tree-cluster floorplan-cluster \
  shift-timing-tile shift-timing-cluster \
  test-four-state-sim test-flat-timing test-check-slvt test-check-clock-tree test-check-channels test-check-shift-timing

# The specification's tile utilization is the placed tile's, which
# floorplan-tile holds; signoff holds the final tile's to the goal of
# signoff/rxbf_tile.toml.
own-checks: own-checks-tile own-checks-cluster
own-checks-tile: slvt-tile clock-tree-tile floorplan-tile scan-sim-tile shift-timing-tile
own-checks-cluster: four-state-sim slvt-cluster clock-tree-cluster floorplan-cluster flat-timing scan-sim-cluster shift-timing-cluster
own-checks-tests: test-four-state-sim test-check-slvt test-check-clock-tree test-check-channels test-flat-timing \
  test-check-shift-timing

# Placed levels as netlists with estimated parasitics
# They are written afresh on every call from whatever placement stands. A
# prerequisite on the database would let make rerun the flow up to it.
own_placed = mkdir -p $(@D) && \
  env FLAT_PLACED_DB=$(1) FLAT_WRITE_NETLIST=$@ FLAT_WRITE_SPEF=$(basename $@)_estimate.spef \
    PLATFORM_DIR=$(PLATFORM_DIR) CORNERS=SS \
    $(OWN_OPENROAD) -log $(basename $@).log scripts/flat_timing.tcl > /dev/null

$(OWN_DIR)/placed/rxbf_tile.v: FORCE
	$(call own_placed,$(TILE_DIR)/4_place.odb)

$(OWN_DIR)/placed/rxbf_cluster.v: FORCE
	$(call own_placed,$(CLUSTER_DIR)/4_place.odb)

# Control outputs known after reset, in a four-state simulation
four-state-sim:
	$(PYTHON) scripts/four_state_sim.py --work $(OWN_DIR)/four_state

# SLVT share of each level's own cells
slvt-tile: $(OWN_PLACED)
	$(PYTHON) scripts/check_slvt.py $(OWN_TILE_NETLIST) rxbf_tile

slvt-cluster: $(OWN_PLACED)
	$(PYTHON) scripts/check_slvt.py $(OWN_CLUSTER_NETLIST) rxbf_cluster --block rxbf_tile

# Insertion delay and skew of each level, every corner
clock-tree-tile clock-tree-cluster: clock-tree-%:
	@mkdir -p $(OWN_DIR)/clock_tree
	@failed=0; \
	for corner in $(OWN_CORNERS); do \
	  spef='$(if $(OWN_ESTIMATED),,$(if $(findstring tile,$*),$(OWN_TILE_SPEF),$(OWN_CLUSTER_SPEF)))'; \
	  view='$(OWN_TILE_VIEW)'; \
	  log=$(OWN_DIR)/clock_tree/$*_$$corner.log; \
	  env CLOCK_LEVEL=$* CLOCK_CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) \
	    CLOCK_DB=$(if $(findstring tile,$*),$(OWN_TILE_DB),$(OWN_CLUSTER_DB)) \
	    $${spef:+CLOCK_SPEF=$${spef//CORNER/$$corner}} CLOCK_TILE_VIEW=$${view//CORNER/$$corner} \
	    $(if $(OWN_ESTIMATED),,CLOCK_NETLIST=$(if $(findstring tile,$*),$(OWN_TILE_NETLIST),$(OWN_CLUSTER_NETLIST))) \
	    $(OWN_OPENROAD) scripts/check_clock_tree.tcl > $$log 2>&1 || failed=1; \
	  $(OWN_RESULTS) $$log; \
	done; \
	exit $$failed

# Scan shift through every chain of each level's final netlist, the top's
# chains through the tiles' own. The chains of a layout after the tree are
# those that the tree stage reordered.
scan-sim-tile:
	$(PYTHON) scripts/scan_shift_sim.py tile --database $(OWN_TILE_DB) --chains $(TILE_DIR)/$(OWN_CHAINS) \
	  --work $(OWN_DIR)/scan_tile

scan-sim-cluster:
	$(PYTHON) scripts/scan_shift_sim.py cluster --database $(OWN_CLUSTER_DB) --chains $(CLUSTER_DIR)/$(OWN_CHAINS) \
	  --tile-database $(OWN_TILE_DB) --tile-chains $(TILE_DIR)/$(OWN_CHAINS) --work $(OWN_DIR)/scan_cluster

# Scan shift constraints of each level: every chain hop timed, at SS
shift-timing-tile shift-timing-cluster: shift-timing-%:
	@mkdir -p $(OWN_DIR)/shift_timing
	@view='$(OWN_TILE_VIEW)'; log=$(OWN_DIR)/shift_timing/$*.log; \
	env SHIFT_LEVEL=$* SHIFT_DB=$(if $(findstring tile,$*),$(OWN_TILE_DB),$(OWN_CLUSTER_DB)) \
	  SHIFT_SDC=constraints/rxbf_$*.scan_shift.sdc SHIFT_TILE_VIEW=$${view//CORNER/SS} PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OWN_OPENROAD) scripts/check_shift_timing.tcl > $$log 2>&1; status=$$?; \
	$(OWN_RESULTS) $$log; exit $$status

# Placed tile utilization, pin sides and chains
floorplan-tile:
	$(OPENROAD) -no_splash -threads $(OWN_THREADS) -exit -python scripts/check_floorplan.py tile $(TILE_DIR)/4_place.odb

# Channels between tiles, with the rest of the cluster floorplan
floorplan-cluster:
	$(OPENROAD) -no_splash -threads $(OWN_THREADS) -exit -python scripts/check_floorplan.py cluster $(OWN_CLUSTER_DB)

# Flat timing of both levels, every mode and corner
# The port budgets count from the register nearest the mean clock arrival,
# which sign-off finds among the top's registers, the tiles being views,
# one corner a session. Read flat, the project SDC would take the mean over
# the tiles' registers as well, some 50 ps later on release-1, so each
# mode's SDC is first written for the corner with sign-off's reference
# register (scripts/handoff_sdc.tcl) and flat timing reads that.
flat-timing: $(OWN_PLACED)
	@mkdir -p $(OWN_DIR)/flat_timing
	@failed=0; \
	for mode in $(OWN_MODES); do \
	  for corner in $(OWN_CORNERS); do \
	    tile_spef='$(OWN_TILE_SPEF)'; \
	    cluster_spef='$(OWN_CLUSTER_SPEF)'; \
	    tile_view='$(OWN_TILE_VIEW)'; \
	    sdc=$(OWN_DIR)/flat_timing/rxbf_cluster.$$mode.$$corner.sdc; \
	    log=$(OWN_DIR)/flat_timing/$${mode}_$$corner.log; \
	    env HANDOFF_LEVEL=rxbf_cluster HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	      HANDOFF_NETLIST=$(OWN_CLUSTER_NETLIST) HANDOFF_SPEF=$${cluster_spef//CORNER/$$corner} \
	      HANDOFF_BLOCK_LIBERTY=$${tile_view//CORNER/$$corner} HANDOFF_OUT=$$sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	      $(OWN_STA) scripts/handoff_sdc.tcl > $$log.sdc 2>&1 \
	      || { failed=1; tail -3 $$log.sdc; continue; }; \
	    tail -1 $$log.sdc; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) \
	      FLAT_TILE_NETLIST=$(OWN_TILE_NETLIST) FLAT_TILE_SPEF=$${tile_spef//CORNER/$$corner} \
	      FLAT_CLUSTER_NETLIST=$(OWN_CLUSTER_NETLIST) FLAT_CLUSTER_SPEF=$${cluster_spef//CORNER/$$corner} \
	      FLAT_REPORT=$(OWN_DIR)/flat_timing/$${mode}_$$corner.rpt FLAT_SDC=$$sdc \
	      $(OWN_STA) scripts/flat_timing.tcl > $$log 2>&1 || failed=1; \
	    $(OWN_RESULTS) $$log; \
	  done; \
	done; \
	exit $$failed

# Each check seen to fail on a bad input
test-four-state-sim:
	$(PYTHON) scripts/test_four_state_sim.py $(OWN_DIR)/test_four_state

test-check-slvt: $(OWN_PLACED)
	$(PYTHON) scripts/test_check_slvt.py $(OWN_TILE_NETLIST) rxbf_tile $(OWN_DIR)/test_slvt
	$(PYTHON) scripts/test_check_slvt.py $(OWN_CLUSTER_NETLIST) rxbf_cluster $(OWN_DIR)/test_slvt --block rxbf_tile

test-check-clock-tree:
	cluster_spef='$(if $(OWN_ESTIMATED),,$(OWN_CLUSTER_SPEF))'; view='$(OWN_TILE_VIEW)'; \
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/test_check_clock_tree.py $(OWN_DIR)/test_clock_tree \
	  $(TILE_DIR)/4_place.odb $(OWN_CLUSTER_DB) $${view//CORNER/SS} $${cluster_spef//CORNER/SS}

test-check-shift-timing:
	view='$(OWN_TILE_VIEW)'; \
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/test_check_shift_timing.py $(OWN_DIR)/test_shift_timing tile $(OWN_TILE_DB) && \
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/test_check_shift_timing.py $(OWN_DIR)/test_shift_timing cluster \
	  $(OWN_CLUSTER_DB) $${view//CORNER/SS}

test-check-channels:
	$(PYTHON) scripts/test_check_channels.py $(OWN_CLUSTER_DB) $(OWN_DIR)/test_channels

test-flat-timing: $(OWN_PLACED)
	tile_spef='$(OWN_TILE_SPEF)'; cluster_spef='$(OWN_CLUSTER_SPEF)'; \
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/test_flat_timing.py $(OWN_DIR)/test_flat_timing \
	  $(OWN_TILE_NETLIST) $${tile_spef//CORNER/SS} $(OWN_CLUSTER_NETLIST) $${cluster_spef//CORNER/SS}

# Power by group of cells on the workload at TT, each level
# Only a whole signoff run writes the activity and the figure to compare
# with, so this takes OWN_FROM=signoff. The cluster counts each tile with
# the total of the tile's own line above it.
OWN_POWER_RESULTS = grep -E '^(PASS|FAIL|FIGURE|netlists|parasitics|tile view|power )'

.PHONY: power-breakdown test-power-breakdown

power-breakdown:
	@mkdir -p $(OWN_DIR)/power
	@test '$(OWN_FROM)' = signoff || { echo "FAIL  power-inputs       OWN_FROM is $(OWN_FROM), and only signoff writes the activity"; exit 1; }
	@failed=0; \
	tile_spef='$(OWN_TILE_SPEF)'; cluster_spef='$(OWN_CLUSTER_SPEF)'; view='$(OWN_TILE_VIEW)'; \
	env POWER_LEVEL=tile POWER_NETLIST=$(OWN_TILE_NETLIST) POWER_SPEF=$${tile_spef//CORNER/TT} \
	  POWER_ACTIVITY=$(OWN_SIGNOFF_DIR)/rxbf_tile/activity/activity.tcl \
	  POWER_SIGNOFF_REPORT=$(OWN_SIGNOFF_DIR)/rxbf_tile/report.json PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OWN_STA) scripts/power_breakdown.tcl > $(OWN_DIR)/power/tile.log 2>&1 || failed=1; \
	$(OWN_POWER_RESULTS) $(OWN_DIR)/power/tile.log; \
	tile_mw=$$(awk '$$1 == "FIGURE" && $$2 == "tile_power_total_mw" {print $$3}' $(OWN_DIR)/power/tile.log); \
	env POWER_LEVEL=cluster POWER_NETLIST=$(OWN_CLUSTER_NETLIST) POWER_SPEF=$${cluster_spef//CORNER/TT} \
	  POWER_ACTIVITY=$(OWN_SIGNOFF_DIR)/rxbf_cluster/activity/activity.tcl \
	  POWER_SIGNOFF_REPORT=$(OWN_SIGNOFF_DIR)/rxbf_cluster/report.json PLATFORM_DIR=$(PLATFORM_DIR) \
	  POWER_TILE_VIEW=$${view//CORNER/TT} POWER_TILE_MW=$$tile_mw POWER_WORK_DIR=$(OWN_DIR)/power \
	  $(OWN_STA) scripts/power_breakdown.tcl > $(OWN_DIR)/power/cluster.log 2>&1 || failed=1; \
	$(OWN_POWER_RESULTS) $(OWN_DIR)/power/cluster.log; \
	exit $$failed

test-power-breakdown:
	tile_spef='$(OWN_TILE_SPEF)'; \
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/test_power_breakdown.py $(OWN_DIR)/test_power \
	  $(OWN_TILE_NETLIST) $${tile_spef//CORNER/TT} $(OWN_SIGNOFF_DIR)/rxbf_tile/activity/activity.tcl \
	  $(OWN_SIGNOFF_DIR)/rxbf_tile/report.json
