# at-speed transition patterns of the final netlists: fault tables, patterns and coverage by class

# effort of the generator for the at-speed sets (runs/test.rst gives the attempts)
DFT_TR_SEED_tile = 1
DFT_TR_SEED_cluster = 1
DFT_TR_BACKTRACKS = 50
DFT_TR_PROVE_BACKTRACKS = 2000
DFT_TR_MERGE_ATTEMPTS = 100
# Bits that no test sets load QN 1, since random fill took the tile's static drop over its share in
# capture; no random phase for the same reason
DFT_TR_FILL = 1
DFT_TR_RANDOM_BLOCKS = 0
DFT_TR_SOURCES = dft/transition_faults.py $(DFT_MODEL_SOURCES)
DFT_TR_COVERAGE_SOURCES = dft/transition_coverage.py dft/coverage.py

.PHONY: dft-transition-faults dft-transition-coverage

# transition fault tables, with the stuck-at table's ids
$(DFT_WORK)/tile/transition/faults.tsv: $(DFT_WORK)/tile/model/fab_clk.model $(DFT_TR_SOURCES)
	mkdir -p $(dir $@)
	python3 dft/transition_faults.py --level tile --tile $(DFT_TILE_NETLIST) --models $(DFT_WORK)/tile/model \
	  --out $(dir $@) > $(dir $@)faults.log 2>&1 || { tail -n 5 $(dir $@)faults.log; exit 1; }

$(DFT_WORK)/cluster/transition/faults.tsv: $(DFT_WORK)/cluster/model/fab_clk.model $(DFT_TR_SOURCES)
	mkdir -p $(dir $@)
	python3 dft/transition_faults.py --level cluster --tile $(DFT_TILE_NETLIST) --cluster $(DFT_CLUSTER_NETLIST) \
	  --models $(DFT_WORK)/cluster/model --out $(dir $@) > $(dir $@)faults.log 2>&1 \
	  || { tail -n 5 $(dir $@)faults.log; exit 1; }

dft-transition-faults: $(DFT_WORK)/tile/transition/faults.tsv $(DFT_WORK)/cluster/transition/faults.tsv

# The cluster's fab_clk set starts from the tile's set loaded into all eight tiles, and the generator
# adds patterns for what that leaves.
$(DFT_WORK)/cluster/transition/given.patterns: $(DFT_WORK)/tile/transition/coverage.json dft/retarget.py \
    $(DFT_WORK)/cluster/model/fab_clk.model
	python3 dft/retarget.py --tile-model $(DFT_WORK)/tile/model/fab_clk.model \
	  --tile-patterns $(DFT_WORK)/tile/transition/fab_clk.patterns --cluster-model $(DFT_WORK)/cluster/model/fab_clk.model \
	  --seed $(DFT_TR_SEED_cluster) --fill $(DFT_TR_FILL) --out $@

DFT_TR_GIVEN_cluster = --given fab_clk $(DFT_WORK)/cluster/transition/given.patterns

# slow rises on the scan enable tree that the stuck-at set's first unload edge shows
DFT_TR_ENABLE = dft/enable_rise.py dft/stil.py
$(DFT_WORK)/%/transition/enable_rise.credited: $(DFT_WORK)/%/transition/faults.tsv $(DFT_WORK)/%/atpg/coverage.json \
    $(DFT_WORK)/%/chains.json $(DFT_ENGINE) $(DFT_TR_ENABLE)
	python3 dft/enable_rise.py --sinks $(dir $@)enable_rise.txt --model $(DFT_WORK)/$*/model/fab_clk.model \
	  --chains $(DFT_WORK)/$*/chains.json --patterns $(DFT_WORK)/$*/atpg/fab_clk.patterns \
	  --responses $(DFT_WORK)/$*/atpg/fab_clk.responses --engine $(DFT_ENGINE) --work $(dir $@)enable_rise --out $@

$(DFT_WORK)/%/transition/coverage.json: $(DFT_WORK)/%/transition/faults.tsv $(DFT_WORK)/%/atpg/coverage.json \
    $(DFT_WORK)/%/transition/enable_rise.credited $(DFT_ENGINE) $(DFT_TR_COVERAGE_SOURCES) \
    $$(word 3,$$(DFT_TR_GIVEN_$$*))
	python3 dft/transition_coverage.py --level $* --models $(DFT_WORK)/$*/model --faults $(dir $<) \
	  --stuck-classes $(DFT_WORK)/$*/atpg/classes.tsv --enable-rise $(dir $@)enable_rise.credited \
	  --engine $(DFT_ENGINE) --work $(dir $@) \
	  --seed $(DFT_TR_SEED_$*) --threads $(DFT_THREADS) --backtracks $(DFT_TR_BACKTRACKS) \
	  --prove-backtracks $(DFT_TR_PROVE_BACKTRACKS) --merge-attempts $(DFT_TR_MERGE_ATTEMPTS) --shuffle \
	  --fill $(DFT_TR_FILL) --random-blocks $(DFT_TR_RANDOM_BLOCKS) $(DFT_TR_GIVEN_$*) \
	  > $(dir $@)coverage.log 2>&1 || { tail -n 5 $(dir $@)coverage.log; exit 1; }
	cat $(dir $@)coverage.txt

dft-transition-coverage: $(DFT_WORK)/tile/transition/coverage.json $(DFT_WORK)/cluster/transition/coverage.json

