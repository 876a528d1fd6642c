SHELL := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

# stages follow the content of their sources, not their dates
STAMP_DIR = build/stamps
stamps = $(addprefix $(STAMP_DIR)/,$(addsuffix .md5,$(1)))

$(STAMP_DIR)/%.md5: FORCE
	@mkdir -p $(dir $@)
	@md5sum $* | cmp -s - $@ || md5sum $* > $@

.PHONY: FORCE
FORCE:

include tools/tools.mk
include flow/tile/tile.mk
include flow/cluster/cluster.mk
include tests/sim/sim.mk

SIGNOFF = signoff run

.PHONY: all bench lock early-tile early-cluster check-floorplan-tile check-floorplan-cluster \
  check-floorplan-faults ci

all: tile-place cluster-place

# function checks on the sources
lock:
	signoff lock

bench-tile:
	$(SIGNOFF) signoff/tile.toml --only lock,design,bench --out build/signoff/tile-bench

bench-cluster:
	$(SIGNOFF) signoff/cluster.toml --only lock,design,bench --out build/signoff/cluster-bench

mutants-tile:
	$(SIGNOFF) signoff/tile.toml --only mutants --out build/signoff/tile-mutants

mutants-cluster:
	$(SIGNOFF) signoff/cluster.toml --only mutants --out build/signoff/cluster-mutants

# constraints and taps before routing
early-tile: build/tile/2_3_place.def
	$(SIGNOFF) signoff/tile.toml --early build/tile/2_3_place.def

early-cluster: build/cluster/synth.v
	$(SIGNOFF) signoff/cluster.toml --early build/cluster/synth.v

# floorplan and scan targets
check-floorplan-tile: build/tile/2_3_place.def
	python3 scripts/check_floorplan.py tile --placed build/tile/2_3_place.def \
	  --floorplan build/tile/1_floorplan.def --settings $(wildcard flow/tile/*.tcl)

check-floorplan-faults: build/tile/2_3_place.def
	python3 tests/floorplan_faults.py

ci:
	scripts/run_steps.sh lock bench-tile bench-cluster tile-place check-floorplan-tile \
	  check-floorplan-faults early-tile early-cluster
