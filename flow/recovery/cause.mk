# why the top's inputs carry hold buffers: release 2.1's routed top against release 2.0's
RECOVERY_CAUSE = build/recovery_cause

# releases by folder name and build suffix
RECOVERY_CAUSE_RELEASES = 2.1:spares 2.0:1200

# the layouts are read as they stand, never rebuilt from here
RECOVERY_CAUSE_INPUTS = $(foreach release,$(RECOVERY_CAUSE_RELEASES),$(addprefix build/cluster_$(lastword $(subst :, ,$(release)))/,\
  final.odb final.spef 3_2_repair.def views/cluster.v views/cluster_fast.spef) \
  build/tile_$(lastword $(subst :, ,$(release)))/views/tile_fast.spef)

.PHONY: recovery-cause

recovery-cause:
	@for file in $(RECOVERY_CAUSE_INPUTS); do \
	  test -f $$file || { echo "recovery-cause: $$file is missing"; exit 1; }; \
	done
	@set -e; for release in $(RECOVERY_CAUSE_RELEASES); do \
	  name=$${release%%:*}; suffix=$${release##*:}; \
	  mkdir -p $(RECOVERY_CAUSE)/$$name; \
	  echo "recovery-cause: release $$name"; \
	  env -u CLUSTER_BAND CLUSTER_BUILD=build/cluster_$$suffix TILE_BUILD=build/tile_$$suffix \
	    CLUSTER_CONSTRAINTS=constraints/cluster_1200 CAUSE_OUT=$(RECOVERY_CAUSE)/$$name \
	    $(PNR) flow/recovery/cause.tcl > $(RECOVERY_CAUSE)/$$name/cause.log 2>&1 \
	    || { echo "recovery-cause: the tables of $$name failed, see $(RECOVERY_CAUSE)/$$name/cause.log"; exit 1; }; \
	  env -u FLAT_SDC FLAT_MODE=func FLAT_CORNER=fast FLAT_REPORT=$(RECOVERY_CAUSE)/flat_$$name.txt \
	    FLAT_CLUSTER=build/cluster_$$suffix/views FLAT_TILE=build/tile_$$suffix/views \
	    FLAT_CONSTRAINTS=constraints/cluster_1200 \
	    $(PNR) flow/flat_timing.tcl > $(RECOVERY_CAUSE)/flat_$$name.log 2>&1 \
	    || { echo "recovery-cause: the flat timing of $$name failed, see $(RECOVERY_CAUSE)/flat_$$name.log"; exit 1; }; \
	done
	python3 scripts/hold_cause.py --work $(RECOVERY_CAUSE) --old 2.0 --new 2.1 \
	  --old-placement build/cluster_1200/3_2_repair.def --new-placement build/cluster_spares/3_2_repair.def \
	  --out $(RECOVERY_CAUSE)/summary.txt
