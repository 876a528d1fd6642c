SHELL := /bin/bash
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

# stages follow the content of their sources, not their dates
STAMP_DIR = build/stamps
stamps = $(addprefix $(STAMP_DIR)/,$(addsuffix .md5,$(1)))

# a stamp is rewritten only when its source file changes content
$(STAMP_DIR)/%.md5: % FORCE
	@mkdir -p $(dir $@)
	@md5sum $* | cmp -s - $@ || md5sum $* > $@

.PHONY: FORCE
FORCE:

# the speed grade: 1100 builds releases 1.0 and 1.1 (fab_clk at 0.909 ns), 1200 release 2.0
# (0.833 ns) from its patched copy of the sources under build/grade_1200
GRADE ?= 1100

# a variant of a grade with its own build folders: VARIANT=spares is release 2.1, the 1.2 GHz
# grade with spare cells; without a variant the grade's own folders are used
VARIANT ?=
# grade; VARIANT=metal is release 2.2, release 2.1's routed cluster changed in its metal and via
# layers alone (build/cluster_metal), over release 2.1's tile (build/tile_spares), untouched;
# VARIANT=recovery is release 2.3, release 2.2's function on a new layout of the top
# (build/cluster_recovery) over the same tile; VARIANT=crossing is release 2.6, release 2.3's routed
# cluster with the status crossing mended in its metal and via layers alone (build/cluster_crossing);
# VARIANT=handshake is release 2.7, release 2.6's routed cluster with both crossings waiting for the
# fab_clk side's readiness, changed the same way (build/cluster_handshake); VARIANT=hold is release 2.8,
# release 2.7's routed cluster with both crossings held after an apb_clk reset until the fab_clk side
# has been seen not ready, changed the same way (build/cluster_hold)
ifeq ($(VARIANT),spares)
override GRADE := 1200
LEVEL_SUFFIX = spares
else ifeq ($(VARIANT),metal)
override GRADE := 1200
LEVEL_SUFFIX = metal
else ifeq ($(VARIANT),recovery)
override GRADE := 1200
LEVEL_SUFFIX = recovery
else ifeq ($(VARIANT),crossing)
override GRADE := 1200
LEVEL_SUFFIX = crossing
else ifeq ($(VARIANT),handshake)
override GRADE := 1200
LEVEL_SUFFIX = handshake
else ifeq ($(VARIANT),hold)
override GRADE := 1200
LEVEL_SUFFIX = hold
else ifeq ($(VARIANT),)
LEVEL_SUFFIX = $(GRADE)
else
$(error VARIANT is spares, metal, recovery, crossing, handshake, hold or empty, not $(VARIANT))
endif
# the layouts with spare cells, and the tile's level and sources: releases 2.2, 2.3, 2.6 to 2.8 keep
# release 2.1's tile
SPARE_LAYOUT = $(filter spares metal recovery crossing handshake hold,$(VARIANT))
ifneq ($(filter metal recovery crossing handshake hold,$(VARIANT)),)
TILE_SUFFIX = spares
GRADE_SRC = build/grade_$(VARIANT)/src
TILE_SRC = build/grade_$(GRADE)/src
else
TILE_SUFFIX = $(LEVEL_SUFFIX)
GRADE_SRC = build/grade_$(GRADE)/src
TILE_SRC = $(GRADE_SRC)
endif
# release 2.2's patches over the grade's sources (RTL with the bench's model, then the bench's cases),
# and the file that its RTL patch adds
METAL_PATCHES = metal/rtl.patch $(wildcard metal/tb.patch)
METAL_RTL_ADDED = $(if $(filter metal recovery crossing handshake hold,$(VARIANT)),rtl/common/sync_2ff_no_reset.sv)
# release 2.3's over release 2.2's: the band's incoming clock gates, ID, and the bench's ID
RECOVERY_PATCHES = recovery/rtl.patch recovery/id.patch recovery/tb.patch
# release 2.6's over release 2.3's: the status crossing, ID, and the bench's model and cases
CROSSING_PATCHES = crossing/rtl.patch crossing/id.patch $(wildcard crossing/tb.patch)
# release 2.7's over release 2.6's: both crossings' readiness, ID, and the bench's model and cases
HANDSHAKE_PATCHES = handshake/rtl.patch handshake/id.patch $(wildcard handshake/tb.patch)
# release 2.8's over release 2.7's: the apb_clk reset's hold, ID, and the bench's model and cases
HOLD_PATCHES = hold/rtl.patch hold/id.patch $(wildcard hold/tb.patch)

include tools/tools.mk
include flow/tile/tile.mk
include flow/cluster/cluster.mk
include tests/sim/sim.mk
include flow/handoff/handoff.mk
include flow/eco/eco.mk
include flow/grade/grade.mk
include flow/grade/checks.mk
include flow/grade/spares.mk
include flow/spares/trial.mk
include flow/metal/metal.mk
include flow/metal/picture.mk
include flow/metal/bench.mk
include flow/metal/gds.mk
include flow/metal/spares.mk
include flow/recovery/cause.mk
include flow/recovery/views.mk
include flow/recovery/power.mk
include flow/recovery/equiv.mk
include flow/recovery/checks.mk
include flow/recovery/bench.mk
include flow/crossing/checks.mk
include flow/crossing/upf.mk
include flow/crossing/bench.mk
include flow/handshake/checks.mk
include flow/handshake/bench.mk
include flow/hold/checks.mk
include flow/hold/bench.mk
include dft/dft.mk

