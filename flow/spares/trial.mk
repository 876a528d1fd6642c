# metal-only trial on the spares variant's routed levels, in scratch folders that are discarded
SPARE_TRIAL = build/spare_trial
SPARE_TRIAL_TILE = $(SPARE_TRIAL)/tile
SPARE_TRIAL_CLUSTER = $(SPARE_TRIAL)/cluster

.PHONY: spare-trial spare-trial-tile spare-trial-cluster spare-trial-frozen

ifneq ($(VARIANT),spares)
spare-trial spare-trial-tile spare-trial-cluster spare-trial-frozen:
	@echo "$@ takes the spares variant's layouts: make VARIANT=spares $@"
	@exit 1
else
spare-trial: spare-trial-tile spare-trial-cluster
spare-trial-tile: $(SPARE_TRIAL_TILE)/final.gds
spare-trial-cluster: $(SPARE_TRIAL_CLUSTER)/final.gds

# each level's base layers, pins, pin order and outline held against its routed start
spare-trial-frozen: spare-trial
	$(SIGNOFF) signoff/trial_tile.toml --only frozen --out build/signoff/trial_tile
	$(SIGNOFF) signoff/trial_cluster.toml --only frozen --out build/signoff/trial_cluster

# the routed start is copied, never edited in place
$(SPARE_TRIAL_TILE)/start.odb: $(TILE_BUILD)/final.odb
	mkdir -p $(SPARE_TRIAL_TILE)
	cp $< $@

$(SPARE_TRIAL_CLUSTER)/start.odb: $(CLUSTER_BUILD)/final.odb
	mkdir -p $(SPARE_TRIAL_CLUSTER)
	cp $< $@

$(SPARE_TRIAL_TILE)/final.odb $(SPARE_TRIAL_TILE)/final.def &: $(SPARE_TRIAL_TILE)/start.odb \
    $(call stamps,$(TILE_SETUP) flow/spares/trial.tcl)
	TRIAL_LEVEL=tile TRIAL_DIR=$(SPARE_TRIAL_TILE) $(PNR) flow/spares/trial.tcl > $(SPARE_TRIAL_TILE)/final.log 2>&1

$(SPARE_TRIAL_CLUSTER)/final.odb $(SPARE_TRIAL_CLUSTER)/final.def &: $(SPARE_TRIAL_CLUSTER)/start.odb \
    $(call stamps,$(CLUSTER_SETUP) flow/spares/trial.tcl)
	TRIAL_LEVEL=cluster TRIAL_DIR=$(SPARE_TRIAL_CLUSTER) $(PNR) flow/spares/trial.tcl \
	  > $(SPARE_TRIAL_CLUSTER)/final.log 2>&1

$(SPARE_TRIAL_TILE)/final.gds: $(SPARE_TRIAL_TILE)/final.def $(call stamps,flow/kit.tcl flow/tile/stream.py)
	$(GDS_MERGE) flow/tile/stream.py -rd design=$< -rd output=$@ > $(SPARE_TRIAL_TILE)/final.gds.log 2>&1

$(SPARE_TRIAL_CLUSTER)/final.gds: $(SPARE_TRIAL_CLUSTER)/final.def $(TILE_BUILD)/final.gds $(CLUSTER_TILE_VIEWS) \
    $(call stamps,flow/kit.tcl flow/cluster/stream.py)
	$(GDS_MERGE) flow/cluster/stream.py -rd design=$< -rd tile_lef=$(TILE_BUILD)/views/tile.lef \
	  -rd tile_gds=$(TILE_BUILD)/final.gds -rd output=$@ > $(SPARE_TRIAL_CLUSTER)/final.gds.log 2>&1
endif
