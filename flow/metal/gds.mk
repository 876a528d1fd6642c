# release 2.2's masks: the layers in which its cluster GDS differs from release 2.1's, where only
# metal and via layers may differ (make gds-compare gds-compare-faults)

GDS_BEFORE = build/cluster_spares/final.gds
GDS_AFTER = build/cluster_metal/final.gds
GDS_MASKS = build/cluster_metal/masks.txt
GDS_FAULTS_WORK = build/gds_faults

# layer names and the routing stack come from the kit's files that flow/kit.tcl names
GDS_LAYERS = $(HANDOFF_PYTHON) scripts/gds_layers.py --kit flow/kit.tcl --threads 4

.PHONY: gds-compare gds-compare-faults

# the GDS files are no prerequisites, so that a missing one fails here instead of starting a layout
gds-compare:
	$(GDS_LAYERS) --before $(GDS_BEFORE) --after $(GDS_AFTER) --list $(GDS_MASKS)

# planted copies of release 2.2's GDS, each compared with the GDS it was made from
gds-compare-faults:
	$(GDS_LAYERS) --faults tests/cases/gds_layer_faults.json --source $(GDS_AFTER) --work $(GDS_FAULTS_WORK)