# every stage writes its DEF beside its database
$(TILE_BUILD)/%.def: $(TILE_BUILD)/%.odb ;
$(CLUSTER_BUILD)/%.def: $(CLUSTER_BUILD)/%.odb ;

SIGNOFF = signoff run

.PHONY: all lock bench-tile bench-cluster function-tile function-cluster early-tile early-cluster \
  check-floorplan-tile check-floorplan-cluster check-floorplan-faults ci pictures flat-timing \
  flat-timing-fault measure-targets measure-targets-fault signoff release bench-contexts-7 handoff bench-apb-held

all: tile-place cluster-place

# function checks on the sources
lock:
	signoff lock

bench-tile:
	$(SIGNOFF) signoff/tile.toml --only lock,design,bench --out build/signoff/tile-bench

bench-cluster:
	$(SIGNOFF) signoff/cluster.toml --only lock,design,bench --out build/signoff/cluster-bench

# the bench, its coverage and mutants, as every landing runs them since the RTL freeze
function-tile:
	$(SIGNOFF) signoff/tile.toml --only lock,design,bench,coverage,mutants --out build/signoff/tile-function

function-cluster:
	$(SIGNOFF) signoff/cluster.toml --only lock,design,bench,coverage,mutants --out build/signoff/cluster-function

# constraints and taps before routing
early-tile: build/tile/2_3_place.def
	$(SIGNOFF) signoff/tile.toml --early build/tile/2_3_place.def

early-cluster: build/cluster/2_3_place.def
	$(SIGNOFF) signoff/cluster.toml --early build/cluster/2_3_place.def

# floorplan and scan targets
KIT_CELL_LEF = $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

