# release 2.8's own checks, after the grade's (grade-checks): its bench run and that run on release
# 2.7's RTL, the change against its map and release 2.7's layout, and release 2.3's checks of the top's
# layout on the changed top (make VARIANT=hold hold-checks)

HOLD_START = build/cluster_handshake
HOLD_MAP = hold/hold.map
HOLD_SPARE_CLUSTER = --level cluster --def $(CLUSTER_BUILD)/final.def --lef $(KIT_CELL_LEF) $(TILE_VIEWS)/tile.lef \
  --change $(HOLD_MAP) --before $(HOLD_START)/final.def --earlier crossing/status.map handshake/ready.map

.PHONY: hold-spare-check hold-spare-check-faults hold-connect-fault hold-gds-compare \
  hold-gds-compare-faults hold-handoff-spares

hold-spare-check:
	test "$(VARIANT)" = hold
	$(SPARE_CHECK) $(HOLD_SPARE_CLUSTER) --table $(CLUSTER_BUILD)/spares.csv

hold-spare-check-faults:
	test "$(VARIANT)" = hold
	$(SPARE_CHECK) $(HOLD_SPARE_CLUSTER) --faults tests/cases/spare_faults_hold.json \
	  --work $(CLUSTER_BUILD)/spare_faults

# the spare tables go with the hand-off: the tile's is release 2.1's, the cluster's is written from the
# changed layout by the spare check
hold-handoff-spares: hold-spare-check
	$(SPARE_CHECK) $(SPARE_TILE) --table $(TILE_BUILD)/spares.csv
	mkdir -p $(GRADE_HANDOFF)/tile $(GRADE_HANDOFF)/cluster
	cp $(TILE_BUILD)/spares.csv $(GRADE_HANDOFF)/tile/tile_spares.csv
	cp $(CLUSTER_BUILD)/spares.csv $(GRADE_HANDOFF)/cluster/cluster_spares.csv

# the connection stage on a map whose "net now" is wrong for one pin must stop before any change
HOLD_CONNECT_FAULT = build/hold_connect_fault

hold-connect-fault:
	test "$(VARIANT)" = hold
	rm -rf $(HOLD_CONNECT_FAULT)
	mkdir -p $(HOLD_CONNECT_FAULT)
	cp $(CLUSTER_BUILD)/start.odb $(HOLD_CONNECT_FAULT)/start.odb
	if CLUSTER_BUILD=$(HOLD_CONNECT_FAULT) METAL_MAP=tests/cases/hold_map_wrong_net.map $(PNR) \
	    flow/metal/connect.tcl > $(HOLD_CONNECT_FAULT)/1_connect.log 2>&1; then echo "FAIL the stage went on"; exit 1; fi
	test ! -f $(HOLD_CONNECT_FAULT)/1_connect.odb
	grep -q 'MISMATCH spare_loader_dff1/D is on fab_ready_next, the map says spare_loader_zero' \
	  $(HOLD_CONNECT_FAULT)/1_connect.log
	echo "pass: $$(grep -m 1 MISMATCH $(HOLD_CONNECT_FAULT)/1_connect.log)"

# the masks: only metal and via layers may differ from release 2.6's GDS
hold-gds-compare:
	$(MAKE) --no-print-directory GDS_BEFORE=$(HOLD_START)/final.gds GDS_AFTER=$(CLUSTER_BUILD)/final.gds \
	  GDS_MASKS=$(CLUSTER_BUILD)/masks.txt gds-compare

hold-gds-compare-faults:
	$(MAKE) --no-print-directory GDS_AFTER=$(CLUSTER_BUILD)/final.gds GDS_FAULTS_WORK=build/hold_gds_faults \
	  gds-compare-faults

# release 2.3's checks of the top's layout read these folders; its abstract is the reference
HOLD_LAYOUT_FOLDERS = RECOVERY_CHECKS=build/cluster_hold/checks \
  RECOVERY_VIEW_FOLDER=build/cluster_hold/views RECOVERY_VIEW_ODB=build/cluster_hold/final.odb \
  RECOVERY_VIEW_SIGNOFF=build/signoff/cluster_hold RECOVERY_VIEW_WORK=build/grade_hold/checks \
  RECOVERY_POWER_AFTER=build/signoff/cluster_hold RECOVERY_POWER_AFTER_DEF=build/cluster_hold/final.def \
  RECOVERY_BASE_HANDOFF=build/grade_recovery/handoff

HOLD_CHECKS_LIST = bench-hold bench-hold-before bench-hold-monitor upf-clamp-check \
  upf-clamp-check-fault hold-spare-check hold-spare-check-faults hold-handoff-spares \
  hold-connect-fault hold-gds-compare hold-gds-compare-faults recovery-lef-check \
  recovery-lef-check-faults recovery-hold-count recovery-hold-count-fault recovery-band-arrivals recovery-views-check \
  recovery-views-check-fault recovery-boundary-check recovery-boundary-check-fault recovery-power recovery-power-fault

.PHONY: hold-checks hold-steps hold-pictures

hold-checks:
	test "$(VARIANT)" = hold
	$(MAKE) VARIANT=recovery grade-handoff
	$(MAKE) VARIANT=handshake cluster-gds
	STEP_LOGS=$(GRADE_WORK)/hold-steps $(MAKE) --no-print-directory $(HOLD_LAYOUT_FOLDERS) hold-steps

hold-steps:
	scripts/run_steps.sh $(HOLD_CHECKS_LIST)

# the change on the routed cluster for the documents, release 2.7 and release 2.8 over the same window
# around the spares it uses, drawn from the final DEFs that stand in the two build folders
HOLD_PICTURE = $(HANDOFF_PYTHON) scripts/metal_picture.py --titles "Release 2.7" "Release 2.8" \
  --tech-lef $(METAL_PICTURE_LEF) --lef $(KIT_CELL_LEF) build/tile_spares/views/tile.lef
HOLD_PICTURE_WINDOW = 8.0 94.0 84.0 110.0

hold-pictures:
	mkdir -p doc/images
	$(HOLD_PICTURE) --map $(HOLD_MAP) --before $(HOLD_START)/final.def \
	  --after build/cluster_hold/final.def --window $(HOLD_PICTURE_WINDOW) \
	  --png doc/images/cluster_hold_before.png doc/images/cluster_hold_after.png

# what every landing runs of release 2.8: its bench as the sign-off command runs it, and its run on both
# RTLs
.PHONY: bench-hold-signoff ci-hold

bench-hold-signoff: $(GRADE_SRC)/patched
	test "$(VARIANT)" = hold
	$(SIGNOFF) signoff/cluster_hold.toml --only lock,design,bench --out build/signoff/hold-bench

ci-hold:
	$(MAKE) VARIANT=hold bench-hold-signoff bench-hold bench-hold-before upf-clamp-check \
	  upf-clamp-check-fault
