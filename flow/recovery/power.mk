# release 2.3's workload power by part and its standby leakage, and against release 2.2's, from the
# sign-off runs (make recovery-power recovery-power-compare recovery-power-fault)

POWER_BREAKDOWN = python3 scripts/power_breakdown.py --upf upf/cluster.upf
RECOVERY_POWER_BEFORE = build/signoff/cluster_metal
RECOVERY_POWER_BEFORE_DEF = build/cluster_metal/final.def
RECOVERY_POWER_AFTER = build/signoff/cluster_recovery
RECOVERY_POWER_AFTER_DEF = build/cluster_recovery/final.def

.PHONY: recovery-power recovery-power-compare recovery-power-fault

# release 2.3's breakdown, from its own sign-off run
recovery-power:
	$(POWER_BREAKDOWN) $(RECOVERY_POWER_AFTER) --def $(RECOVERY_POWER_AFTER_DEF)

# against release 2.2's, where its sign-off run is at hand
recovery-power-compare:
	$(POWER_BREAKDOWN) $(RECOVERY_POWER_AFTER) --def $(RECOVERY_POWER_AFTER_DEF) \
	  --before $(RECOVERY_POWER_BEFORE) --before-def $(RECOVERY_POWER_BEFORE_DEF)

# The planted rows raise one hold buffer by 0.25 mW and give one clock buffer a total twice the sum
# of its parts. Release 2.3's sign-off must then fail on both, and not on a missing or unread input.
recovery-power-fault:
	@status=0; output=$$($(POWER_BREAKDOWN) $(RECOVERY_POWER_AFTER) --def $(RECOVERY_POWER_AFTER_DEF) \
	  --plant tests/cases/power_unbalanced_recovery.tsv 2>&1) || status=$$?; \
	echo "$$output" | grep '^power_breakdown'; \
	test $$status -ne 0 && \
	echo "$$output" | grep -q 'the parts add up to' && \
	echo "$$output" | grep -q 'clkbuf_0_fab_clk has internal + switching + leakage' && \
	! echo "$$output" | grep -q 'is missing\|unparsed\|Traceback'
