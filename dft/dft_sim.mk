# STIL patterns of the routed netlists and their simulations: chain descriptions, the flush, the
# clamp pattern, the generator's pattern sets, planted faults and injected faults

DFT_STIL_WORK ?= build/dft
DFT_STIL_TILE ?= build/tile_spares/views/tile.v
DFT_STIL_CLUSTER ?= build/cluster_recovery/views/cluster.v

# the test models, the generator's patterns and responses, and the engine
DFT_STIL_MODELS_tile ?= $(DFT_STIL_WORK)/tile/model
DFT_STIL_MODELS_cluster ?= $(DFT_STIL_WORK)/cluster/model
DFT_STIL_PATTERNS_tile ?= $(DFT_STIL_WORK)/tile/atpg
DFT_STIL_PATTERNS_cluster ?= $(DFT_STIL_WORK)/cluster/atpg
DFT_STIL_NONSCAN ?= $(DFT_STIL_MODELS_cluster)/nonscan.txt
DFT_STIL_ENGINE ?= build/dft/engine/atpg_engine
DFT_STIL_SETS = tile/fab_clk cluster/fab_clk cluster/apb_clk

# faults for the injection: the generator's lists, or a sample of the engine's own fault simulation
DFT_STIL_INJECT_tile ?= $(DFT_STIL_WORK)/tile/inject.txt
DFT_STIL_INJECT_cluster ?= $(DFT_STIL_WORK)/cluster/inject_tile.txt $(DFT_STIL_WORK)/cluster/inject_top.txt

# random patterns for runs ahead of the generator's, graded by the engine's good-machine simulation
DFT_STIL_RANDOM_COUNT ?= 8
DFT_STIL_RANDOM_SEED ?= 1
DFT_STIL_SAMPLE_COUNT ?= 300

# planted stuck-at faults: a D input that only its own flip-flop sees, so the first mismatch is there
DFT_STIL_PLANT_tile ?= u_control.pointer_p0[2]$$_SDFF_PP1_/D=0
DFT_STIL_PLANT_cluster ?= u_tile_1_2.u_control.pointer_p0[2]$$_SDFF_PP1_/D=0
# an open clamp: the clamp input of the AND gate ahead of one outgoing band register, tied high
DFT_STIL_CLAMP_PLANT ?= _11329_/A=1
DFT_STIL_CLAMP_FLOP ?= u_band_north.g_segment[2].g_track[0].outgoing[0]$$_DFF_P_
# a scan input stuck in tile (0, 2)'s chain, which the flush must show
DFT_STIL_FLUSH_PLANT ?= u_tile_0_2.g_side[1].g_track[3].u_mux.track[4]$$_SDFF_PP0_/SI=1

DFT_STIL_SOURCES = dft/stil.py dft/chains.py scripts/netlist.py scripts/scan_chains.py scripts/sim_cells.py
DFT_PATSIM_SOURCES = dft/patsim.py $(DFT_STIL_SOURCES) tests/dft/stil_tb.sv
DFT_PATSIM = python3 dft/patsim.py
# an hour a simulation did not suffice for the at-speed tile set beside other runs
DFT_PATSIM_TIMEOUT = 7200
DFT_PATSIM_SIM = $(if $(SIM_GATE_OPTIONS),,$(error SIM_GATE_OPTIONS is not set in tools/tools.mk)) \
  --sim "$(SIM) $(SIM_GATE_OPTIONS)" --timeout $(DFT_PATSIM_TIMEOUT)
DFT_PATSIM_tile = $(DFT_PATSIM_SIM) --level tile --tile $(DFT_STIL_TILE)
DFT_PATSIM_cluster = $(DFT_PATSIM_SIM) --level cluster --tile $(DFT_STIL_TILE) --cluster $(DFT_STIL_CLUSTER) \
  --nonscan $(DFT_STIL_NONSCAN)

.PHONY: dft-chains dft-stil dft-patsim dft-patsim-flush-tile dft-patsim-flush-cluster dft-patsim-clamp \
  dft-patsim-clamp-open dft-patsim-faults dft-random-patterns \
  $(foreach set,$(DFT_STIL_SETS),dft-patsim-$(subst /,-,$(set)) dft-patsim-smoke-$(subst /,-,$(set)) \
    dft-patsim-inject-$(subst /,-,$(set)) dft-patsim-sample-$(subst /,-,$(set)))

# chain descriptions
$(DFT_STIL_WORK)/tile/chains.json: $(DFT_STIL_TILE) $(DFT_STIL_SOURCES)
	python3 dft/chains.py --level tile --tile $(DFT_STIL_TILE) --out $(dir $@)

