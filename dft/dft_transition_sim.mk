# at-speed (launch on capture) STIL files and their zero-delay simulations

DFT_TRANSITION_SETS = tile/fab_clk cluster/fab_clk cluster/apb_clk
DFT_TRANSITION_PERIOD_fab_clk = 0.833
DFT_TRANSITION_PERIOD_apb_clk = 4.0

# the generator's sets, faults and injection lists
DFT_TRANSITION_PATTERNS_tile ?= $(DFT_STIL_WORK)/tile/transition
DFT_TRANSITION_PATTERNS_cluster ?= $(DFT_STIL_WORK)/cluster/transition
DFT_TRANSITION_INJECT_tile ?= $(DFT_TRANSITION_PATTERNS_tile)/inject.txt
DFT_TRANSITION_INJECT_cluster ?= $(DFT_TRANSITION_PATTERNS_cluster)/inject_tile.txt \
  $(DFT_TRANSITION_PATTERNS_cluster)/inject_top.txt
DFT_TRANSITION_SAMPLE_COUNT ?= 300

# The cluster's fab_clk set is simulated in parts side by side, each with its own setup and final
# unload, since one run of it takes hours.
DFT_TRANSITION_PARTS_tile_fab_clk ?= 2
DFT_TRANSITION_PARTS_cluster_fab_clk ?= 3
DFT_TRANSITION_PARTS_cluster_apb_clk ?= 1

# planted slow-to-rise faults: a D input that only its own flip-flop sees
DFT_TRANSITION_PLANT_tile ?= g_side[1].g_track[6].u_mux.track[2]$$_SDFF_PP0_/D=0
DFT_TRANSITION_PLANT_cluster ?= u_tile_1_2.g_side[1].g_track[6].u_mux.track[2]$$_SDFF_PP0_/D=0

# level and clock of a set, its STIL file, and the generator's files without their suffix
dft_transition_level = $(patsubst %/,%,$(dir $(1)))
dft_transition_stil = $(DFT_STIL_WORK)/$(1)/sim/transition-stil/$(2).stil
dft_transition_setup = $(DFT_STIL_WORK)/$(1)/sim/transition-stil/$(2)_setup.stil
dft_transition_set = $(DFT_TRANSITION_PATTERNS_$(1))/$(2)
dft_transition_targets = $(foreach set,$(DFT_TRANSITION_SETS),$(1)-$(subst /,-,$(set)))

.PHONY: dft-transition-stil dft-transition-sim dft-transition-planted dft-transition-sim-faults \
  $(call dft_transition_targets,dft-transition-patsim) $(call dft_transition_targets,dft-transition-inject) \
  $(call dft_transition_targets,dft-transition-sample) dft-transition-plant-tile dft-transition-plant-cluster

define dft_transition_rules
$(call dft_transition_stil,$(1),$(2)): $(DFT_STIL_WORK)/$(1)/chains.json $(DFT_STIL_MODELS_$(1))/$(2).model \
    $(call dft_transition_set,$(1),$(2)).patterns $(call dft_transition_set,$(1),$(2)).responses dft/stil.py
	python3 dft/stil.py patterns --chains $$< --model $(DFT_STIL_MODELS_$(1))/$(2).model \
	  --patterns $(call dft_transition_set,$(1),$(2)).patterns \
	  --responses $(call dft_transition_set,$(1),$(2)).responses \
	  --at-speed $(DFT_TRANSITION_PERIOD_$(2)) --title $(1)_$(2)_transition --out $$@

ifeq ($(DFT_TRANSITION_PARTS_$(1)_$(2)),1)
dft-transition-patsim-$(1)-$(2): $(call dft_transition_stil,$(1),$(2)) $(DFT_PATSIM_SOURCES)
	$(DFT_PATSIM) run $(DFT_PATSIM_$(1)) --stil $$< --at-speed $(DFT_TRANSITION_PERIOD_$(2)) \
	  --seed $(DFT_STIL_RANDOM_SEED) --work $(DFT_STIL_WORK)/$(1)/sim/transition-$(2)
