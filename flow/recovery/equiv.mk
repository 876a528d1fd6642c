# Release 2.3 against release 2.2 with ID set aside: release 2.2's RTL and the same RTL with
# recovery/rtl.patch alone, each synthesized and proved equal to its own RTL, are compared register by
# register with the clock gates read as enables, because the band's incoming registers move to a gate
# of their own. recovery/id.patch must change one field of ID, and the read data bits of that field alone.

.PHONY: recovery-equiv recovery-equiv-fault recovery-base

RECOVERY_EQUIV_WORK = build/recovery_equiv
RECOVERY_BASE = build/grade_metal/src
RECOVERY_EQUIV_SDC = constraints/cluster_1200/func.sdc
RECOVERY_EQUIV_RTL = $(CLUSTER_RTL_1100) $(filter-out $(CLUSTER_RTL_1100),rtl/common/sync_2ff_no_reset.sv)
RECOVERY_EQUIV_CLOCKS = --clock fab_clk --clock apb_clk
RECOVERY_FAULT_CASES = tests/cases/recovery_faults
RECOVERY_FAULTS = $(basename $(notdir $(wildcard $(RECOVERY_FAULT_CASES)/*.patch)))

# the patches of each copy over release 2.2's RTL
RECOVERY_TREE_PATCHES_release-2.2 =
RECOVERY_TREE_PATCHES_recovery = recovery/rtl.patch
RECOVERY_TREE_PATCHES_release-2.3 = recovery/rtl.patch recovery/id.patch
$(foreach fault,$(RECOVERY_FAULTS),$(eval RECOVERY_TREE_PATCHES_fault-$(fault) = recovery/rtl.patch \
  $(RECOVERY_FAULT_CASES)/$(fault).patch))

recovery-base:
	$(MAKE) VARIANT=metal grade-sources

# a copy, its patches and its netlist, made afresh on every call
recovery-tree-%: recovery-base
	rm -rf $(RECOVERY_EQUIV_WORK)/$*
	mkdir -p $(RECOVERY_EQUIV_WORK)/$*
	cp -r $(RECOVERY_BASE)/rtl $(RECOVERY_EQUIV_WORK)/$*/
	for patch in $(RECOVERY_TREE_PATCHES_$*); do \
	  patch -d $(RECOVERY_EQUIV_WORK)/$* -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	$(SYNTH) -top cluster -blackbox tile -sdc $(RECOVERY_EQUIV_SDC) -stages $(RECOVERY_EQUIV_WORK)/$*/synth_stages \
	  -output $(RECOVERY_EQUIV_WORK)/$*/synth.v $(addprefix $(RECOVERY_EQUIV_WORK)/$*/,$(RECOVERY_EQUIV_RTL) rtl/tile/tile.sv) \
	  > $(RECOVERY_EQUIV_WORK)/$*/synth.log 2>&1

# a copy's netlist against its own RTL, the tile a black box
recovery_own_rtl = python3 scripts/handoff_equiv.py --equiv "$(EQUIV_CHECK)" --netlist $(RECOVERY_EQUIV_WORK)/$(1)/synth.v \
  --work $(RECOVERY_EQUIV_WORK)/$(1)/equiv --box $(RECOVERY_EQUIV_WORK)/$(1)/rtl/tile/tile.sv -- --top cluster \
  $(RECOVERY_EQUIV_CLOCKS) --stages $(RECOVERY_EQUIV_WORK)/$(1)/synth_stages \
  $(addprefix $(RECOVERY_EQUIV_WORK)/$(1)/,$(RECOVERY_EQUIV_RTL))

# release 2.2's netlist against a copy's, registers paired: $(call recovery_pair,COPY)
recovery_pair = $(EQUIV_PAIR) --top cluster --golden $(RECOVERY_EQUIV_WORK)/release-2.2/synth.v \
  --candidate $(RECOVERY_EQUIV_WORK)/$(1)/synth.v --work $(RECOVERY_EQUIV_WORK)/pair_$(1) $(RECOVERY_EQUIV_CLOCKS) \
  --blackbox tile $(addprefix $(RECOVERY_EQUIV_WORK)/release-2.2/,$(RECOVERY_EQUIV_RTL) rtl/tile/tile.sv) \
  > $(RECOVERY_EQUIV_WORK)/pair_$(1).log 2>&1

recovery-equiv: recovery-tree-release-2.2 recovery-tree-recovery recovery-tree-release-2.3
	$(call recovery_own_rtl,release-2.2)
	$(call recovery_own_rtl,recovery)
	$(call recovery_pair,recovery); status=$$?; tail -n 3 $(RECOVERY_EQUIV_WORK)/pair_recovery.log; test $$status -eq 0
	$(call recovery_pair,release-2.3); status=$$?; tail -n 3 $(RECOVERY_EQUIV_WORK)/pair_release-2.3.log; \
	  test $$status -eq 1
	python3 scripts/id_patch_check.py --patch recovery/id.patch --source rtl/cluster/apb_slave.sv \
	  --report $(RECOVERY_EQUIV_WORK)/pair_release-2.3/out/report.json

# each planted fault over recovery/rtl.patch must end in a difference (exit 1), not a pass or no answer
recovery-equiv-fault: recovery-tree-release-2.2 $(addprefix recovery-tree-fault-,$(RECOVERY_FAULTS))
	test -n "$(RECOVERY_FAULTS)"
	failed=0; for fault in $(RECOVERY_FAULTS); do \
	  $(call recovery_pair,fault-$$fault); status=$$?; \
	  tail -n 3 $(RECOVERY_EQUIV_WORK)/pair_fault-$$fault.log; \
	  if [ $$status -eq 1 ]; then echo "pass $$fault: the paired run differs"; \
	  else echo "FAIL $$fault: the paired run ended with exit $$status, not 1"; failed=$$((failed + 1)); fi; \
	done; test $$failed -eq 0