$(DFT_STIL_WORK)/cluster/chains.json: $(DFT_STIL_TILE) $(DFT_STIL_CLUSTER) $(DFT_STIL_SOURCES)
	python3 dft/chains.py --level cluster --tile $(DFT_STIL_TILE) --cluster $(DFT_STIL_CLUSTER) --out $(dir $@)

dft-chains: $(DFT_STIL_WORK)/tile/chains.json $(DFT_STIL_WORK)/cluster/chains.json

# the flush and the clamp pattern
$(DFT_STIL_WORK)/%/flush.stil: $(DFT_STIL_WORK)/%/chains.json dft/stil.py
	python3 dft/stil.py flush --chains $< --out $@

$(DFT_STIL_WORK)/cluster/clamp.stil: $(DFT_STIL_WORK)/cluster/chains.json dft/clamp.json dft/stil.py
	python3 dft/stil.py clamp --chains $< --description dft/clamp.json --out $@

# each pattern set: build/dft/LEVEL/CLOCK.stil
define dft_stil_set
$(DFT_STIL_WORK)/$(1)/$(2).stil: $(DFT_STIL_WORK)/$(1)/chains.json $(DFT_STIL_MODELS_$(1))/$(2).model \
    $(DFT_STIL_PATTERNS_$(1))/$(2).patterns $(DFT_STIL_PATTERNS_$(1))/$(2).responses dft/stil.py
	python3 dft/stil.py patterns --chains $$< --model $(DFT_STIL_MODELS_$(1))/$(2).model \
	  --patterns $(DFT_STIL_PATTERNS_$(1))/$(2).patterns --responses $(DFT_STIL_PATTERNS_$(1))/$(2).responses \
	  --title $(1)_$(2) --out $$@
endef
$(foreach set,$(DFT_STIL_SETS),$(eval $(call dft_stil_set,$(patsubst %/,%,$(dir $(set))),$(notdir $(set)))))

dft-stil: $(DFT_STIL_WORK)/tile/flush.stil $(DFT_STIL_WORK)/cluster/flush.stil $(DFT_STIL_WORK)/cluster/clamp.stil \
  $(foreach set,$(DFT_STIL_SETS),$(DFT_STIL_WORK)/$(set).stil)

# random patterns and the engine's responses to them, to stand in for the generator's:
# make dft-random-patterns, then DFT_STIL_PATTERNS_tile=build/dft/tile/random (and the cluster's)
dft-random-patterns: $(foreach set,$(DFT_STIL_SETS),$(DFT_STIL_WORK)/$(dir $(set))random/$(notdir $(set)).responses)

define dft_random_set
$(DFT_STIL_WORK)/$(1)/random/%.responses: $(DFT_STIL_MODELS_$(1))/%.model $(DFT_STIL_ENGINE) dft/patsim.py
	mkdir -p $$(dir $$@)
	$(DFT_PATSIM) random --model $$< --count $(DFT_STIL_RANDOM_COUNT) --seed $(DFT_STIL_RANDOM_SEED) \
	  --out $$(@:.responses=.patterns)
	$(DFT_STIL_ENGINE) sim --model $$< --patterns $$(@:.responses=.patterns) --responses-out $$@ --threads 4
endef
$(foreach level,tile cluster,$(eval $(call dft_random_set,$(level))))

# zero-delay runs
dft-patsim-flush-tile: $(DFT_STIL_WORK)/tile/flush.stil $(DFT_STIL_TILE) $(DFT_PATSIM_SOURCES)
	$(DFT_PATSIM) run $(DFT_PATSIM_tile) --stil $< --work $(DFT_STIL_WORK)/tile/sim/flush

dft-patsim-flush-cluster: $(DFT_STIL_WORK)/cluster/flush.stil $(DFT_STIL_TILE) $(DFT_STIL_CLUSTER) $(DFT_PATSIM_SOURCES)
	$(DFT_PATSIM) run $(DFT_PATSIM_cluster) --stil $< --work $(DFT_STIL_WORK)/cluster/sim/flush

dft-patsim-clamp: $(DFT_STIL_WORK)/cluster/clamp.stil $(DFT_STIL_TILE) $(DFT_STIL_CLUSTER) $(DFT_PATSIM_SOURCES)
	$(DFT_PATSIM) run $(DFT_PATSIM_cluster) --stil $< --work $(DFT_STIL_WORK)/cluster/sim/clamp

