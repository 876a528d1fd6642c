# manufacturing test of the final netlists: test models, patterns, coverage and their checks

# release 2.3's final views; run these targets without VARIANT, so that no layout rule owns them
DFT_WORK ?= build/dft
DFT_TILE_VIEWS ?= build/tile_spares/views
DFT_CLUSTER_VIEWS ?= build/cluster_recovery/views
DFT_TILE_NETLIST ?= $(DFT_TILE_VIEWS)/tile.v
DFT_CLUSTER_NETLIST ?= $(DFT_CLUSTER_VIEWS)/cluster.v
DFT_THREADS = 4

# seeds and effort of the generator, one setting a level (runs/test.rst gives the attempts)
DFT_SEED_tile = 1
DFT_SEED_cluster = 1
DFT_BACKTRACKS = 2000
DFT_PROVE_BACKTRACKS = 20000
# the injected-fault runs' sample
DFT_INJECT_SEED = 2024
DFT_INJECT_RANDOM = 300

DFT_MODEL_SOURCES = dft/model.py dft/faults.py dft/liberty.py scripts/netlist.py scripts/scan_chains.py \
  scripts/sim_cells.py dft/clamp.json
DFT_COVERAGE_SOURCES = dft/coverage.py dft/clamp.json

include dft/engine/engine.mk
include dft/dft_flush.mk

.PHONY: dft-models dft-coverage dft-inject-lists

# test models of each level
$(DFT_WORK)/tile/model/fab_clk.model: $(DFT_TILE_NETLIST) $(DFT_MODEL_SOURCES)
	mkdir -p $(dir $@)
	python3 dft/model.py --level tile --tile $(DFT_TILE_NETLIST) --out $(dir $@) > $(dir $@)../model.log 2>&1 \
	  || { tail -n 5 $(dir $@)../model.log; exit 1; }

$(DFT_WORK)/cluster/model/fab_clk.model: $(DFT_TILE_NETLIST) $(DFT_CLUSTER_NETLIST) $(DFT_MODEL_SOURCES)
	mkdir -p $(dir $@)
	python3 dft/model.py --level cluster --tile $(DFT_TILE_NETLIST) --cluster $(DFT_CLUSTER_NETLIST) --out $(dir $@) \
	  > $(dir $@)../model.log 2>&1 || { tail -n 5 $(dir $@)../model.log; exit 1; }

# the other files of a model folder come with its fab_clk model
$(foreach name,apb_clk.model all.model clamp.model nonscan.txt faults.tsv fab_clk.faults apb_clk.faults,\
  $(DFT_WORK)/cluster/model/$(name)): $(DFT_WORK)/cluster/model/fab_clk.model ;
$(foreach name,all.model nonscan.txt faults.tsv fab_clk.faults,$(DFT_WORK)/tile/model/$(name)): \
  $(DFT_WORK)/tile/model/fab_clk.model ;

dft-models: $(DFT_WORK)/tile/model/fab_clk.model $(DFT_WORK)/cluster/model/fab_clk.model

# patterns and coverage by class
$(DFT_WORK)/%/atpg/coverage.json: $(DFT_WORK)/%/model/fab_clk.model $(DFT_ENGINE) $(DFT_COVERAGE_SOURCES)
	mkdir -p $(dir $@)
	python3 dft/coverage.py --level $* --models $(DFT_WORK)/$*/model --engine $(DFT_ENGINE) --work $(dir $@) \
	  --seed $(DFT_SEED_$*) --threads $(DFT_THREADS) --backtracks $(DFT_BACKTRACKS) \
	  --prove-backtracks $(DFT_PROVE_BACKTRACKS) > $(dir $@)../coverage.log 2>&1 \
	  || { tail -n 5 $(dir $@)../coverage.log; exit 1; }
	cat $(dir $@)coverage.txt

dft-coverage: $(DFT_WORK)/tile/atpg/coverage.json $(DFT_WORK)/cluster/atpg/coverage.json

# faults for the injected-fault runs: 300 at random and one a cell master, pin and stuck value
$(DFT_WORK)/tile/inject.txt: $(DFT_WORK)/tile/atpg/coverage.json dft/inject_select.py
	python3 dft/inject_select.py --faults $(DFT_WORK)/tile/model/faults.tsv --classes $(DFT_WORK)/tile/atpg/classes.tsv \
	  --models $(DFT_WORK)/tile/model --level tile --random $(DFT_INJECT_RANDOM) --seed $(DFT_INJECT_SEED) --out $@