else
dft-transition-patsim-$(1)-$(2): \
  $(foreach part,$(shell seq $(DFT_TRANSITION_PARTS_$(1)_$(2))),dft-transition-patsim-$(1)-$(2)-part$(part))

dft-transition-patsim-$(1)-$(2)-part%: $(DFT_STIL_WORK)/$(1)/chains.json $(DFT_STIL_MODELS_$(1))/$(2).model \
    $(call dft_transition_set,$(1),$(2)).patterns $(call dft_transition_set,$(1),$(2)).responses $(DFT_PATSIM_SOURCES)
	count=$$$$(grep -m 1 '^patterns ' $(call dft_transition_set,$(1),$(2)).patterns | cut -d ' ' -f 3) && \
	size=$$$$(( (count + $(DFT_TRANSITION_PARTS_$(1)_$(2)) - 1) / $(DFT_TRANSITION_PARTS_$(1)_$(2)) )) && \
	start=$$$$(( ($$* - 1) * size )) && \
	python3 dft/stil.py patterns --chains $(DFT_STIL_WORK)/$(1)/chains.json --model $(DFT_STIL_MODELS_$(1))/$(2).model \
	  --patterns $(call dft_transition_set,$(1),$(2)).patterns \
	  --responses $(call dft_transition_set,$(1),$(2)).responses --start $$$$start \
	  --first $$$$(( count - start < size ? count - start : size )) --at-speed $(DFT_TRANSITION_PERIOD_$(2)) \
	  --title $(1)_$(2)_transition_part$$* --out $(DFT_STIL_WORK)/$(1)/sim/transition-$(2)-part$$*/$(2).stil && \
	$(DFT_PATSIM) run $(DFT_PATSIM_$(1)) --stil $(DFT_STIL_WORK)/$(1)/sim/transition-$(2)-part$$*/$(2).stil \
	  --at-speed $(DFT_TRANSITION_PERIOD_$(2)) --seed $(DFT_STIL_RANDOM_SEED) \
	  --work $(DFT_STIL_WORK)/$(1)/sim/transition-$(2)-part$$*
endif

# the injection reads the STIL up to its setup, so one pattern is enough there
$(call dft_transition_setup,$(1),$(2)): $(DFT_STIL_WORK)/$(1)/chains.json $(DFT_STIL_MODELS_$(1))/$(2).model \
    $(call dft_transition_set,$(1),$(2)).patterns $(call dft_transition_set,$(1),$(2)).responses dft/stil.py
	python3 dft/stil.py patterns --chains $$< --model $(DFT_STIL_MODELS_$(1))/$(2).model \
	  --patterns $(call dft_transition_set,$(1),$(2)).patterns \
	  --responses $(call dft_transition_set,$(1),$(2)).responses --first 1 \
	  --at-speed $(DFT_TRANSITION_PERIOD_$(2)) --title $(1)_$(2)_transition_setup --out $$@

DFT_TRANSITION_INJECT_$(1)_$(2) = $(DFT_PATSIM) inject $(DFT_PATSIM_$(1)) --transition \
  --at-speed $(DFT_TRANSITION_PERIOD_$(2)) --stil $(call dft_transition_setup,$(1),$(2)) \
  --chains $(DFT_STIL_WORK)/$(1)/chains.json --model $(DFT_STIL_MODELS_$(1))/$(2).model \
  --patterns $(call dft_transition_set,$(1),$(2)).patterns --responses $(call dft_transition_set,$(1),$(2)).responses

