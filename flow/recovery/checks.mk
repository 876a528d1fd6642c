# release 2.3's own checks on the routed top
# (make VARIANT=recovery recovery-band-arrivals recovery-hold-count, and their faults)

RECOVERY_CHECKS = build/cluster_recovery/checks

.PHONY: recovery-band-arrivals recovery-band-arrivals-fault recovery-hold-count recovery-hold-count-fault

# band register arrivals at one corner a session: $(1) corner, $(2) layout folder, $(3) limits,
# $(4) planted fault or nothing, $(5) report and log without their suffix
recovery_band = { rm -f $(5).txt; CLUSTER_BUILD=$(2) CLUSTER_CONSTRAINTS=$(CLUSTER_CONSTRAINTS) \
  TILE_BUILD=$(TILE_BUILD) BAND_CORNER=$(1) BAND_LIMITS=$(3) BAND_FAULT=$(4) BAND_REPORT=$(5).txt \
  timeout 900 $(PNR) flow/recovery/band_arrivals.tcl > $(5).log 2>&1; }

RECOVERY_BAND_WORK = $(RECOVERY_CHECKS)/band_$(LEVEL_SUFFIX)

recovery-band-arrivals:
	mkdir -p $(RECOVERY_BAND_WORK)
	status=0; \
	for corner in $(CLUSTER_CORNERS); do \
	  report=$(RECOVERY_BAND_WORK)/$$corner; \
	  $(call recovery_band,$$corner,$(CLUSTER_BUILD),flow/recovery/offset.tcl,,$$report) || status=1; \
	  cat $$report.txt 2>/dev/null || tail -n 5 $$report.log; \
	  grep -q "^PASS band arrivals $$corner:" $$report.txt 2>/dev/null || status=1; \
	done; \
	exit $$status

# The planted faults go on the layout under check, which must pass without them, and each must fail
# at every corner on its own segment alone. Release 2.2's layout, whose incoming registers share the
# outgoing ones' gates, must fail the release's limits at some corner.
RECOVERY_BAND_BASE = $(CLUSTER_BUILD)
RECOVERY_BAND_LIMITS = flow/recovery/offset.tcl
RECOVERY_BAND_BEFORE = build/cluster_metal
RECOVERY_BAND_FAULT_WORK = $(RECOVERY_CHECKS)/band_faults
RECOVERY_BAND_FAULTS = band_incoming_late band_incoming_unclocked band_incoming_renamed
band_incoming_late_expect = u_band_north[1]: offset
band_incoming_unclocked_expect = u_band_south[2]: no clock arrival
band_incoming_renamed_expect = u_band_east[1]: no incoming registers

# $(1) planted case, $(2) corner
recovery_band_fault = \
  report=$(RECOVERY_BAND_FAULT_WORK)/$(1)_$(2); \
  if $(call recovery_band,$(2),$(RECOVERY_BAND_BASE),$(RECOVERY_BAND_LIMITS),tests/cases/$(1).tcl,$$report); \
  then echo "FAIL $(1) passes at $(2)"; exit 1; fi; \
  grep "^FAIL $(2) " $$report.txt; \
  if test "$$(grep -c "^FAIL $(2) " $$report.txt)" != 1 || ! grep -qF "FAIL $(2) $($(1)_expect)" $$report.txt; \
  then echo "FAIL $(1) at $(2) is not caught as $($(1)_expect) alone"; exit 1; fi;

recovery-band-arrivals-fault:
	test -n "$(filter recovery crossing handshake hold,$(VARIANT))"
	mkdir -p $(RECOVERY_BAND_FAULT_WORK)
	failed=0; for corner in $(CLUSTER_CORNERS); do \
	  before=$(RECOVERY_BAND_FAULT_WORK)/before_$$corner; \
	  $(call recovery_band,$$corner,$(RECOVERY_BAND_BEFORE),$(RECOVERY_BAND_LIMITS),,$$before); \
	  grep "^FAIL\|^PASS band" $$before.txt || tail -n 5 $$before.log; \
	  grep -q "^FAIL $$corner mean offset .* below" $$before.txt && failed=1; \
	done; test $$failed = 1 || { echo "FAIL release 2.2's layout passes at every corner"; exit 1; }
	for corner in $(CLUSTER_CORNERS); do \
	  control=$(RECOVERY_BAND_FAULT_WORK)/control_$$corner; \
	  if ! $(call recovery_band,$$corner,$(RECOVERY_BAND_BASE),$(RECOVERY_BAND_LIMITS),,$$control); \
	  then cat $$control.txt; echo "FAIL the layout misses without a fault at $$corner"; exit 1; fi; \
	  $(foreach case,$(RECOVERY_BAND_FAULTS),$(call recovery_band_fault,$(case),$$corner)) \
	done
	@echo "PASS every planted fault fails the band arrival check at every corner"

# hold buffers of the routed top
RECOVERY_HOLD_MAX = 300
RECOVERY_HOLD_WORK = $(RECOVERY_CHECKS)/hold_$(LEVEL_SUFFIX)

recovery-hold-count:
	python3 scripts/hold_groups.py $(CLUSTER_BUILD)/final.def --max $(RECOVERY_HOLD_MAX)

# The layout's own count is the limit here, so that the layout passes and one planted buffer fails
# whatever the count is. A cut copy must fail on reading and not be counted short.
RECOVERY_HOLD_GROUP = track input to band register