$(DFT_WORK)/cluster/inject_%.txt: $(DFT_WORK)/cluster/atpg/coverage.json dft/inject_select.py
	python3 dft/inject_select.py --faults $(DFT_WORK)/cluster/model/faults.tsv \
	  --classes $(DFT_WORK)/cluster/atpg/classes.tsv --models $(DFT_WORK)/cluster/model --level $* \
	  --random $(DFT_INJECT_RANDOM) --seed $(DFT_INJECT_SEED) --out $@

dft-inject-lists: $(DFT_WORK)/tile/inject.txt $(DFT_WORK)/cluster/inject_tile.txt $(DFT_WORK)/cluster/inject_top.txt

# the STIL files and their simulations work on the same netlists and folders
DFT_STIL_WORK = $(DFT_WORK)
DFT_STIL_TILE = $(DFT_TILE_NETLIST)
DFT_STIL_CLUSTER = $(DFT_CLUSTER_NETLIST)
DFT_STIL_ENGINE = $(DFT_ENGINE)
include dft/dft_sim.mk

.SECONDEXPANSION:

# patterns and responses come from the coverage run
$(foreach set,$(DFT_STIL_SETS),$(foreach kind,patterns responses,$(DFT_WORK)/$(dir $(set))atpg/$(notdir $(set)).$(kind))): \
  $(DFT_WORK)/%: $(DFT_WORK)/$$(firstword $$(subst /, ,$$*))/atpg/coverage.json

.PHONY: dft-class-sums dft-class-sums-tile dft-class-sums-cluster dft-class-sums-fault dft-model-fault-tile dft-model-fault-cluster

# each level's classes add up to two faults a cell pin of its netlist, counted afresh
dft-class-sums: dft-class-sums-tile dft-class-sums-cluster

dft-class-sums-tile: $(DFT_WORK)/tile/atpg/coverage.json dft/class_sums.py
	python3 dft/class_sums.py --level tile --tile $(DFT_TILE_NETLIST) --coverage $(DFT_WORK)/tile/atpg/coverage.json

dft-class-sums-cluster: $(DFT_WORK)/cluster/atpg/coverage.json dft/class_sums.py
	python3 dft/class_sums.py --level cluster --tile $(DFT_TILE_NETLIST) --cluster $(DFT_CLUSTER_NETLIST) \
	  --coverage $(DFT_WORK)/cluster/atpg/coverage.json

# and fails when one collapsed class count is one short
dft-class-sums-fault: $(DFT_WORK)/tile/atpg/coverage.json dft/class_sums.py
	python3 -c "import json, sys; r = json.load(open(sys.argv[1])); c = r['levels']['tile']['collapsed']; \
	  k = sorted(c)[0]; c[k] -= 1; json.dump(r, open(sys.argv[2], 'w'))" \
	  $(DFT_WORK)/tile/atpg/coverage.json $(DFT_WORK)/tile/atpg/coverage_short.json
	if python3 dft/class_sums.py --level tile --tile $(DFT_TILE_NETLIST) \
	    --coverage $(DFT_WORK)/tile/atpg/coverage_short.json; then \
	  echo "FAIL a class count one short passed"; exit 1; fi
	echo "PASS a class count one short fails the sums"