dft-transition-inject-$(1)-$(2): $(call dft_transition_setup,$(1),$(2)) $(DFT_TRANSITION_INJECT_$(1)) $(DFT_PATSIM_SOURCES)
	test -n "$$(DFT_TRANSITION_INJECT_$(1))" || \
	  { echo "FAIL no injection list in $(DFT_TRANSITION_PATTERNS_$(1))"; exit 1; }
	$$(DFT_TRANSITION_INJECT_$(1)_$(2)) $$(foreach list,$$(DFT_TRANSITION_INJECT_$(1)),--faults $$(list)) \
	  --work $(DFT_STIL_WORK)/$(1)/sim/transition-inject-$(2)

# A sample of the faults that the engine's two-frame fault simulation credits to the set, injected.
# Faults on the scan path are left out, since a gross delay there has passed long before the unload.
dft-transition-sample-$(1)-$(2): $(call dft_transition_setup,$(1),$(2)) $(DFT_STIL_ENGINE) $(DFT_PATSIM_SOURCES)
	$(DFT_PATSIM) select --frames 2 --class target --engine $(DFT_STIL_ENGINE) --model $(DFT_STIL_MODELS_$(1))/$(2).model \
	  --model-faults $(call dft_transition_set,$(1),$(2)).faults --fault-table $(DFT_TRANSITION_PATTERNS_$(1))/faults.tsv \
	  --patterns $(call dft_transition_set,$(1),$(2)).patterns --set $(2) --count $(DFT_TRANSITION_SAMPLE_COUNT) \
	  --seed $(DFT_STIL_RANDOM_SEED) --work $(DFT_STIL_WORK)/$(1)/sim/transition-sample-$(2) \
	  --out $(DFT_STIL_WORK)/$(1)/sim/transition-sample-$(2)/faults.txt
	$$(DFT_TRANSITION_INJECT_$(1)_$(2)) --faults $(DFT_STIL_WORK)/$(1)/sim/transition-sample-$(2)/faults.txt \
	  --work $(DFT_STIL_WORK)/$(1)/sim/transition-sample-$(2)
endef
$(foreach set,$(DFT_TRANSITION_SETS),\
  $(eval $(call dft_transition_rules,$(call dft_transition_level,$(set)),$(notdir $(set)))))

dft-transition-stil: $(foreach set,$(DFT_TRANSITION_SETS),\
  $(call dft_transition_stil,$(call dft_transition_level,$(set)),$(notdir $(set))))

# A planted slow-to-rise on the fab_clk set: the first mismatch must be where the engine's two-frame
# fault simulation first detects the fault. The patterns after that one cannot change the verdict, so
# the run stops with it.
define dft_transition_plant
dft-transition-plant-$(1): $(DFT_STIL_WORK)/$(1)/chains.json $(DFT_STIL_MODELS_$(1))/fab_clk.model \
    $(call dft_transition_set,$(1),fab_clk).patterns $(call dft_transition_set,$(1),fab_clk).responses \
    $(DFT_STIL_ENGINE) $(DFT_PATSIM_SOURCES)
	expected="$$$$($(DFT_PATSIM) predict --frames 2 --plant '$$(DFT_TRANSITION_PLANT_$(1))' --engine $(DFT_STIL_ENGINE) \
	  --model $(DFT_STIL_MODELS_$(1))/fab_clk.model --model-faults $(call dft_transition_set,$(1),fab_clk).faults \
	  --fault-table $(DFT_TRANSITION_PATTERNS_$(1))/faults.tsv \
	  --patterns $(call dft_transition_set,$(1),fab_clk).patterns --work $(DFT_STIL_WORK)/$(1)/sim/transition-plant)" && \
	python3 dft/stil.py patterns --chains $(DFT_STIL_WORK)/$(1)/chains.json --model $(DFT_STIL_MODELS_$(1))/fab_clk.model \
	  --patterns $(call dft_transition_set,$(1),fab_clk).patterns \
	  --responses $(call dft_transition_set,$(1),fab_clk).responses --first $$$$(( $$$${expected%% *} + 1 )) \
	  --at-speed $(DFT_TRANSITION_PERIOD_fab_clk) --title $(1)_fab_clk_plant \
	  --out $(DFT_STIL_WORK)/$(1)/sim/transition-plant/fab_clk.stil && \
	$(DFT_PATSIM) plant $(DFT_PATSIM_$(1)) --transition --at-speed $(DFT_TRANSITION_PERIOD_fab_clk) \
	  --stil $(DFT_STIL_WORK)/$(1)/sim/transition-plant/fab_clk.stil --chains $(DFT_STIL_WORK)/$(1)/chains.json \
	  --plant '$$(DFT_TRANSITION_PLANT_$(1))' --expect-pattern "$$$${expected%% *}" --expect-flop "$$$${expected#* }" \
	  --work $(DFT_STIL_WORK)/$(1)/sim/transition-plant
