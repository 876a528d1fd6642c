# Release 2.3's bench: release 2.2's run apb_held on release 2.3's RTL and bench, which read ID's
# version 0x03, and the same RTL under release 2.2's bench, which must fail on ID alone
# (make VARIANT=recovery bench-recovery-id)

RECOVERY_BENCH_WORK = build/recovery_bench
RECOVERY_BENCH_BEFORE = build/grade_metal/src

.PHONY: bench-recovery-id ci-recovery

bench-recovery-id: $(GRADE_SRC)/patched
	test "$(VARIANT)" = recovery
	$(MAKE) VARIANT=metal grade-sources
	rm -rf $(RECOVERY_BENCH_WORK)
	mkdir -p $(RECOVERY_BENCH_WORK)/release-2.3 $(RECOVERY_BENCH_WORK)/bench-2.2
	cp -r $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(RECOVERY_BENCH_WORK)/release-2.3/
	cp -r $(GRADE_SRC)/rtl $(RECOVERY_BENCH_BEFORE)/tb $(RECOVERY_BENCH_WORK)/bench-2.2/
	cd $(RECOVERY_BENCH_WORK)/release-2.3 && $(SIM) -f tb/cluster_tb.f $(METAL_BENCH_RUN) > apb_held.log 2>&1; \
	  tail -n 1 apb_held.log | grep -qx "BENCH PASS" && echo "pass release 2.3: $$(tail -n 2 apb_held.log | head -n 1)"
	cd $(RECOVERY_BENCH_WORK)/bench-2.2 && $(SIM) -f tb/cluster_tb.f $(METAL_BENCH_RUN) > apb_held.log 2>&1; \
	  tail -n 1 apb_held.log | grep -qx "BENCH FAIL" && test "$$(grep -c ': FAIL ' apb_held.log)" = 1 && \
	  grep -q ': FAIL ID is .*5254030c, expected .*5254020c$$' apb_held.log && \
	  echo "pass release 2.2's bench fails on ID alone: $$(grep -m 1 ': FAIL ' apb_held.log)"

# what every landing runs of release 2.3: the bench on its RTL, and its registers against release 2.2's
ci-recovery:
	$(MAKE) VARIANT=recovery bench-recovery-id recovery-equiv recovery-equiv-fault
