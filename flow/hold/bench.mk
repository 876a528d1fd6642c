# Release 2.8's run hold: the command crossing after an apb_clk reset that meets a request in the fab_clk
# side's synchronizer, with fab_clk stopped, on release 2.8's sources, and the same run on release 2.7's
# RTL, which must fail (make VARIANT=hold bench-hold bench-hold-before). Release 2.6's run crossing with
# its monitor runs on release 2.8's sources too (bench-hold-monitor).

HOLD_BENCH_WORK = build/hold_bench
HOLD_BENCH_RUN = --top cluster_tb --seed 8 +test=hold +seed=8 +period_ns=0.833 +quiet_cycles=1117
HOLD_BENCH_BEFORE = build/grade_handshake/src

.PHONY: bench-hold bench-hold-before bench-hold-monitor

bench-hold: $(GRADE_SRC)/patched
	test "$(VARIANT)" = hold
	rm -rf $(HOLD_BENCH_WORK)/release-2.8
	mkdir -p $(HOLD_BENCH_WORK)/release-2.8
	cp -r $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(HOLD_BENCH_WORK)/release-2.8/
	cd $(HOLD_BENCH_WORK)/release-2.8 && $(SIM) -f tb/cluster_tb.f $(HOLD_BENCH_RUN) > hold.log 2>&1; \
	  tail -n 1 hold.log | grep -qx "BENCH PASS" && \
	  grep -q '^hold command: .*, fab_clk stopped after e2, restart [0-9] apb_clk cycles* later at ' hold.log && \
	  grep -q '^hold command: .*, fab_clk stopped after e1, restart [0-9] apb_clk cycles* later at ' hold.log && \
	  grep -q '^hold command: .*, fab_clk running$$' hold.log && \
	  echo "pass release 2.8: $$(tail -n 2 hold.log | head -n 1)"

# release 2.7's RTL under release 2.8's bench
bench-hold-before: $(GRADE_SRC)/patched
	test "$(VARIANT)" = hold
	$(MAKE) VARIANT=handshake grade-sources
	rm -rf $(HOLD_BENCH_WORK)/release-2.7
	mkdir -p $(HOLD_BENCH_WORK)/release-2.7
	cp -r $(HOLD_BENCH_BEFORE)/rtl $(GRADE_SRC)/tb $(HOLD_BENCH_WORK)/release-2.7/
	cd $(HOLD_BENCH_WORK)/release-2.7 && $(SIM) -f tb/cluster_tb.f $(HOLD_BENCH_RUN) > hold.log 2>&1; \
	  tail -n 1 hold.log | grep -qx "BENCH FAIL" && \
	  grep -q ': FAIL hold command: .*, fab_clk stopped after e2, .*: standby applied twice$$' hold.log && \
	  grep -q ': FAIL hold command: .*, fab_clk stopped after e2, .*: bit 3 reads 1 20 apb_clk cycles after the restart$$' hold.log && \
	  grep -q ': FAIL hold command: .*, fab_clk stopped after e2, .*: CMD write of wake refused$$' hold.log && \
	  echo "pass release 2.7 fails: $$(grep -m 1 ': FAIL hold command' hold.log)"

# the status crossing watched from inside, as in release 2.6's run crossing
bench-hold-monitor: $(GRADE_SRC)/patched
	test "$(VARIANT)" = hold
	rm -rf $(HOLD_BENCH_WORK)/monitor
	mkdir -p $(HOLD_BENCH_WORK)/monitor
	cp -r $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(HOLD_BENCH_WORK)/monitor/
	cd $(HOLD_BENCH_WORK)/monitor && $(SIM) -f tb/cluster_tb.f $(CROSSING_BENCH_RUN) > crossing.log 2>&1; \
	  tail -n 1 crossing.log | grep -qx "BENCH PASS" && \
	  grep -q ': fab_rst_n for 5 fab_clk cycles from edge 0 of the handshake$$' crossing.log && \
	  echo "pass release 2.8: $$(tail -n 2 crossing.log | head -n 1)"