# passes only if the open clamp's first mismatch is its own band register, unloaded after the pattern
dft-patsim-clamp-open: $(DFT_STIL_WORK)/cluster/clamp.stil $(DFT_STIL_TILE) $(DFT_STIL_CLUSTER) $(DFT_PATSIM_SOURCES)
	$(DFT_PATSIM) plant $(DFT_PATSIM_cluster) --stil $< --work $(DFT_STIL_WORK)/cluster/sim/clamp-open \
	  --chains $(DFT_STIL_WORK)/cluster/chains.json --plant '$(DFT_STIL_CLAMP_PLANT)' --expect-pattern load \
	  --expect-flop '$(DFT_STIL_CLAMP_FLOP)'

define dft_patsim_set
dft-patsim-$(1)-$(2): $(DFT_STIL_WORK)/$(1)/$(2).stil $(DFT_PATSIM_SOURCES)
	$(DFT_PATSIM) run $(DFT_PATSIM_$(1)) --stil $$< --seed $(DFT_STIL_RANDOM_SEED) \
	  --work $(DFT_STIL_WORK)/$(1)/sim/$(2)

# random patterns with the bench's own responses: the load and unload arithmetic alone
dft-patsim-smoke-$(1)-$(2): $(DFT_STIL_WORK)/$(1)/chains.json $(DFT_STIL_MODELS_$(1))/$(2).model $(DFT_PATSIM_SOURCES)
	$(DFT_PATSIM) smoke $(DFT_PATSIM_$(1)) --chains $$< --model $(DFT_STIL_MODELS_$(1))/$(2).model --count 4 \
	  --work $(DFT_STIL_WORK)/$(1)/sim/smoke-$(2)

dft-patsim-inject-$(1)-$(2): $(DFT_STIL_WORK)/$(1)/$(2).stil $(DFT_STIL_INJECT_$(1)) $(DFT_PATSIM_SOURCES)
	$(DFT_PATSIM) inject $(DFT_PATSIM_$(1)) --stil $$< --chains $(DFT_STIL_WORK)/$(1)/chains.json \
	  --model $(DFT_STIL_MODELS_$(1))/$(2).model --patterns $(DFT_STIL_PATTERNS_$(1))/$(2).patterns \
	  --responses $(DFT_STIL_PATTERNS_$(1))/$(2).responses $(foreach list,$(DFT_STIL_INJECT_$(1)),--faults $(list)) \
	  --work $(DFT_STIL_WORK)/$(1)/sim/inject-$(2)

# a sample of the faults that the engine's fault simulation credits to the set, injected
dft-patsim-sample-$(1)-$(2): $(DFT_STIL_WORK)/$(1)/$(2).stil $(DFT_STIL_ENGINE) $(DFT_PATSIM_SOURCES)
	$(DFT_PATSIM) select --engine $(DFT_STIL_ENGINE) --model $(DFT_STIL_MODELS_$(1))/$(2).model \
	  --model-faults $(DFT_STIL_MODELS_$(1))/$(2).faults --fault-table $(DFT_STIL_MODELS_$(1))/faults.tsv \
	  --patterns $(DFT_STIL_PATTERNS_$(1))/$(2).patterns --set $(2) --count $(DFT_STIL_SAMPLE_COUNT) \
	  --seed $(DFT_STIL_RANDOM_SEED) --work $(DFT_STIL_WORK)/$(1)/sim/sample-$(2) \
	  --out $(DFT_STIL_WORK)/$(1)/sim/sample-$(2)/faults.txt
	$(DFT_PATSIM) inject $(DFT_PATSIM_$(1)) --stil $$< --chains $(DFT_STIL_WORK)/$(1)/chains.json \
	  --model $(DFT_STIL_MODELS_$(1))/$(2).model --patterns $(DFT_STIL_PATTERNS_$(1))/$(2).patterns \
	  --responses $(DFT_STIL_PATTERNS_$(1))/$(2).responses --faults $(DFT_STIL_WORK)/$(1)/sim/sample-$(2)/faults.txt \
	  --work $(DFT_STIL_WORK)/$(1)/sim/sample-$(2)
endef
$(foreach set,$(DFT_STIL_SETS),$(eval $(call dft_patsim_set,$(patsubst %/,%,$(dir $(set))),$(notdir $(set)))))