# The model is checked by simulating its patterns on the netlist. A model with one cell pin read
# inverted gives responses that the netlist must contradict.
$(foreach level,tile cluster,dft-model-fault-$(level)): dft-model-fault-%: $(DFT_WORK)/%/fab_clk.stil \
    dft/model_fault.py $(DFT_PATSIM_SOURCES)
	mkdir -p $(DFT_WORK)/$*/sim/model-fault
	python3 dft/model_fault.py --model $(DFT_WORK)/$*/model/fab_clk.model --faults $(DFT_WORK)/$*/atpg/fab_clk.faults \
	  --classes $(DFT_WORK)/$*/atpg/classes.tsv --set fab_clk --out $(DFT_WORK)/$*/sim/model-fault/fab_clk.model
	$(DFT_ENGINE) sim --model $(DFT_WORK)/$*/sim/model-fault/fab_clk.model \
	  --patterns $(DFT_WORK)/$*/atpg/fab_clk.patterns --responses-out $(DFT_WORK)/$*/sim/model-fault/fab_clk.responses \
	  --threads $(DFT_THREADS) > $(DFT_WORK)/$*/sim/model-fault/sim.log
	python3 dft/stil.py patterns --chains $(DFT_WORK)/$*/chains.json --model $(DFT_WORK)/$*/sim/model-fault/fab_clk.model \
	  --patterns $(DFT_WORK)/$*/atpg/fab_clk.patterns --responses $(DFT_WORK)/$*/sim/model-fault/fab_clk.responses \
	  --title $*_fab_clk_model_fault --out $(DFT_WORK)/$*/sim/model-fault/fab_clk.stil
	if $(DFT_PATSIM) run $(DFT_PATSIM_$*) --stil $(DFT_WORK)/$*/sim/model-fault/fab_clk.stil \
	    --seed $(DFT_STIL_RANDOM_SEED) --work $(DFT_WORK)/$*/sim/model-fault/run > $(DFT_WORK)/$*/sim/model-fault/run.log; \
	  then echo "FAIL the patterns of a mistranslated model passed on the netlist"; exit 1; fi
	grep -m 3 '^FAIL' $(DFT_WORK)/$*/sim/model-fault/run.log
	echo "PASS the patterns of a model with one pin read inverted fail on the netlist"

# the first patterns of each set with SDF at SS (late values) and FF (early ones)
DFT_TIMED_COUNT_tile = 3
DFT_TIMED_COUNT_cluster = 1
DFT_TIMED_RUNS = $(foreach set,$(DFT_STIL_SETS),$(foreach corner,slow fast,dft-timed-$(subst /,-,$(set))-$(corner)))
DFT_TIMED = python3 dft/patsim_timed.py --timed "$(SIM) $(SIM_TIMED_OPTIONS)" --annotate "$(SIM_SDF_ANNOTATE)" \
  --check-report "$(SIM_CHECK_REPORT)" --messages $(SIM_SDF_MESSAGES)

.PHONY: dft-timed $(DFT_TIMED_RUNS)

# The timed runs read the SDF with the scan flip-flops' checks on D, SI and SE kept only under the
# conditions in which each pin decides the next state (dft/sdf_scan_checks.py). The flush keeps the
# unconditional ones too.
$(DFT_SDF_BUILD)/scan/%.sdf: $(DFT_SDF_BUILD)/%.sdf dft/sdf_scan_checks.py
	mkdir -p $(@D)
	python3 dft/sdf_scan_checks.py --sdf $< --out $@

define dft_timed_run
dft-timed-$(1)-$(2)-$(3): $(DFT_SDF_BUILD)/scan/$(1)_$(3).sdf $(DFT_WORK)/$(1)/$(2).stil dft/patsim_timed.py $(DFT_PATSIM_SOURCES)
	$(DFT_TIMED) --level $(1) --tile $(DFT_TILE_NETLIST) $(if $(filter cluster,$(1)),--cluster $(DFT_CLUSTER_NETLIST) \
	  --nonscan $(DFT_STIL_NONSCAN)) --chains $(DFT_WORK)/$(1)/chains.json --model $(DFT_WORK)/$(1)/model/$(2).model \
	  --patterns $(DFT_WORK)/$(1)/atpg/$(2).patterns --responses $(DFT_WORK)/$(1)/atpg/$(2).responses \
	  --count $(DFT_TIMED_COUNT_$(1)) --sdf $$< --delay $(call dft_delay,$(3)) --work $(DFT_WORK)/$(1)/sim/timed-$(2)-$(3)
endef
$(foreach set,$(DFT_STIL_SETS),$(foreach corner,slow fast,$(eval $(call dft_timed_run,$(patsubst %/,%,$(dir $(set))),$(notdir $(set)),$(corner)))))

dft-timed: $(DFT_TIMED_RUNS)

