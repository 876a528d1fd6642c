# release 2.6's own checks, after the grade's (grade-checks): its bench run and that run on release
# 2.3's RTL, the UPF's isolation against the RTL's clamps, the change against its map and release 2.3's
# layout, and release 2.3's checks of the top's layout on the changed top
# (make VARIANT=crossing crossing-checks)

CROSSING_START = build/cluster_recovery
CROSSING_MAP = crossing/status.map
CROSSING_SPARE_CLUSTER = --level cluster --def $(CLUSTER_BUILD)/final.def --lef $(KIT_CELL_LEF) $(TILE_VIEWS)/tile.lef \
  --change $(CROSSING_MAP) --before $(CROSSING_START)/final.def

.PHONY: crossing-spare-check crossing-spare-check-faults crossing-connect-fault crossing-gds-compare \
  crossing-gds-compare-faults crossing-handoff-spares

crossing-spare-check:
	test "$(VARIANT)" = crossing
	$(SPARE_CHECK) $(CROSSING_SPARE_CLUSTER) --table $(CLUSTER_BUILD)/spares.csv

crossing-spare-check-faults:
	test "$(VARIANT)" = crossing
	$(SPARE_CHECK) $(CROSSING_SPARE_CLUSTER) --faults tests/cases/spare_faults_crossing.json \
	  --work $(CLUSTER_BUILD)/spare_faults

# the spare tables go with the hand-off: the tile's is release 2.1's, the cluster's is written from the
# changed layout by the spare check
crossing-handoff-spares: crossing-spare-check
	$(SPARE_CHECK) $(SPARE_TILE) --table $(TILE_BUILD)/spares.csv
	mkdir -p $(GRADE_HANDOFF)/tile $(GRADE_HANDOFF)/cluster
	cp $(TILE_BUILD)/spares.csv $(GRADE_HANDOFF)/tile/tile_spares.csv
	cp $(CLUSTER_BUILD)/spares.csv $(GRADE_HANDOFF)/cluster/cluster_spares.csv

# the connection stage on a map whose "net now" is wrong for one pin must stop before any change
CROSSING_CONNECT_FAULT = build/crossing_connect_fault

crossing-connect-fault:
	test "$(VARIANT)" = crossing
	rm -rf $(CROSSING_CONNECT_FAULT)
	mkdir -p $(CROSSING_CONNECT_FAULT)
	cp $(CLUSTER_BUILD)/start.odb $(CROSSING_CONNECT_FAULT)/start.odb
	if CLUSTER_BUILD=$(CROSSING_CONNECT_FAULT) METAL_MAP=tests/cases/crossing_map_wrong_net.map $(PNR) \
	    flow/metal/connect.tcl > $(CROSSING_CONNECT_FAULT)/1_connect.log 2>&1; then echo "FAIL the stage went on"; exit 1; fi
	test ! -f $(CROSSING_CONNECT_FAULT)/1_connect.odb
	grep -q 'MISMATCH spare_loader_nand0/A is on spare_loader_zero, the map says spare_status_zero' \
	  $(CROSSING_CONNECT_FAULT)/1_connect.log
	echo "pass: $$(grep -m 1 MISMATCH $(CROSSING_CONNECT_FAULT)/1_connect.log)"

# the masks: only metal and via layers may differ from release 2.3's GDS
crossing-gds-compare:
	$(MAKE) --no-print-directory GDS_BEFORE=$(CROSSING_START)/final.gds GDS_AFTER=$(CLUSTER_BUILD)/final.gds \
	  GDS_MASKS=$(CLUSTER_BUILD)/masks.txt gds-compare

crossing-gds-compare-faults:
	$(MAKE) --no-print-directory GDS_AFTER=$(CLUSTER_BUILD)/final.gds GDS_FAULTS_WORK=build/crossing_gds_faults \
	  gds-compare-faults

# release 2.3's checks of the top's layout read these folders; its abstract is the reference
CROSSING_LAYOUT_FOLDERS = RECOVERY_CHECKS=build/cluster_crossing/checks \
  RECOVERY_VIEW_FOLDER=build/cluster_crossing/views RECOVERY_VIEW_ODB=build/cluster_crossing/final.odb \
  RECOVERY_VIEW_SIGNOFF=build/signoff/cluster_crossing RECOVERY_VIEW_WORK=build/grade_crossing/checks \
  RECOVERY_POWER_AFTER=build/signoff/cluster_crossing RECOVERY_POWER_AFTER_DEF=build/cluster_crossing/final.def \
  RECOVERY_BASE_HANDOFF=build/grade_recovery/handoff

CROSSING_CHECKS_LIST = bench-crossing bench-crossing-before upf-clamp-check upf-clamp-check-fault \
  crossing-spare-check crossing-spare-check-faults crossing-handoff-spares crossing-connect-fault crossing-gds-compare \
  crossing-gds-compare-faults recovery-lef-check recovery-lef-check-faults recovery-hold-count recovery-hold-count-fault \
  recovery-band-arrivals recovery-views-check recovery-views-check-fault recovery-boundary-check \
  recovery-boundary-check-fault recovery-power recovery-power-fault

.PHONY: crossing-checks crossing-steps crossing-pictures

crossing-checks:
	test "$(VARIANT)" = crossing
	$(MAKE) VARIANT=recovery grade-handoff
	STEP_LOGS=$(GRADE_WORK)/crossing-steps $(MAKE) --no-print-directory $(CROSSING_LAYOUT_FOLDERS) crossing-steps

crossing-steps:
	scripts/run_steps.sh $(CROSSING_CHECKS_LIST)

# the change on the routed cluster for the documents, release 2.3 and release 2.6 over the same window
# around the status crossing's spares, drawn from the final DEFs that stand in the two build folders
CROSSING_PICTURE = $(HANDOFF_PYTHON) scripts/metal_picture.py --titles "Release 2.3" "Release 2.6" \
  --tech-lef $(METAL_PICTURE_LEF) --lef $(KIT_CELL_LEF) build/tile_spares/views/tile.lef
CROSSING_PICTURE_WINDOW = 68.0 94.0 84.0 109.0

crossing-pictures:
	mkdir -p doc/images
	$(CROSSING_PICTURE) --map $(CROSSING_MAP) --before $(CROSSING_START)/final.def --after build/cluster_crossing/final.def \
	  --window $(CROSSING_PICTURE_WINDOW) --png doc/images/cluster_crossing_before.png doc/images/cluster_crossing_after.png

# what every landing runs of release 2.6: its bench as the sign-off command runs it, its run on both
# RTLs, and the UPF's clamps
.PHONY: bench-crossing-signoff ci-crossing

bench-crossing-signoff: $(GRADE_SRC)/patched
	test "$(VARIANT)" = crossing
	$(SIGNOFF) signoff/cluster_crossing.toml --only lock,design,bench --out build/signoff/crossing-bench

ci-crossing:
	$(MAKE) VARIANT=crossing bench-crossing-signoff bench-crossing bench-crossing-before upf-clamp-check \
	  upf-clamp-check-fault
