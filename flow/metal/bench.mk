# Release 2.2's bench: the run apb_held ends with the cases of the acknowledge synchronizer (R11-5 with
# fab_clk stopped, and M-1's shortest apb_clk reset), and +acknowledge_only runs them alone.

METAL_BENCH_RUN = --top cluster_tb --seed 5 +test=apb_held +seed=5 +period_ns=0.833 +quiet_cycles=1117
METAL_FAULT_CASES = tests/cases/metal_faults
METAL_FAULTS = $(basename $(notdir $(wildcard $(METAL_FAULT_CASES)/*.patch)))
METAL_SOURCES = $(if $(filter metal,$(VARIANT)),$(GRADE_SRC)/patched)

# a run must end BENCH FAIL with the failure that $(2) gives as its first: $(call metal_first_failure,LOG,FILE,NAME)
metal_first_failure = expected=$$(cat $(2)) && test -n "$$expected" || exit 1; \
  first=$$(grep -m 1 ': FAIL ' $(1) | sed 's/^[^:]*: FAIL /FAIL /'); \
  if tail -n 1 $(1) | grep -qx "BENCH FAIL" && [[ "$$first" == "$$expected"* ]]; then echo "pass $(3): $$first"; \
  else echo "FAIL $(3): the run did not fail first with: $$expected"; echo "first failure: $${first:-none}"; exit 1; fi

.PHONY: bench-metal bench-metal-apb-held bench-metal-faults bench-metal-gates

# the run that holds the new cases, on release 2.2's RTL, as every landing runs it
METAL_APB_HELD_WORK = build/metal_apb_held

bench-metal-apb-held: $(METAL_SOURCES)
	test "$(VARIANT)" = metal
	rm -rf $(METAL_APB_HELD_WORK)
	mkdir -p $(METAL_APB_HELD_WORK)
	cp -r $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(METAL_APB_HELD_WORK)/
	cd $(METAL_APB_HELD_WORK) && $(SIM) -f tb/cluster_tb.f $(METAL_BENCH_RUN) +verbose > apb_held.log 2>&1; \
	  tail -n 1 apb_held.log | grep -qx "BENCH PASS" && grep -q ': R11-5, fab_clk stopped with the acknowledge high$$' apb_held.log \
	  && grep -q ': M-1, apb_rst_n for one apb_clk period' apb_held.log && echo "pass apb_held: $$(tail -n 2 apb_held.log | head -n 1)"

# the sign-off bench, all six runs
bench-metal: $(METAL_SOURCES)
	test "$(VARIANT)" = metal
	$(SIGNOFF) signoff/cluster_metal.toml --only lock,design,bench --out build/signoff/metal-bench

# Release 2.1's RTL runs apb_held as the sign-off bench does, with its own file list, which lacks the
# synchronizer without reset. Each planted fault of the crossing runs the two cases alone.
METAL_FAULTS_WORK = $(GRADE_WORK)/bench_faults

bench-metal-faults: $(METAL_SOURCES) $(if $(METAL_SOURCES),$(TILE_SRC)/patched)
	test "$(VARIANT)" = metal
	test -n "$(METAL_FAULTS)"
	rm -rf $(METAL_FAULTS_WORK)
	for fault in release-2.1 $(METAL_FAULTS); do \
	  copy=$(METAL_FAULTS_WORK)/$$fault; mkdir -p $$copy; cp -r $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $$copy/; \
	  if [ $$fault = release-2.1 ]; then \
	    rm -rf $$copy/rtl && cp -r $(TILE_SRC)/rtl $$copy/ && cp $(TILE_SRC)/tb/cluster_tb.f $$copy/tb/ || exit 1; cases=; \
	  else \
	    patch -d $$copy -p1 --no-backup-if-mismatch -s < $(METAL_FAULT_CASES)/$$fault.patch || exit 1; cases=+acknowledge_only; \
	  fi; \
	  (cd $$copy && $(SIM) -f tb/cluster_tb.f $(METAL_BENCH_RUN) $$cases > apb_held.log 2>&1); \
	  $(call metal_first_failure,$$copy/apb_held.log,$(METAL_FAULT_CASES)/$$fault.fail,$$fault); \
	done

# The two cases on the routed cluster over release 2.1's tile, with the kit's cell models at zero delay.
# The bench ties scan_in, scan_en and test_mode low as in functional operation. Release 2.2's netlist
# must pass and release 2.1's must fail on R11-5.
METAL_GATES_WORK = $(GRADE_WORK)/bench_gates
METAL_GATE_NETLISTS = release-2.2:$(CLUSTER_VIEWS)/cluster.v release-2.1:$(METAL_START)/views/cluster.v

# the kit's models, and a wrapper around the RVT model for every other flavour that the netlists use
METAL_GATE_CELLS = python3 -c 'import sys; sys.path.insert(0, "scripts"); import sim_cells; \
  sim_cells.write_wrappers(sim_cells.kit_modules(sys.argv[1]), sys.argv[3:], sys.argv[2]); \
  print("\n".join(str(path) for path in sim_cells.kit_files(sys.argv[1])))'

bench-metal-gates: $(METAL_SOURCES)
	test "$(VARIANT)" = metal
	rm -rf $(METAL_GATES_WORK)
	for entry in $(METAL_GATE_NETLISTS); do \
	  release=$${entry%%:*}; netlist=$${entry#*:}; copy=$(METAL_GATES_WORK)/$$release; \
	  test -f $$netlist && test -f $(TILE_VIEWS)/tile.v || { echo "FAIL $$release: $$netlist or $(TILE_VIEWS)/tile.v is missing"; exit 1; }; \
	  mkdir -p $$copy/rtl/common; cp -r $(GRADE_SRC)/tb $$copy/; cp $(GRADE_SRC)/rtl/common/rtc_pkg.sv $$copy/rtl/common/; \
	  sed -e '/platforms\/asap7/d' -e '/^rtl\//{/rtc_pkg/!d}' $(GRADE_SRC)/tb/cluster_tb.f > $$copy/files.f; \
	  $(METAL_GATE_CELLS) $(FLOW_HOME) $$copy/cells.v $$netlist $(TILE_VIEWS)/tile.v >> $$copy/files.f || exit 1; \
	  printf '%s\n' cells.v $(CURDIR)/$$netlist $(CURDIR)/$(TILE_VIEWS)/tile.v >> $$copy/files.f; \
	  (cd $$copy && $(SIM) $(SIM_GATE_OPTIONS) -f files.f $(METAL_BENCH_RUN) +acknowledge_only +verbose > apb_held.log 2>&1); \
	  grep -q ': R11-5, fab_clk stopped with the acknowledge high$$' $$copy/apb_held.log || { echo "FAIL $$release: R11-5's case did not run"; exit 1; }; \
	  if [ $$release = release-2.1 ]; then \
	    $(call metal_first_failure,$$copy/apb_held.log,$(METAL_FAULT_CASES)/release-2.1.fail,$$release); \
	  elif tail -n 1 $$copy/apb_held.log | grep -qx "BENCH PASS" && grep -q ': M-1, apb_rst_n for one apb_clk period' $$copy/apb_held.log; then \
	    echo "pass $$release: $$(tail -n 2 $$copy/apb_held.log | head -n 1)"; \
	  else echo "FAIL $$release: $$(tail -n 2 $$copy/apb_held.log | head -n 1)"; exit 1; fi; \
	done
