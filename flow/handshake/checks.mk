# release 2.7's own checks, after the grade's (grade-checks): its bench run and that run on release
# 2.6's RTL, the change against its map and release 2.6's layout, and release 2.3's checks of the top's
# layout on the changed top (make VARIANT=handshake handshake-checks)

HANDSHAKE_START = build/cluster_crossing
HANDSHAKE_MAP = handshake/ready.map
HANDSHAKE_SPARE_CLUSTER = --level cluster --def $(CLUSTER_BUILD)/final.def --lef $(KIT_CELL_LEF) $(TILE_VIEWS)/tile.lef \
  --change $(HANDSHAKE_MAP) --before $(HANDSHAKE_START)/final.def --earlier crossing/status.map

.PHONY: handshake-spare-check handshake-spare-check-faults handshake-connect-fault handshake-gds-compare \
  handshake-gds-compare-faults handshake-handoff-spares

handshake-spare-check:
	test "$(VARIANT)" = handshake
	$(SPARE_CHECK) $(HANDSHAKE_SPARE_CLUSTER) --table $(CLUSTER_BUILD)/spares.csv

handshake-spare-check-faults:
	test "$(VARIANT)" = handshake
	$(SPARE_CHECK) $(HANDSHAKE_SPARE_CLUSTER) --faults tests/cases/spare_faults_handshake.json \
	  --work $(CLUSTER_BUILD)/spare_faults

# the spare tables go with the hand-off: the tile's is release 2.1's, the cluster's is written from the
# changed layout by the spare check
handshake-handoff-spares: handshake-spare-check
	$(SPARE_CHECK) $(SPARE_TILE) --table $(TILE_BUILD)/spares.csv
	mkdir -p $(GRADE_HANDOFF)/tile $(GRADE_HANDOFF)/cluster
	cp $(TILE_BUILD)/spares.csv $(GRADE_HANDOFF)/tile/tile_spares.csv
	cp $(CLUSTER_BUILD)/spares.csv $(GRADE_HANDOFF)/cluster/cluster_spares.csv

# the connection stage on a map whose "net now" is wrong for one pin must stop before any change
HANDSHAKE_CONNECT_FAULT = build/handshake_connect_fault

handshake-connect-fault:
	test "$(VARIANT)" = handshake
	rm -rf $(HANDSHAKE_CONNECT_FAULT)
	mkdir -p $(HANDSHAKE_CONNECT_FAULT)
	cp $(CLUSTER_BUILD)/start.odb $(HANDSHAKE_CONNECT_FAULT)/start.odb
	if CLUSTER_BUILD=$(HANDSHAKE_CONNECT_FAULT) METAL_MAP=tests/cases/handshake_map_wrong_net.map $(PNR) \
	    flow/metal/connect.tcl > $(HANDSHAKE_CONNECT_FAULT)/1_connect.log 2>&1; then echo "FAIL the stage went on"; exit 1; fi
	test ! -f $(HANDSHAKE_CONNECT_FAULT)/1_connect.odb
	grep -q 'MISMATCH spare_command_dff0/D is on _01992_, the map says spare_command_zero' \
	  $(HANDSHAKE_CONNECT_FAULT)/1_connect.log
	echo "pass: $$(grep -m 1 MISMATCH $(HANDSHAKE_CONNECT_FAULT)/1_connect.log)"

# the masks: only metal and via layers may differ from release 2.6's GDS
handshake-gds-compare:
	$(MAKE) --no-print-directory GDS_BEFORE=$(HANDSHAKE_START)/final.gds GDS_AFTER=$(CLUSTER_BUILD)/final.gds \
	  GDS_MASKS=$(CLUSTER_BUILD)/masks.txt gds-compare

handshake-gds-compare-faults:
	$(MAKE) --no-print-directory GDS_AFTER=$(CLUSTER_BUILD)/final.gds GDS_FAULTS_WORK=build/handshake_gds_faults \
	  gds-compare-faults

# release 2.3's checks of the top's layout read these folders; its abstract is the reference
HANDSHAKE_LAYOUT_FOLDERS = RECOVERY_CHECKS=build/cluster_handshake/checks \
  RECOVERY_VIEW_FOLDER=build/cluster_handshake/views RECOVERY_VIEW_ODB=build/cluster_handshake/final.odb \
  RECOVERY_VIEW_SIGNOFF=build/signoff/cluster_handshake RECOVERY_VIEW_WORK=build/grade_handshake/checks \
  RECOVERY_POWER_AFTER=build/signoff/cluster_handshake RECOVERY_POWER_AFTER_DEF=build/cluster_handshake/final.def \
  RECOVERY_BASE_HANDOFF=build/grade_recovery/handoff

HANDSHAKE_CHECKS_LIST = bench-handshake bench-handshake-before bench-crossing-monitor upf-clamp-check \
  upf-clamp-check-fault handshake-spare-check handshake-spare-check-faults handshake-handoff-spares \
  handshake-connect-fault handshake-gds-compare handshake-gds-compare-faults recovery-lef-check \
  recovery-lef-check-faults recovery-hold-count recovery-hold-count-fault recovery-band-arrivals recovery-views-check \
  recovery-views-check-fault recovery-boundary-check recovery-boundary-check-fault recovery-power recovery-power-fault

.PHONY: handshake-checks handshake-steps handshake-pictures

handshake-checks:
	test "$(VARIANT)" = handshake
	$(MAKE) VARIANT=recovery grade-handoff
	$(MAKE) VARIANT=crossing cluster-gds
	STEP_LOGS=$(GRADE_WORK)/handshake-steps $(MAKE) --no-print-directory $(HANDSHAKE_LAYOUT_FOLDERS) handshake-steps

handshake-steps:
	scripts/run_steps.sh $(HANDSHAKE_CHECKS_LIST)

# the change on the routed cluster for the documents, release 2.6 and release 2.7 over the same window
# around the spares it uses, drawn from the final DEFs that stand in the two build folders
HANDSHAKE_PICTURE = $(HANDOFF_PYTHON) scripts/metal_picture.py --titles "Release 2.6" "Release 2.7" \
  --tech-lef $(METAL_PICTURE_LEF) --lef $(KIT_CELL_LEF) build/tile_spares/views/tile.lef
HANDSHAKE_PICTURE_WINDOW = 68.0 94.0 84.0 109.0

handshake-pictures:
	mkdir -p doc/images
	$(HANDSHAKE_PICTURE) --map $(HANDSHAKE_MAP) --before $(HANDSHAKE_START)/final.def \
	  --after build/cluster_handshake/final.def --window $(HANDSHAKE_PICTURE_WINDOW) \
	  --png doc/images/cluster_handshake_before.png doc/images/cluster_handshake_after.png

# what every landing runs of release 2.7: its bench as the sign-off command runs it, and its run on both
# RTLs
.PHONY: bench-handshake-signoff ci-handshake

bench-handshake-signoff: $(GRADE_SRC)/patched
	test "$(VARIANT)" = handshake
	$(SIGNOFF) signoff/cluster_handshake.toml --only lock,design,bench --out build/signoff/handshake-bench

ci-handshake:
	$(MAKE) VARIANT=handshake bench-handshake-signoff bench-handshake bench-handshake-before upf-clamp-check \
	  upf-clamp-check-fault
