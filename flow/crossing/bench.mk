# Release 2.6's run crossing: the status crossing across resets of either domain, on release 2.6's
# sources, and release 2.6's bench on release 2.3's RTL, which must fail on the crossing's own checks
# and not on ID alone (make VARIANT=crossing bench-crossing bench-crossing-before). Here the run has
# tb/crossing_monitor.sv beside it, which watches the crossing from inside the design and times the
# stops on the design's own acknowledge; the sign-off command runs the bench without it.

CROSSING_BENCH_WORK = build/crossing_bench
CROSSING_BENCH_RUN = tb/crossing_monitor.sv --top cluster_tb --top crossing_monitor --seed 6 +test=crossing +seed=6 \
  +period_ns=0.833 +quiet_cycles=1117 +verbose
CROSSING_BENCH_BEFORE = build/grade_recovery/src

.PHONY: bench-crossing bench-crossing-before

# every kind of case must have run: both stops with the restart at 6 ns, and the fab_clk resets
bench-crossing: $(GRADE_SRC)/patched
	test "$(VARIANT)" = crossing
	rm -rf $(CROSSING_BENCH_WORK)/release-2.6
	mkdir -p $(CROSSING_BENCH_WORK)/release-2.6
	cp -r $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(CROSSING_BENCH_WORK)/release-2.6/
	cd $(CROSSING_BENCH_WORK)/release-2.6 && $(SIM) -f tb/cluster_tb.f $(CROSSING_BENCH_RUN) > crossing.log 2>&1; \
	  tail -n 1 crossing.log | grep -qx "BENCH PASS" && \
	  grep -q ': fab_clk stopped with the acknowledge high, apb_rst_n for 4 ns, fab_clk restarted 6000 ps after the reset$$' crossing.log && \
	  grep -q ': fab_clk stopped before the acknowledge falls, apb_rst_n for 8 ns, fab_clk restarted 6000 ps after the reset$$' crossing.log && \
	  grep -q ': fab_rst_n for 5 fab_clk cycles from edge 0 of the handshake$$' crossing.log && \
	  echo "pass release 2.6: $$(tail -n 2 crossing.log | head -n 1)"

# release 2.3's RTL under release 2.6's bench: a copy read after an apb_clk reset with fab_clk stopped,
# a reload beside the copy edge in the stop before the acknowledge falls, and one in a fab_clk reset
bench-crossing-before: $(GRADE_SRC)/patched
	test "$(VARIANT)" = crossing
	$(MAKE) VARIANT=recovery grade-sources
	rm -rf $(CROSSING_BENCH_WORK)/release-2.3
	mkdir -p $(CROSSING_BENCH_WORK)/release-2.3
	cp -r $(CROSSING_BENCH_BEFORE)/rtl $(GRADE_SRC)/tb $(CROSSING_BENCH_WORK)/release-2.3/
	cd $(CROSSING_BENCH_WORK)/release-2.3 && $(SIM) -f tb/cluster_tb.f $(CROSSING_BENCH_RUN) > crossing.log 2>&1; \
	  tail -n 1 crossing.log | grep -qx "BENCH FAIL" && \
	  grep -q ': FAIL fab_clk stopped with the acknowledge high, .*: copy read [A-Z_]* [0-9a-f]* after an apb_clk reset with fab_clk stopped' crossing.log && \
	  grep -q ': FAIL fab_clk stopped before the acknowledge falls, apb_rst_n for [48] ns, fab_clk restarted 6000 ps after the reset: snapshot loaded [0-9]* ps [a-z]* the copy edge' crossing.log && \
	  grep -q ': FAIL fab_rst_n for [0-9] fab_clk cycles* from edge [0-9]* of the handshake: snapshot loaded [0-9]* ps [a-z]* the copy edge' crossing.log && \
	  echo "pass release 2.3 fails on the status crossing: $$(grep -m 1 ': FAIL ' crossing.log)"
