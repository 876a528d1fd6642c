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
  scripts/sim_cells.py
DFT_COVERAGE_SOURCES = dft/coverage.py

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