# a planted stuck-at on the fab_clk set: the first mismatch must be where the engine's fault
# simulation first detects the fault
dft-patsim-plant-%: $(DFT_STIL_WORK)/%/fab_clk.stil $(DFT_STIL_ENGINE) $(DFT_PATSIM_SOURCES)
	expected="$$($(DFT_PATSIM) predict --plant '$(DFT_STIL_PLANT_$*)' --engine $(DFT_STIL_ENGINE) \
	  --model $(DFT_STIL_MODELS_$*)/fab_clk.model --model-faults $(DFT_STIL_MODELS_$*)/fab_clk.faults \
	  --fault-table $(DFT_STIL_MODELS_$*)/faults.tsv --patterns $(DFT_STIL_PATTERNS_$*)/fab_clk.patterns \
	  --work $(DFT_STIL_WORK)/$*/sim/plant)" && \
	$(DFT_PATSIM) plant $(DFT_PATSIM_$*) --stil $< --chains $(DFT_STIL_WORK)/$*/chains.json \
	  --plant '$(DFT_STIL_PLANT_$*)' --expect-pattern "$${expected%% *}" --expect-flop "$${expected#* }" \
	  --work $(DFT_STIL_WORK)/$*/sim/plant

# Each check fails on a planted fault: a stuck scan input in the flush, a wrong value in the
# non-scan list, one cell's parity flipped in the chain description, and an injected fault that
# nothing can detect. A run passes here only with the failure that its plant must cause.
DFT_STIL_FAULTS = $(DFT_STIL_WORK)/cluster/sim/faults
dft-patsim-faults: $(DFT_STIL_WORK)/cluster/flush.stil $(DFT_STIL_WORK)/tile/fab_clk.stil $(DFT_PATSIM_SOURCES) \
    tests/cases/dft/inject_undetected_tile.txt
	mkdir -p $(DFT_STIL_FAULTS)
	$(DFT_PATSIM) plant $(DFT_PATSIM_cluster) --stil $(DFT_STIL_WORK)/cluster/flush.stil \
	  --chains $(DFT_STIL_WORK)/cluster/chains.json --plant '$(DFT_STIL_FLUSH_PLANT)' \
	  --work $(DFT_STIL_FAULTS)/flush-si
	sed '0,/ 0$$/s// 1/' $(DFT_STIL_NONSCAN) > $(DFT_STIL_FAULTS)/nonscan.txt
	if $(DFT_PATSIM) run $(DFT_PATSIM_cluster) --nonscan $(DFT_STIL_FAULTS)/nonscan.txt \
	    --stil $(DFT_STIL_WORK)/cluster/flush.stil --work $(DFT_STIL_FAULTS)/nonscan > $(DFT_STIL_FAULTS)/nonscan.log; \
	  then echo "FAIL a wrong value in the non-scan list passed"; exit 1; fi
	grep -q '^FAIL after test_setup' $(DFT_STIL_FAULTS)/nonscan.log
	echo "PASS a wrong value in the non-scan list fails the check after test_setup"
	sed '0,/"parity": 0/s//"parity": 1/' $(DFT_STIL_WORK)/tile/chains.json > $(DFT_STIL_FAULTS)/chains.json
	if $(DFT_PATSIM) smoke $(DFT_PATSIM_tile) --chains $(DFT_STIL_FAULTS)/chains.json \
	    --model $(DFT_STIL_MODELS_tile)/fab_clk.model --count 2 --work $(DFT_STIL_FAULTS)/parity \
	    > $(DFT_STIL_FAULTS)/parity.log; then echo "FAIL a flipped parity passed"; exit 1; fi
	grep -q '^FAIL load 0: 4736 of 4737' $(DFT_STIL_FAULTS)/parity.log
	echo "PASS a flipped parity in the chain description fails the load check at one flip-flop"
	if $(DFT_PATSIM) inject $(DFT_PATSIM_tile) --stil $(DFT_STIL_WORK)/tile/fab_clk.stil \
	    --chains $(DFT_STIL_WORK)/tile/chains.json --model $(DFT_STIL_MODELS_tile)/fab_clk.model \
	    --patterns $(DFT_STIL_PATTERNS_tile)/fab_clk.patterns --responses $(DFT_STIL_PATTERNS_tile)/fab_clk.responses \
	    --faults tests/cases/dft/inject_undetected_tile.txt --work $(DFT_STIL_FAULTS)/inject \
	    > $(DFT_STIL_FAULTS)/inject.log; then echo "FAIL an undetectable injected fault passed"; exit 1; fi
	grep -q '^FAIL fault 0 .*no observed flip-flop differs' $(DFT_STIL_FAULTS)/inject.log
	echo "PASS an undetectable injected fault fails the injection"

dft-patsim: dft-patsim-flush-tile dft-patsim-flush-cluster dft-patsim-clamp dft-patsim-clamp-open \
  $(foreach set,$(DFT_STIL_SETS),dft-patsim-$(subst /,-,$(set)) dft-patsim-inject-$(subst /,-,$(set))) \
  dft-patsim-plant-tile dft-patsim-plant-cluster dft-patsim-faults