# release 2.4's test views beside release 2.3's hand-off
DFT_HANDOFF ?= build/grade_recovery/handoff
.PHONY: dft-handoff
dft-handoff: $(foreach set,$(DFT_STIL_SETS),$(DFT_WORK)/$(set).stil) $(DFT_WORK)/cluster/clamp.stil \
    $(DFT_WORK)/tile/chains.json $(DFT_WORK)/cluster/chains.json
	mkdir -p $(DFT_HANDOFF)/tile/test $(DFT_HANDOFF)/cluster/test
	cp $(DFT_WORK)/tile/fab_clk.stil $(DFT_HANDOFF)/tile/test/tile_fab_clk.stil
	cp $(DFT_WORK)/tile/chains.txt $(DFT_HANDOFF)/tile/test/tile_chains.txt
	cp $(DFT_WORK)/tile/atpg/coverage.txt $(DFT_HANDOFF)/tile/test/tile_coverage.txt
	for name in fab_clk apb_clk clamp; do cp $(DFT_WORK)/cluster/$$name.stil $(DFT_HANDOFF)/cluster/test/cluster_$$name.stil; done
	cp $(DFT_WORK)/cluster/chains.txt $(DFT_HANDOFF)/cluster/test/cluster_chains.txt
	cp $(DFT_WORK)/cluster/atpg/coverage.txt $(DFT_HANDOFF)/cluster/test/cluster_coverage.txt
	ls -l $(DFT_HANDOFF)/tile/test $(DFT_HANDOFF)/cluster/test

# Every check of the manufacturing test, on release 2.3's final views. The simulations run three
# at a time, each on four threads.
DFT_STEPS = dft-engine-test dft-coverage dft-class-sums dft-class-sums-fault dft-stil dft-inject-lists \
  dft-zero-delay dft-planted dft-flush-all dft-timed-all dft-handoff
.PHONY: dft-release dft-zero-delay dft-planted dft-flush-all dft-timed-all
dft-release:
	STEP_LOGS=$(DFT_WORK)/steps scripts/run_steps.sh $(DFT_STEPS)

dft-zero-delay:
	$(MAKE) -j3 dft-patsim-flush-tile dft-patsim-flush-cluster dft-patsim-clamp \
	  $(foreach set,$(DFT_STIL_SETS),dft-patsim-$(subst /,-,$(set)) dft-patsim-inject-$(subst /,-,$(set)))

dft-planted:
	$(MAKE) -j3 dft-patsim-clamp-open dft-patsim-plant-tile dft-patsim-plant-cluster dft-patsim-faults \
	  dft-model-fault-tile dft-model-fault-cluster

dft-flush-all:
	$(MAKE) -j3 dft-flush dft-flush-faults

# each timed run keeps about one core busy
dft-timed-all:
	$(MAKE) -j6 dft-timed

# In CI the tile's checks run on the placed tile of release 2.1's layout, scan chain stitched and
# before the clock tree, since CI lays out no level to the end.
DFT_CI_STEPS = dft-engine-test dft-engine-plant dft-ci-tile-coverage dft-class-sums-tile dft-class-sums-fault dft-ci-tile-stil \
  dft-patsim-flush-tile dft-patsim-tile-fab_clk dft-patsim-inject-tile-fab_clk dft-patsim-plant-tile \
  dft-model-fault-tile dft-flush-tile-zero
.PHONY: ci-dft dft-ci-tile-coverage dft-ci-tile-stil
ci-dft:
	$(MAKE) VARIANT=spares build/tile_spares/2_3_place.v
	DFT_WORK=build/dft/ci DFT_TILE_NETLIST=build/tile_spares/2_3_place.v STEP_LOGS=build/dft/ci/steps \
	  scripts/run_steps.sh $(DFT_CI_STEPS)

dft-ci-tile-coverage: $(DFT_WORK)/tile/atpg/coverage.json $(DFT_WORK)/tile/inject.txt

dft-ci-tile-stil: $(DFT_WORK)/tile/flush.stil $(DFT_WORK)/tile/fab_clk.stil

# release 2.4: release 2.3 built and signed off with the release bars, then its manufacturing test
.PHONY: release-2.4
release-2.4:
	$(MAKE) release-2.3
	$(MAKE) dft-release

include dft/capture.mk
include dft/dft_transition_sim.mk
include dft/dft_atspeed_timed.mk
include dft/capture_power.mk
include dft/transition.mk
