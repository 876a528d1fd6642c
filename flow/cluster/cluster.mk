# the speed grade's sources, constraints and build folder, as for the tile
CLUSTER_RTL_1100 = rtl/common/rtc_pkg.sv \
  $(filter-out rtl/common/rtc_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/cluster/*.sv))
ifeq ($(GRADE),1100)
CLUSTER_BUILD = build/cluster
CLUSTER_CONSTRAINTS = constraints/cluster
CLUSTER_RTL = $(CLUSTER_RTL_1100)
CLUSTER_TILE_RTL = rtl/tile/tile.sv
# a grade's make that builds release 1.0 for comparison must not pass its pin table on
unexport CLUSTER_PIN_TABLE
else
CLUSTER_BUILD = build/cluster_$(LEVEL_SUFFIX)
CLUSTER_CONSTRAINTS = constraints/cluster_$(GRADE)
CLUSTER_RTL = $(patsubst rtl/%,$(GRADE_SRC)/rtl/%,$(CLUSTER_RTL_1100)) $(addprefix $(GRADE_SRC)/,$(METAL_RTL_ADDED))
CLUSTER_TILE_RTL = $(GRADE_SRC)/rtl/tile/tile.sv
# the west-edge ports where release 1.0's pin placer put them
CLUSTER_PIN_TABLE = flow/cluster/west_pins.csv
export CLUSTER_PIN_TABLE
endif
export CLUSTER_BUILD CLUSTER_CONSTRAINTS
# the incoming band registers of release 2.3, clocked ahead of the tiles, whose layout releases 2.6 and
# 2.7 change
ifneq ($(filter recovery crossing handshake hold,$(VARIANT)),)
CLUSTER_BAND = flow/recovery/band.tcl
export CLUSTER_BAND
else
unexport CLUSTER_BAND
endif
CLUSTER_SDC = $(CLUSTER_CONSTRAINTS)/func.sdc
CLUSTER_SETUP = flow/kit.tcl flow/plan.tcl flow/cluster/setup.tcl flow/cluster/timing.tcl $(CLUSTER_SDC) $(CLUSTER_BAND)
CLUSTER_CORNERS = slow typical fast
# the tile's views and GDS count by content, since the tile's own rules make them
CLUSTER_TILE_VIEWS = $(TILE_BUILD)/views/tile.lef $(foreach corner,$(CLUSTER_CORNERS),$(TILE_BUILD)/views/tile_$(corner).lib)
CLUSTER_BUMPS = bumps/cluster.csv bumps/cluster_sources.toml

CLUSTER_VIEWS = $(CLUSTER_BUILD)/views

.PHONY: cluster-synth cluster-bumps cluster-floorplan cluster-place cluster-drop cluster-cts \
  cluster-global-route cluster-route cluster-final cluster-gds cluster-views

cluster-synth: $(CLUSTER_BUILD)/synth.v
cluster-bumps: $(CLUSTER_BUMPS)
cluster-floorplan: $(CLUSTER_BUILD)/1_floorplan.odb
cluster-place: $(CLUSTER_BUILD)/2_3_place.odb
cluster-drop: $(CLUSTER_BUILD)/drop.log
cluster-cts: $(CLUSTER_BUILD)/3_2_repair.odb
cluster-global-route: $(CLUSTER_BUILD)/4_1_global_route.odb
cluster-route: $(CLUSTER_BUILD)/5_1_route.odb
cluster-final: $(CLUSTER_BUILD)/final.odb
cluster-gds: $(CLUSTER_BUILD)/final.gds
cluster-views: $(CLUSTER_VIEWS)/cluster.lef $(CLUSTER_VIEWS)/cluster.v $(CLUSTER_VIEWS)/cluster.sdc \
  $(foreach corner,$(CLUSTER_CORNERS),$(CLUSTER_VIEWS)/cluster_$(corner).lib $(CLUSTER_VIEWS)/cluster_$(corner).spef)

# synthesis with the tile as a black box, its ports from its own RTL, and the inner stages
# that guide the equivalence check
$(CLUSTER_BUILD)/synth.v: $(call stamps,$(CLUSTER_RTL) $(CLUSTER_TILE_RTL) $(CLUSTER_SDC) flow/kit.tcl $(SYNTH_SCRIPT))
	mkdir -p $(CLUSTER_BUILD)
	rm -rf $(CLUSTER_BUILD)/synth_stages
	$(SYNTH) -top cluster -blackbox tile -sdc $(CLUSTER_SDC) -stages $(CLUSTER_BUILD)/synth_stages -output $@ \
	  $(CLUSTER_RTL) $(CLUSTER_TILE_RTL) > $(CLUSTER_BUILD)/synth.log 2>&1

# bump map and sign-off feed points, committed with their generator
$(CLUSTER_BUMPS) &: $(call stamps,flow/cluster/bumps.tcl flow/kit.tcl flow/plan.tcl flow/cluster/mesh.tcl)
	tclsh flow/cluster/bumps.tcl

# the layout from the floorplan on; releases 2.2 (VARIANT=metal), 2.6 (VARIANT=crossing) and 2.7
# (VARIANT=handshake) and 2.8 (VARIANT=hold) take release 2.1's, 2.3's, 2.6's and 2.7's routed
# cluster and change it in
# flow/metal/metal.mk instead
ifeq ($(filter metal crossing handshake hold,$(VARIANT)),)
$(CLUSTER_BUILD)/1_floorplan.odb: $(CLUSTER_BUILD)/synth.v $(CLUSTER_BUMPS) $(CLUSTER_TILE_VIEWS) \
    $(call stamps,$(CLUSTER_SETUP) flow/cluster/floorplan.tcl flow/cluster/pins.tcl flow/cluster/grid.tcl \
    flow/cluster/mesh.tcl flow/cluster/scan_swap.tcl $(CLUSTER_PIN_TABLE))
	$(PNR) flow/cluster/floorplan.tcl > $(CLUSTER_BUILD)/1_floorplan.log 2>&1

$(CLUSTER_BUILD)/2_1_global.odb: $(CLUSTER_BUILD)/1_floorplan.odb $(call stamps,$(CLUSTER_SETUP) flow/cluster/global.tcl)
	$(PNR) flow/cluster/global.tcl > $(CLUSTER_BUILD)/2_1_global.log 2>&1

# spare groups after global placement, in the spares variant only
ifneq ($(SPARE_LAYOUT),)
CLUSTER_SCAN_FROM = 2_1_spares
else
CLUSTER_SCAN_FROM = 2_1_global
endif

$(CLUSTER_BUILD)/2_1_spares.odb: $(CLUSTER_BUILD)/2_1_global.odb $(call stamps,$(CLUSTER_SETUP) flow/spares.tcl \
    flow/cluster/spares.tcl)
	$(PNR) flow/cluster/spares.tcl > $(CLUSTER_BUILD)/2_1_spares.log 2>&1

$(CLUSTER_BUILD)/2_2_scan.odb: $(CLUSTER_BUILD)/$(CLUSTER_SCAN_FROM).odb $(call stamps,$(CLUSTER_SETUP) \
    flow/cluster/scan.tcl flow/cluster/scan_stitch.tcl)
	SCAN_FROM=$(CLUSTER_SCAN_FROM) $(PNR) flow/cluster/scan.tcl > $(CLUSTER_BUILD)/2_2_scan.log 2>&1

$(CLUSTER_BUILD)/2_3_place.odb: $(CLUSTER_BUILD)/2_2_scan.odb $(call stamps,$(CLUSTER_SETUP) flow/cluster/place.tcl \
    flow/cluster/report.tcl)
	$(PNR) flow/cluster/place.tcl > $(CLUSTER_BUILD)/2_3_place.log 2>&1

# clock trees with the tiles' delay chains, then repair with port budgets that follow them
$(CLUSTER_BUILD)/3_1_cts.odb: $(CLUSTER_BUILD)/2_3_place.odb $(call stamps,$(CLUSTER_SETUP) flow/cluster/cts.tcl \
    flow/cluster/clock_delay.tcl)
	$(PNR) flow/cluster/cts.tcl > $(CLUSTER_BUILD)/3_1_cts.log 2>&1

$(CLUSTER_BUILD)/3_2_repair.odb: $(CLUSTER_BUILD)/3_1_cts.odb $(call stamps,$(CLUSTER_SETUP) flow/cluster/repair.tcl \
    flow/cluster/report.tcl flow/cluster/clock_delay.tcl flow/cluster/tile_margin.tcl)
	$(PNR) flow/cluster/repair.tcl > $(CLUSTER_BUILD)/3_2_repair.log 2>&1

$(CLUSTER_BUILD)/4_1_global_route.odb: $(CLUSTER_BUILD)/3_2_repair.odb $(call stamps,$(CLUSTER_SETUP) \
    flow/cluster/global_route.tcl flow/cluster/report.tcl flow/cluster/clock_delay.tcl)
	$(PNR) flow/cluster/global_route.tcl > $(CLUSTER_BUILD)/4_1_global_route.log 2>&1

$(CLUSTER_BUILD)/5_1_route.odb: $(CLUSTER_BUILD)/4_1_global_route.odb $(call stamps,$(CLUSTER_SETUP) \
    flow/cluster/route.tcl flow/cluster/tile_margin.tcl)
	$(PNR_ROUTE) flow/cluster/route.tcl > $(CLUSTER_BUILD)/5_1_route.log 2>&1

# the tiles' delay chains sized again on the routed wires
$(CLUSTER_BUILD)/5_2_tune.tcl: $(CLUSTER_BUILD)/5_1_route.odb $(call stamps,$(CLUSTER_SETUP) flow/cluster/tune.tcl \
    flow/cluster/clock_delay.tcl)
	$(PNR) flow/cluster/tune.tcl > $(CLUSTER_BUILD)/5_2_tune.log 2>&1

$(CLUSTER_BUILD)/final.odb $(CLUSTER_BUILD)/final.def &: $(CLUSTER_BUILD)/5_2_tune.tcl $(call stamps,$(CLUSTER_SETUP) \
    flow/cluster/final.tcl flow/cluster/report.tcl flow/cluster/clock_delay.tcl)
	$(PNR) flow/cluster/final.tcl > $(CLUSTER_BUILD)/final.log 2>&1
endif

$(CLUSTER_BUILD)/final.gds: $(CLUSTER_BUILD)/final.def $(TILE_BUILD)/final.gds $(CLUSTER_TILE_VIEWS) \
    $(call stamps,flow/kit.tcl flow/cluster/stream.py)
	$(GDS_MERGE) flow/cluster/stream.py -rd design=$(CLUSTER_BUILD)/final.def -rd tile_lef=$(TILE_BUILD)/views/tile.lef \
	  -rd tile_gds=$(TILE_BUILD)/final.gds -rd output=$@ > $(CLUSTER_BUILD)/final.gds.log 2>&1

# hand-off views: abstract, netlist and constraints, then timing and parasitics of each corner
# in a session of its own
$(CLUSTER_VIEWS)/cluster.lef $(CLUSTER_VIEWS)/cluster.v $(CLUSTER_VIEWS)/cluster.sdc &: $(CLUSTER_BUILD)/final.odb \
    $(call stamps,$(CLUSTER_SETUP) flow/cluster/views.tcl)
	mkdir -p $(CLUSTER_VIEWS)
	$(PNR) flow/cluster/views.tcl > $(CLUSTER_VIEWS)/views.log 2>&1

$(CLUSTER_VIEWS)/cluster_%.lib $(CLUSTER_VIEWS)/cluster_%.spef &: $(CLUSTER_BUILD)/final.odb \
    $(call stamps,$(CLUSTER_SETUP) flow/cluster/view_corner.tcl $(CLUSTER_CONSTRAINTS)/views.sdc)
	mkdir -p $(CLUSTER_VIEWS)
	CLUSTER_CORNER=$* $(PNR) flow/cluster/view_corner.tcl > $(CLUSTER_VIEWS)/cluster_$*.log 2>&1

ifeq ($(filter metal crossing handshake hold,$(VARIANT)),)
# static drop on the floorplan, with each tile at its planned power
$(CLUSTER_BUILD)/drop.log: $(CLUSTER_BUILD)/1_floorplan.odb $(CLUSTER_BUMPS) \
    $(call stamps,$(CLUSTER_SETUP) flow/cluster/drop.tcl)
	$(PNR) flow/cluster/drop.tcl > $@.tmp 2>&1
	mv $@.tmp $@
endif
