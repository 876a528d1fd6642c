DFT_ENGINE_BUILD = build/dft/engine
DFT_ENGINE = $(DFT_ENGINE_BUILD)/atpg_engine
DFT_ENGINE_TEST = build/dft/engine-test
DFT_ENGINE_SOURCES = $(wildcard dft/engine/*.cpp)
DFT_ENGINE_HEADERS = $(wildcard dft/engine/*.h)
DFT_ENGINE_CXX ?= g++
DFT_ENGINE_FLAGS = -std=c++17 -O2 -Wall -Wextra -pthread

.PHONY: dft-engine dft-engine-test dft-engine-timing dft-engine-plant

dft-engine: $(DFT_ENGINE)

$(DFT_ENGINE): $(DFT_ENGINE_SOURCES) $(DFT_ENGINE_HEADERS) dft/engine/engine.mk
	@mkdir -p $(dir $@)
	$(DFT_ENGINE_CXX) $(DFT_ENGINE_FLAGS) -o $@ $(DFT_ENGINE_SOURCES)

dft-engine-test: $(DFT_ENGINE) dft/engine/test_engine.py
	python3 dft/engine/test_engine.py --engine $(DFT_ENGINE) --cases tests/cases/dft/engine --work $(DFT_ENGINE_TEST)

# copies of the engine with a fault planted in the frame link or the transition rule must fail the
# two-frame checks
DFT_ENGINE_PLANTS = frame-link transition-rule fsim-condition held-state

dft-engine-plant: $(DFT_ENGINE_SOURCES) $(DFT_ENGINE_HEADERS) dft/engine/test_engine.py
	for plant in $(DFT_ENGINE_PLANTS); do \
	  python3 dft/engine/test_engine.py --plant $$plant --cxx "$(DFT_ENGINE_CXX)" --flags "$(DFT_ENGINE_FLAGS)" \
	    --two-frame-models 60 --work $(DFT_ENGINE_TEST)/plant | tail -n 1 | tee $(DFT_ENGINE_TEST)/plant-$$plant.txt; \
	  grep -q '^PASS' $(DFT_ENGINE_TEST)/plant-$$plant.txt || exit 1; \
	done

# a random model of the cluster's size, generated and run on four threads
DFT_ENGINE_LARGE = $(DFT_ENGINE_TEST)/large

dft-engine-timing: $(DFT_ENGINE) dft/engine/test_engine.py
	python3 dft/engine/test_engine.py --write-large --work $(DFT_ENGINE_LARGE)
	$(DFT_ENGINE) atpg --model $(DFT_ENGINE_LARGE)/large.model --faults $(DFT_ENGINE_LARGE)/large.faults \
	  --patterns-out $(DFT_ENGINE_LARGE)/large.patterns --status-out $(DFT_ENGINE_LARGE)/large.status --threads 4
	$(DFT_ENGINE) fsim --model $(DFT_ENGINE_LARGE)/large.model --faults $(DFT_ENGINE_LARGE)/large.faults \
	  --patterns $(DFT_ENGINE_LARGE)/large.patterns --status-out $(DFT_ENGINE_LARGE)/fsim.status --threads 4
	$(DFT_ENGINE) sim --model $(DFT_ENGINE_LARGE)/large.model --patterns $(DFT_ENGINE_LARGE)/large.patterns \
	  --responses-out $(DFT_ENGINE_LARGE)/large.responses