recovery-hold-count-fault:
	mkdir -p $(RECOVERY_HOLD_WORK)
	set -e; work=$(RECOVERY_HOLD_WORK); \
	python3 scripts/hold_groups.py $(CLUSTER_BUILD)/final.def > $$work/unplanted.txt; \
	count=$$(sed -n 's/^ *\([0-9]*\)  in all$$/\1/p' $$work/unplanted.txt); \
	group=$$(sed -n 's/^ *\([0-9]*\)  $(RECOVERY_HOLD_GROUP)$$/\1/p' $$work/unplanted.txt); \
	test -n "$$count"; \
	python3 scripts/hold_groups.py $(CLUSTER_BUILD)/final.def --max $$count > $$work/control.txt; \
	tail -n 1 $$work/control.txt; \
	python3 tests/cases/hold_planted.py $(CLUSTER_BUILD)/final.def $$work/planted.def; \
	if python3 scripts/hold_groups.py $$work/planted.def --max $$count > $$work/planted.txt; \
	then cat $$work/planted.txt; echo "FAIL the planted buffer passes"; exit 1; fi; \
	cat $$work/planted.txt; \
	grep -qx "FAIL hold buffers: $$((count + 1)) in all, limit $$count" $$work/planted.txt; \
	grep -qx " *$$(($${group:-0} + 1))  $(RECOVERY_HOLD_GROUP)" $$work/planted.txt; \
	head -c $$(($$(stat -c %s $(CLUSTER_BUILD)/final.def) / 2)) $(CLUSTER_BUILD)/final.def > $$work/cut.def; \
	if python3 scripts/hold_groups.py $$work/cut.def --max $$count; then echo "FAIL the cut DEF passes"; exit 1; fi; \
	rm -f $$work/missing.def; \
	if python3 scripts/hold_groups.py $$work/missing.def --max $$count; \
	then echo "FAIL a missing DEF passes"; exit 1; fi
	@echo "PASS the hold count fails on one planted buffer, a cut DEF and a missing one"

# release 2.2's top, whose track inputs carry most of its 1,400 hold buffers, must fail the count
RECOVERY_HOLD_BEFORE = build/cluster_metal/final.def

recovery-hold-count-before:
	if python3 scripts/hold_groups.py $(RECOVERY_HOLD_BEFORE) --max $(RECOVERY_HOLD_MAX); \
	then echo "FAIL release 2.2's top passes the hold count"; exit 1; fi

# the abstract is release 2.2's in outline, pins and pin order (release 1.0's is grade-lef-check's)
RECOVERY_BASE_HANDOFF = build/grade_metal/handoff

recovery-lef-check:
	$(HANDOFF_PYTHON) scripts/eco_lef_check.py --footprint --before $(RECOVERY_BASE_HANDOFF)/cluster/cluster.lef \
	  --after $(GRADE_HANDOFF)/cluster/cluster.lef

recovery-lef-check-faults:
	$(HANDOFF_PYTHON) scripts/eco_lef_check.py --footprint --before $(RECOVERY_BASE_HANDOFF)/cluster/cluster.lef \
	  --after $(GRADE_HANDOFF)/cluster/cluster.lef --faults tests/cases/lef_footprint_cluster.json \
	  --work $(GRADE_WORK)/lef_faults/recovery

# the spare check of release 2.1 on the new top, whose spare plan is placed again, and the spare tables
# in the hand-off
recovery-spares: spare-check spare-check-faults
	mkdir -p $(GRADE_HANDOFF)/tile $(GRADE_HANDOFF)/cluster
	cp $(TILE_BUILD)/spares.csv $(GRADE_HANDOFF)/tile/tile_spares.csv
	cp $(CLUSTER_BUILD)/spares.csv $(GRADE_HANDOFF)/cluster/cluster_spares.csv

# release 2.3's own checks, after the grade's (grade-checks), on the same layout and views
RECOVERY_CHECKS_LIST = bench-recovery-id recovery-hold-count recovery-hold-count-before recovery-hold-count-fault \
  recovery-band-arrivals recovery-band-arrivals-fault recovery-views-check recovery-views-check-fault \
  recovery-boundary-check recovery-boundary-check-fault recovery-power recovery-power-fault \
  recovery-equiv recovery-equiv-fault recovery-spares recovery-lef-check recovery-lef-check-faults

.PHONY: recovery-checks recovery-steps recovery-hold-count-before recovery-lef-check recovery-lef-check-faults \
  recovery-spares

recovery-checks:
	test "$(VARIANT)" = recovery
	$(MAKE) VARIANT=metal grade-handoff
	STEP_LOGS=$(GRADE_WORK)/recovery-steps $(MAKE) --no-print-directory recovery-steps

recovery-steps:
	scripts/run_steps.sh $(RECOVERY_CHECKS_LIST)

# the top's picture for the documents, drawn from the final DEF
.PHONY: recovery-pictures
recovery-pictures: $(CLUSTER_BUILD)/final.def $(TILE_BUILD)/views/tile.lef flow/picture.tcl
	test "$(VARIANT)" = recovery
	mkdir -p doc/images
	DEF=$(CLUSTER_BUILD)/final.def PICTURE=$(CURDIR)/doc/images/cluster_recovery.png WIDTH=900 \
	  LEFS=$(TILE_BUILD)/views/tile.lef $(PICTURE) > $(CLUSTER_BUILD)/picture.log 2>&1
