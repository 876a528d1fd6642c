# Release 2.7's run handshake: both crossings after a fab_clk reset that fab_clk stops after, on release
# 2.7's sources, and release 2.7's bench on release 2.6's RTL, which must fail on both crossings
# (make VARIANT=handshake bench-handshake bench-handshake-before). Release 2.6's run crossing with its
# monitor (tb/crossing_monitor.sv) runs on release 2.7's sources too (bench-crossing-monitor).

HANDSHAKE_BENCH_WORK = build/handshake_bench
HANDSHAKE_BENCH_RUN = --top cluster_tb --seed 7 +test=handshake +seed=7 +period_ns=0.833 +quiet_cycles=1117
HANDSHAKE_BENCH_BEFORE = build/grade_crossing/src

.PHONY: bench-handshake bench-handshake-before bench-crossing-monitor

# every kind of case must have run
bench-handshake: $(GRADE_SRC)/patched
	test "$(VARIANT)" = handshake
	rm -rf $(HANDSHAKE_BENCH_WORK)/release-2.7
	mkdir -p $(HANDSHAKE_BENCH_WORK)/release-2.7
	cp -r $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(HANDSHAKE_BENCH_WORK)/release-2.7/
	cd $(HANDSHAKE_BENCH_WORK)/release-2.7 && $(SIM) -f tb/cluster_tb.f $(HANDSHAKE_BENCH_RUN) > handshake.log 2>&1; \
	  tail -n 1 handshake.log | grep -qx "BENCH PASS" && \
	  grep -q '^handshake status A: fab_rst_n 2.0 ns, fab_clk stopped on cycle 10$$' handshake.log && \
	  grep -q '^handshake status B: request high at the apb_clk stop, ' handshake.log && \
	  grep -q '^handshake command: standby not applied before fab_rst_n, ' handshake.log && \
	  grep -q '^handshake command: standby applied before fab_rst_n, ' handshake.log && \
	  echo "pass release 2.7: $$(tail -n 2 handshake.log | head -n 1)"

# release 2.6's RTL under release 2.7's bench
bench-handshake-before: $(GRADE_SRC)/patched
	test "$(VARIANT)" = handshake
	$(MAKE) VARIANT=crossing grade-sources
	rm -rf $(HANDSHAKE_BENCH_WORK)/release-2.6
	mkdir -p $(HANDSHAKE_BENCH_WORK)/release-2.6
	cp -r $(HANDSHAKE_BENCH_BEFORE)/rtl $(GRADE_SRC)/tb $(HANDSHAKE_BENCH_WORK)/release-2.6/
	cd $(HANDSHAKE_BENCH_WORK)/release-2.6 && $(SIM) -f tb/cluster_tb.f $(HANDSHAKE_BENCH_RUN) > handshake.log 2>&1; \
	  tail -n 1 handshake.log | grep -qx "BENCH FAIL" && \
	  grep -q ': FAIL handshake status A: .*: LOAD_WORDS reads [0-9]*, 16 apb_clk cycles after the count reached [0-9]*, copy not refreshed$$' handshake.log && \
	  grep -q ': FAIL handshake status B: .*: LOAD_WORDS reads [0-9]*, 16 apb_clk cycles after the count reached [0-9]*, copy not refreshed$$' handshake.log && \
	  grep -q ': FAIL handshake command: standby not applied before fab_rst_n, .*: CMD write of wake in off refused$$' handshake.log && \
	  grep -q ': FAIL handshake command: standby applied before fab_rst_n, .*: CMD write of wake in off refused$$' handshake.log && \
	  echo "pass release 2.6 fails on both crossings: $$(grep -m 1 ': FAIL ' handshake.log)" && \
	  echo "$$(grep -m 1 ': FAIL handshake command' handshake.log)"

# the status crossing watched from inside: no snapshot load beside a copy, and the first snapshot after
# a fab_clk reset copied within 12 apb_clk cycles of bit 4 falling
bench-crossing-monitor: $(GRADE_SRC)/patched
	test "$(VARIANT)" = handshake
	rm -rf $(HANDSHAKE_BENCH_WORK)/monitor
	mkdir -p $(HANDSHAKE_BENCH_WORK)/monitor
	cp -r $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(HANDSHAKE_BENCH_WORK)/monitor/
	cd $(HANDSHAKE_BENCH_WORK)/monitor && $(SIM) -f tb/cluster_tb.f $(CROSSING_BENCH_RUN) > crossing.log 2>&1; \
	  tail -n 1 crossing.log | grep -qx "BENCH PASS" && \
	  grep -q ': fab_rst_n for 5 fab_clk cycles from edge 0 of the handshake$$' crossing.log && \
	  echo "pass release 2.7: $$(tail -n 2 crossing.log | head -n 1)"