check-floorplan-tile: build/tile/2_3_place.def
	python3 scripts/check_floorplan.py tile --placed build/tile/2_3_place.def \
	  --floorplan build/tile/1_floorplan.def --settings $(wildcard flow/tile/*.tcl)

check-floorplan-cluster: build/cluster/2_3_place.def build/tile/views/tile.lef
	python3 scripts/check_floorplan.py cluster --placed build/cluster/2_3_place.def --bumps bumps/cluster.csv \
	  --lef $(KIT_CELL_LEF) build/tile/views/tile.lef --settings $(wildcard flow/cluster/*.tcl)

check-floorplan-faults: build/tile/2_3_place.def build/cluster/2_3_place.def
	python3 tests/floorplan_faults.py

# flat timing across both levels, and the same check seen failing on planted constraints
flat-timing: build/tile/views/tile.v build/cluster/views/cluster.v
	python3 scripts/flat_timing.py --pnr "$(PNR)"

flat-timing-fault: build/tile/views/tile.v build/cluster/views/cluster.v
	python3 scripts/flat_timing.py --pnr "$(PNR)" --fault tests/cases/flat_fast_clock.sdc --expect register_setup \
	  --work build/flat_fault/fast_clock
	python3 scripts/flat_timing.py --pnr "$(PNR)" --fault tests/cases/flat_spine_hold.sdc --expect spine_hold \
	  --work build/flat_fault/spine_hold

# track timing between neighbouring clusters from the cluster's views, and the same check seen
# failing on a planted skew
.PHONY: boundary-check boundary-check-fault
BOUNDARY_VIEWS = build/cluster/views/cluster.lef build/cluster/views/cluster.v \
  $(foreach corner,slow fast,build/cluster/views/cluster_$(corner).lib build/cluster/views/cluster_$(corner).spef)

boundary-check: $(BOUNDARY_VIEWS)
	python3 scripts/boundary_check.py --pnr "$(PNR)"

boundary-check-fault: $(BOUNDARY_VIEWS)
	python3 scripts/boundary_check.py --pnr "$(PNR)" --skew tests/cases/boundary_skew_high.tcl --expect-fail \
	  --work build/boundary_fault

# targets the sign-off command does not measure
measure-targets: build/tile/final.def build/cluster/final.def
	python3 scripts/measure_targets.py --tile-def build/tile/final.def --cluster-def build/cluster/final.def \
	  --tile-report build/signoff/tile/report.json --cluster-report build/signoff/cluster/report.json

# the same on a planted report whose fabric rail drops too far: it must fail
measure-targets-fault: build/tile/final.def build/cluster/final.def
	! python3 scripts/measure_targets.py --tile-def build/tile/final.def --cluster-def build/cluster/final.def \
	  --tile-report tests/cases/measure_high_drop.json --cluster-report tests/cases/measure_high_drop.json

# both levels from a clean checkout to GDS, the sign-off command at each level, then the own checks
signoff:
	$(MAKE) tile-gds tile-views
	$(SIGNOFF) $(SIGNOFF_FLAGS) signoff/tile.toml
	$(MAKE) cluster-gds cluster-views
	$(SIGNOFF) $(SIGNOFF_FLAGS) signoff/cluster.toml
	$(MAKE) handoff
	scripts/run_steps.sh check-floorplan-tile check-floorplan-cluster check-floorplan-faults flat-timing \
	  flat-timing-fault boundary-check boundary-check-fault sim-gates sim-faults measure-targets measure-targets-fault \
	  handoff-check handoff-check-faults handoff-equiv handoff-equiv-fault handoff-supplies handoff-supplies-fault \
	  handoff-liberty handoff-liberty-fault handoff-boundary

# the same with the release bars, which also compare the figures with runs/signoff.csv
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

# Release 1.1: release 1.0's layouts from the committed files, the tile signed off for the cluster's
# levels check, then the ECO on the cluster, its sign-off, its hand-off and the own checks on it.
.PHONY: eco eco-release
eco:
	$(MAKE) tile-gds tile-views
	$(SIGNOFF) $(SIGNOFF_FLAGS) signoff/tile.toml
	$(MAKE) cluster-gds cluster-views handoff
	$(MAKE) eco-gds eco-views
	$(SIGNOFF) $(SIGNOFF_FLAGS) signoff/cluster_eco.toml
	$(MAKE) eco-handoff
	$(MAKE) eco-checks

eco-release:
	$(MAKE) eco SIGNOFF_FLAGS=--release

# what every landing runs
ci:
	scripts/run_steps.sh lock function-tile function-cluster bench-contexts-7 bench-eco tile-place tile-equiv-place early-tile \
	  check-floorplan-tile cluster-place early-cluster check-floorplan-cluster check-floorplan-faults ci-1200 \
	  ci-spares ci-metal ci-recovery ci-crossing ci-handshake ci-hold ci-dft

# layout pictures for the documents, drawn from the final DEF
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl

pictures: build/tile/final.def build/cluster/final.def build/tile/views/tile.lef flow/picture.tcl
	mkdir -p doc/images
	DEF=build/tile/final.def PICTURE=$(CURDIR)/doc/images/tile.png RESOLUTION=0.16 LEFS= $(PICTURE) > build/tile/picture.log 2>&1
	DEF=build/cluster/final.def PICTURE=$(CURDIR)/doc/images/cluster.png RESOLUTION=0.5 LEFS=build/tile/views/tile.lef \
	  $(PICTURE) > build/cluster/picture.log 2>&1

# the testbench and model at an odd context count, in the simulator
BENCH_RUNS = workload config sync resets power

bench-contexts-7:
	mkdir -p build/bench7
	for run in $(BENCH_RUNS); do \
	  $(SIM) -f tb/cluster_tb.f +define+RTC_CONTEXTS=7 --top cluster_tb --seed 1 +test=$$run +period_ns=0.909 \
	    > build/bench7/$$run.log 2>&1 || exit 1; \
	  tail -n 1 build/bench7/$$run.log | grep -qx "BENCH PASS" || exit 1; \
	done

# A standby command pending when fab_rst_n falls, with apb_clk stopped from the write until after
# the wake, is applied after the wake where the specification drops it. This run shows that miss
# and fails; it is not part of the sign-off bench (Verification, Known misses).
bench-apb-held:
	mkdir -p build/bench-apb-held
	$(SIM) -f tb/cluster_tb.f --top cluster_tb --seed 1 +test=apb_held +period_ns=0.909 \
	  > build/bench-apb-held/apb_held.log 2>&1; status=$$?; tail -n 3 build/bench-apb-held/apb_held.log; \
	  tail -n 1 build/bench-apb-held/apb_held.log | grep -qx "BENCH PASS" && test $$status -eq 0

# hand-off views of both levels, named for chip integration
HANDOFF = build/handoff
HANDOFF_PYTHON = $(or $(PYTHON_EXE),python3)

handoff: tile-gds tile-views cluster-gds cluster-views
	python3 scripts/handoff_views.py --build build --out $(HANDOFF)

# own checks of the hand-off as it stands, without building it; each step is a target of its own
.PHONY: handoff-check handoff-check-faults handoff-check-lef-tile handoff-check-lef-cluster handoff-check-bumps
HANDOFF_CHECKS += handoff-check-lef-tile handoff-check-lef-cluster handoff-check-bumps

handoff-check:
	scripts/run_steps.sh $(HANDOFF_CHECKS)

handoff-check-lef-tile:
	$(HANDOFF_PYTHON) scripts/handoff_lef.py tile --handoff $(HANDOFF)

handoff-check-lef-cluster:
	$(HANDOFF_PYTHON) scripts/handoff_lef.py cluster --handoff $(HANDOFF)

# the bump map against the feed points that the drop analysis and sign-off read
handoff-check-bumps:
	$(HANDOFF_PYTHON) scripts/handoff_bumps.py --handoff $(HANDOFF) --sources bumps/cluster_sources.toml

# the same checks on planted faults: each must fail
handoff-check-faults:
	$(HANDOFF_PYTHON) scripts/handoff_faults.py --handoff $(HANDOFF) --sources bumps/cluster_sources.toml \
	  --work $(HANDOFF_WORK)/handoff_faults