endef
$(foreach level,tile cluster,$(eval $(call dft_transition_plant,$(level))))

# Each check fails on a bad input: one expected bit inverted, the pulse pair checked against another
# period, an injected fault that nothing can detect, a detected one given the other direction, and
# one named at a flip-flop whose capture is unknown. A run passes here only with the failure that its
# input must cause.
DFT_TRANSITION_FAULTS = $(DFT_STIL_WORK)/tile/sim/transition-faults
DFT_TRANSITION_TILE = $(call dft_transition_set,tile,fab_clk)
DFT_TRANSITION_FIRST = cat $(DFT_TRANSITION_INJECT_tile) | grep -m 1 '^[0-9].* fab_clk [0-9]* [^-]'
DFT_TRANSITION_SHORT = python3 dft/stil.py patterns --chains $(DFT_STIL_WORK)/tile/chains.json \
  --model $(DFT_STIL_MODELS_tile)/fab_clk.model --patterns $(DFT_TRANSITION_TILE).patterns --first 4 \
  --at-speed $(DFT_TRANSITION_PERIOD_fab_clk)
dft-transition-sim-faults: $(DFT_STIL_WORK)/tile/chains.json $(DFT_STIL_MODELS_tile)/fab_clk.model \
    $(DFT_TRANSITION_TILE).patterns $(DFT_TRANSITION_TILE).responses $(call dft_transition_setup,tile,fab_clk) \
    $(DFT_PATSIM_SOURCES) tests/cases/dft/inject_transition_undetected_tile.txt $(DFT_TRANSITION_INJECT_tile)
	mkdir -p $(DFT_TRANSITION_FAULTS)
	test -n "$(DFT_TRANSITION_INJECT_tile)" || \
	  { echo "FAIL no injection list in $(DFT_TRANSITION_PATTERNS_tile)"; exit 1; }
	flop="$$($(DFT_PATSIM) flip --model $(DFT_STIL_MODELS_tile)/fab_clk.model \
	  --responses $(DFT_TRANSITION_TILE).responses --pattern 0 --out $(DFT_TRANSITION_FAULTS)/flipped.responses)" && \
	$(DFT_TRANSITION_SHORT) --responses $(DFT_TRANSITION_FAULTS)/flipped.responses --title tile_fab_clk_flipped \
	  --out $(DFT_TRANSITION_FAULTS)/flipped.stil && \
	if $(DFT_PATSIM) run $(DFT_PATSIM_tile) --stil $(DFT_TRANSITION_FAULTS)/flipped.stil \
	    --at-speed $(DFT_TRANSITION_PERIOD_fab_clk) --seed $(DFT_STIL_RANDOM_SEED) \
	    --work $(DFT_TRANSITION_FAULTS)/flipped > $(DFT_TRANSITION_FAULTS)/flipped.log; then \
	  echo "FAIL an inverted expected bit passed"; exit 1; fi && \
	test "$$(grep -c '^FAIL pattern ' $(DFT_TRANSITION_FAULTS)/flipped.log)" = 1 && \
	grep '^FAIL pattern 0 chain ' $(DFT_TRANSITION_FAULTS)/flipped.log | grep -qF "($$flop)" && \
	echo "PASS an inverted expected bit of $$flop fails pattern 0 at that flip-flop alone"
	$(DFT_TRANSITION_SHORT) --responses $(DFT_TRANSITION_TILE).responses --title tile_fab_clk_short \
	  --out $(DFT_TRANSITION_FAULTS)/short.stil
	if $(DFT_PATSIM) run $(DFT_PATSIM_tile) --stil $(DFT_TRANSITION_FAULTS)/short.stil \
	    --at-speed $(DFT_TRANSITION_PERIOD_apb_clk) --seed $(DFT_STIL_RANDOM_SEED) \
	    --work $(DFT_TRANSITION_FAULTS)/period > $(DFT_TRANSITION_FAULTS)/period.log; then \
	  echo "FAIL a pulse pair at the wrong period passed"; exit 1; fi
	grep -q '^FAIL capture 0: rising edges of fab_clk and fab_clk 833 ps apart' $(DFT_TRANSITION_FAULTS)/period.log
	echo "PASS the fab_clk pair fails a check against the apb_clk period"
	if $(DFT_TRANSITION_INJECT_tile_fab_clk) --faults tests/cases/dft/inject_transition_undetected_tile.txt \
	    --work $(DFT_TRANSITION_FAULTS)/undetected > $(DFT_TRANSITION_FAULTS)/undetected.log; then \
	  echo "FAIL an undetectable injected transition fault passed"; exit 1; fi
	grep -q '^FAIL fault 0 .*no observed flip-flop differs' $(DFT_TRANSITION_FAULTS)/undetected.log
	echo "PASS an undetectable injected transition fault fails the injection"
	$(DFT_TRANSITION_FIRST) | awk '{ $$4 = 1 - $$4; print }' > $(DFT_TRANSITION_FAULTS)/reversed.txt
	if $(DFT_TRANSITION_INJECT_tile_fab_clk) --faults $(DFT_TRANSITION_FAULTS)/reversed.txt \
	    --work $(DFT_TRANSITION_FAULTS)/reversed > $(DFT_TRANSITION_FAULTS)/reversed.log; then \
	  echo "FAIL a detected transition fault given the other direction passed"; exit 1; fi
	grep -q '^FAIL fault 0 .*no observed flip-flop differs (its pin did not hold the old value' \
	  $(DFT_TRANSITION_FAULTS)/reversed.log
	echo "PASS a detected transition fault given the other direction is not launched"
	python3 -c "import sys; sys.path.insert(0, 'dft'); import stil; m = stil.Model(sys.argv[1]); \
	  r = stil.read_bits(sys.argv[2], 'responses', m, len(m.outputs), '01X'); f = sys.argv[3].split(); \
	  f[6] = m.outputs[r[int(f[5])].index('X')]; print(' '.join(f))" $(DFT_STIL_MODELS_tile)/fab_clk.model \
	  $(DFT_TRANSITION_TILE).responses "$$($(DFT_TRANSITION_FIRST))" > $(DFT_TRANSITION_FAULTS)/elsewhere.txt
	if $(DFT_TRANSITION_INJECT_tile_fab_clk) --faults $(DFT_TRANSITION_FAULTS)/elsewhere.txt \
	    --work $(DFT_TRANSITION_FAULTS)/elsewhere > $(DFT_TRANSITION_FAULTS)/elsewhere.log; then \
	  echo "FAIL a transition fault named at another flip-flop passed"; exit 1; fi
	grep -q '^FAIL fault 0 .*not the expected flip-flop' $(DFT_TRANSITION_FAULTS)/elsewhere.log
	echo "PASS a transition fault named at another flip-flop fails the injection"

# three simulations at a time, each on four threads
dft-transition-sim:
	$(MAKE) -j3 $(call dft_transition_targets,dft-transition-patsim) $(call dft_transition_targets,dft-transition-inject)

dft-transition-planted:
	$(MAKE) -j3 dft-transition-plant-tile dft-transition-plant-cluster dft-transition-sim-faults
