CLUSTER_BUILD = build/cluster
CLUSTER_RTL = rtl/common/rtc_pkg.sv \
  $(filter-out rtl/common/rtc_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
  $(sort $(wildcard rtl/cluster/*.sv))
CLUSTER_SDC = constraints/cluster/func.sdc
CLUSTER_SETUP = flow/kit.tcl flow/plan.tcl flow/cluster/setup.tcl flow/cluster/timing.tcl $(CLUSTER_SDC)
CLUSTER_TILE_VIEWS = build/tile/views/tile.lef build/tile/views/tile_slow.lib
CLUSTER_BUMPS = bumps/cluster.csv bumps/cluster_sources.toml

.PHONY: cluster-synth cluster-bumps cluster-floorplan cluster-place cluster-drop

cluster-synth: $(CLUSTER_BUILD)/synth.v
cluster-bumps: $(CLUSTER_BUMPS)
cluster-floorplan: $(CLUSTER_BUILD)/1_floorplan.odb
cluster-place: $(CLUSTER_BUILD)/2_2_detail.odb
cluster-drop: $(CLUSTER_BUILD)/drop.log

# synthesis with the tile as a black box, its ports from its own RTL, and the inner stages
# that guide the equivalence check
$(CLUSTER_BUILD)/synth.v: $(call stamps,$(CLUSTER_RTL) rtl/tile/tile.sv $(CLUSTER_SDC) flow/kit.tcl $(SYNTH_SCRIPT))
	mkdir -p $(CLUSTER_BUILD)
	rm -rf $(CLUSTER_BUILD)/synth_stages
	$(SYNTH) -top cluster -blackbox tile -sdc $(CLUSTER_SDC) -stages $(CLUSTER_BUILD)/synth_stages -output $@ \
	  $(CLUSTER_RTL) rtl/tile/tile.sv > $(CLUSTER_BUILD)/synth.log 2>&1

# bump map and sign-off feed points, committed with their generator
$(CLUSTER_BUMPS) &: $(call stamps,flow/cluster/bumps.tcl flow/kit.tcl flow/plan.tcl flow/cluster/mesh.tcl)
	tclsh flow/cluster/bumps.tcl

$(CLUSTER_BUILD)/1_floorplan.odb: $(CLUSTER_BUILD)/synth.v $(CLUSTER_TILE_VIEWS) $(CLUSTER_BUMPS) \
    $(call stamps,$(CLUSTER_SETUP) flow/cluster/floorplan.tcl flow/cluster/pins.tcl flow/cluster/grid.tcl \
    flow/cluster/mesh.tcl)
	$(PNR) flow/cluster/floorplan.tcl > $(CLUSTER_BUILD)/1_floorplan.log 2>&1

$(CLUSTER_BUILD)/2_1_global.odb: $(CLUSTER_BUILD)/1_floorplan.odb $(call stamps,$(CLUSTER_SETUP) flow/cluster/global.tcl)
	$(PNR) flow/cluster/global.tcl > $(CLUSTER_BUILD)/2_1_global.log 2>&1

$(CLUSTER_BUILD)/2_2_detail.odb: $(CLUSTER_BUILD)/2_1_global.odb $(call stamps,$(CLUSTER_SETUP) flow/cluster/detail.tcl)
	$(PNR) flow/cluster/detail.tcl > $(CLUSTER_BUILD)/2_2_detail.log 2>&1

# static drop on the floorplan, with each tile at its planned power
$(CLUSTER_BUILD)/drop.log: $(CLUSTER_BUILD)/1_floorplan.odb $(CLUSTER_BUMPS) \
    $(call stamps,$(CLUSTER_SETUP) flow/cluster/drop.tcl)
	$(PNR) flow/cluster/drop.tcl > $@.tmp 2>&1
	mv $@.tmp $@
