# release 2.3's timing views, written with derates, against its sign-off, and the two-cluster boundary
# check on them at release 2.3's margins (make recovery-views-check recovery-boundary-check and their
# -fault targets)
# Nothing here builds a view: a missing file fails the check.

# the views of releases 2.3, 2.6 and 2.7 are written with derates, whose reason the SDC gives
ifneq ($(filter recovery crossing handshake hold,$(VARIANT)),)
CLUSTER_VIEWS_SDC = constraints/cluster_recovery/views.sdc
export CLUSTER_VIEWS_SDC
$(foreach corner,$(CLUSTER_CORNERS),$(CLUSTER_VIEWS)/cluster_$(corner).lib): $(call stamps,$(CLUSTER_VIEWS_SDC))
else
unexport CLUSTER_VIEWS_SDC
endif

.PHONY: recovery-views-check recovery-views-check-fault recovery-boundary-check recovery-boundary-check-fault \
  recovery-views-check-before

RECOVERY_VIEW_FOLDER ?= build/cluster_recovery/views
RECOVERY_VIEW_ODB ?= build/cluster_recovery/final.odb
RECOVERY_VIEW_SIGNOFF ?= build/signoff/cluster_recovery
RECOVERY_VIEW_TILE ?= build/tile_spares/views
RECOVERY_VIEW_WORK ?= build/grade_recovery/checks

# setup and hold arcs of every track and stream input, as the chip times them, against sign-off
VIEW_BOUNDS = python3 scripts/view_bounds.py --pnr "$(PNR)" --views $(RECOVERY_VIEW_FOLDER) \
  --tile $(RECOVERY_VIEW_TILE) --odb $(RECOVERY_VIEW_ODB) --signoff $(RECOVERY_VIEW_SIGNOFF) \
  --sdc constraints/cluster_1200/func.sdc

recovery-views-check:
	$(VIEW_BOUNDS) --work $(RECOVERY_VIEW_WORK)/view_bounds

recovery-views-check-fault:
	$(VIEW_BOUNDS) --faults tests/cases/view_bounds_faults.json --work $(RECOVERY_VIEW_WORK)/view_bounds_fault

# neighbouring clusters at the skew bound of flow/recovery/boundary.tcl, and at a planted skew
RECOVERY_BOUNDARY = python3 scripts/boundary_check.py --pnr "$(PNR)" --tile $(RECOVERY_VIEW_TILE) \
  --cluster $(RECOVERY_VIEW_FOLDER) --constraints constraints/cluster_recovery

recovery-boundary-check:
	$(RECOVERY_BOUNDARY) --settings flow/recovery/boundary.tcl --work $(RECOVERY_VIEW_WORK)/boundary

recovery-boundary-check-fault:
	$(RECOVERY_BOUNDARY) --settings tests/cases/boundary_skew_high.tcl --expect-fail \
	  --work $(RECOVERY_VIEW_WORK)/boundary_fault

# release 2.2's views, written without derates, against its own sign-off: the check must fail on the
# views' optimism, not on a missing input (run where release 2.2's sign-off report is at hand)
recovery-views-check-before:
	mkdir -p $(RECOVERY_VIEW_WORK)
	status=0; python3 scripts/view_bounds.py --pnr "$(PNR)" --views build/cluster_metal/views --tile $(RECOVERY_VIEW_TILE) \
	  --odb build/cluster_metal/final.odb --signoff build/signoff/cluster_metal --sdc constraints/cluster_1200/func.sdc \
	  --work $(RECOVERY_VIEW_WORK)/view_bounds_before > $(RECOVERY_VIEW_WORK)/view_bounds_before.txt 2>&1 || status=$$?; \
	grep "^FAIL" $(RECOVERY_VIEW_WORK)/view_bounds_before.txt; tail -n 1 $(RECOVERY_VIEW_WORK)/view_bounds_before.txt; \
	test $$status -ne 0 && grep -q "^FAIL .* the view allows +" $(RECOVERY_VIEW_WORK)/view_bounds_before.txt && \
	! grep -q "missing\|unparsed\|Traceback" $(RECOVERY_VIEW_WORK)/view_bounds_before.txt