# release 2.4's STIL files, regenerated, must equal those of release 2.4's release run
.PHONY: dft-stil-identity dft-transition-class-sums
dft-stil-identity: $(foreach set,$(DFT_STIL_SETS),$(DFT_WORK)/$(set).stil) $(DFT_WORK)/cluster/clamp.stil \
    $(DFT_WORK)/tile/flush.stil $(DFT_WORK)/cluster/flush.stil
	grep -v '^#' tests/cases/dft/stil_release_2.4.md5 | (cd $(DFT_WORK) && md5sum -c -)

# each level's transition classes add up to two faults a cell pin of its netlist
dft-transition-class-sums: $(DFT_WORK)/tile/transition/coverage.json $(DFT_WORK)/cluster/transition/coverage.json \
    dft/class_sums.py
	python3 dft/class_sums.py --level tile --tile $(DFT_TILE_NETLIST) --coverage $(DFT_WORK)/tile/transition/coverage.json
	python3 dft/class_sums.py --level cluster --tile $(DFT_TILE_NETLIST) --cluster $(DFT_CLUSTER_NETLIST) \
	  --coverage $(DFT_WORK)/cluster/transition/coverage.json

# kept for the records, though only the coverage runs read them
.SECONDARY: $(DFT_WORK)/tile/transition/enable_rise.credited $(DFT_WORK)/cluster/transition/enable_rise.credited

# transition faults for the injected-fault runs: 300 at random and one a cell master, pin and value
# before the launch
$(DFT_WORK)/tile/transition/inject.txt: $(DFT_WORK)/tile/transition/coverage.json dft/inject_select.py
	python3 dft/inject_select.py --faults $(dir $@)faults.tsv --classes $(dir $@)classes.tsv \
	  --models $(DFT_WORK)/tile/model --level tile --random $(DFT_INJECT_RANDOM) --seed $(DFT_INJECT_SEED) --out $@

$(DFT_WORK)/cluster/transition/inject_%.txt: $(DFT_WORK)/cluster/transition/coverage.json dft/inject_select.py
	python3 dft/inject_select.py --faults $(dir $@)faults.tsv --classes $(dir $@)classes.tsv \
	  --models $(DFT_WORK)/cluster/model --level $* --random $(DFT_INJECT_RANDOM) --seed $(DFT_INJECT_SEED) --out $@

.PHONY: dft-transition-inject-lists
dft-transition-inject-lists: $(DFT_WORK)/tile/transition/inject.txt $(DFT_WORK)/cluster/transition/inject_tile.txt \
  $(DFT_WORK)/cluster/transition/inject_top.txt

# release 2.5's test views beside release 2.4's
.PHONY: dft-atspeed-handoff
dft-atspeed-handoff: $(foreach set,$(DFT_TRANSITION_SETS),\
    $(call dft_transition_stil,$(call dft_transition_level,$(set)),$(notdir $(set)))) \
    $(DFT_WORK)/tile/transition/coverage.json $(DFT_WORK)/cluster/transition/coverage.json
	test -f $(CAPTURE_POWER_WORK)/summary.md || { echo "FAIL no capture power summary"; exit 1; }
	mkdir -p $(DFT_HANDOFF)/tile/test $(DFT_HANDOFF)/cluster/test
	cp $(call dft_transition_stil,tile,fab_clk) $(DFT_HANDOFF)/tile/test/tile_fab_clk_atspeed.stil
	cp $(DFT_WORK)/tile/transition/coverage.txt $(DFT_HANDOFF)/tile/test/tile_atspeed_coverage.txt
	for name in fab_clk apb_clk; do \
	  cp $(call dft_transition_stil,cluster,$$name) $(DFT_HANDOFF)/cluster/test/cluster_$${name}_atspeed.stil; done
	cp $(DFT_WORK)/cluster/transition/coverage.txt $(DFT_HANDOFF)/cluster/test/cluster_atspeed_coverage.txt
	cp $(CAPTURE_POWER_WORK)/summary.md $(DFT_HANDOFF)/cluster/test/cluster_capture_power.txt
	ls -l $(DFT_HANDOFF)/tile/test $(DFT_HANDOFF)/cluster/test

# Release 2.5: release 2.3 built and signed off with the release bars, release 2.4's test steps with
# its STIL files compared, then the at-speed set and its checks. The patterns and coverage come first,
# one step after another; the simulations, the capture mode's timing and the capture power then run
# in four groups side by side.
DFT_R25_FIRST = dft-engine-test dft-engine-plant dft-coverage dft-class-sums dft-class-sums-fault dft-stil \
  dft-stil-identity dft-inject-lists dft-transition-coverage dft-transition-class-sums dft-transition-inject-lists \
  dft-transition-stil
DFT_R25_GROUPS = dft-zero-delay dft-planted dft-flush-all -- dft-timed-all dft-atspeed-timed-all -- \
  dft-transition-sim dft-transition-planted -- dft-capture-sta dft-capture-sta-plant dft-capture-power
DFT_R25_LAST = dft-handoff dft-atspeed-handoff
.PHONY: release-2.5 dft-release-2.5
dft-release-2.5:
	STEP_LOGS=$(DFT_WORK)/steps scripts/run_steps.sh $(DFT_R25_FIRST)
	STEP_LOGS=$(DFT_WORK)/steps scripts/run_groups.sh $(DFT_R25_GROUPS)
	STEP_LOGS=$(DFT_WORK)/steps scripts/run_steps.sh $(DFT_R25_LAST)

release-2.5:
	$(MAKE) release-2.3
	$(MAKE) dft-release-2.5
