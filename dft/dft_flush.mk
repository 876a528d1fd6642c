include tools/sdf.mk

# the chain flush on the final routed netlists, at zero delay and with SDF at SS and FF
DFT_SDF_BUILD = $(DFT_WORK)/sdf
DFT_FLUSH_BUILD = $(DFT_WORK)/flush
DFT_TILE_SDC ?= constraints/tile_1200/shift.sdc
DFT_CLUSTER_SDC ?= constraints/cluster_1200/shift.sdc
DFT_FLUSH_CASES = tests/cases/dft/flush_faults.json

DFT_FLUSH = python3 dft/flush.py
DFT_NETLISTS = --tile $(DFT_TILE_NETLIST) --cluster $(DFT_CLUSTER_NETLIST)
DFT_SIMULATORS = $(if $(SIM_GATE_OPTIONS),,$(error SIM_GATE_OPTIONS is not set in tools/tools.mk)) \
  $(if $(SIM_TIMED_OPTIONS),,$(error SIM_TIMED_OPTIONS is not set in tools/sdf.mk)) \
  --zero "$(SIM) $(SIM_GATE_OPTIONS)" --timed "$(SIM) $(SIM_TIMED_OPTIONS)" --annotate "$(SIM_SDF_ANNOTATE)" \
  --check-report "$(SIM_CHECK_REPORT)" --messages $(SIM_SDF_MESSAGES)
DFT_FLUSH_SOURCES = dft/flush.py tests/dft/flush_tb.sv scripts/netlist.py scripts/scan_chains.py \
  scripts/sim_cells.py scripts/simcheck.py $(SIM_SDF_MESSAGES)

# SS for setup with the late values, FF for hold with the early ones
dft_delay = $(if $(filter slow,$(1)),max,min)

DFT_SDF_FILES = $(foreach level,tile cluster,$(foreach corner,slow fast,$(DFT_SDF_BUILD)/$(level)_$(corner).sdf))
DFT_MARGIN_FILES = $(DFT_SDF_FILES:.sdf=.margins.txt)
DFT_FLUSH_RUNS = $(foreach level,tile cluster,$(foreach corner,zero slow fast,dft-flush-$(level)-$(corner)))

.PHONY: dft-sdf dft-margins dft-flush dft-flush-faults $(DFT_FLUSH_RUNS)

dft-sdf: $(DFT_SDF_FILES)

# one corner a session; the SDF is kept only once every leaf cell has its entry
$(DFT_SDF_BUILD)/tile_%.sdf: flow/dft/sdf.tcl flow/kit.tcl $(DFT_TILE_SDC) $(DFT_TILE_VIEWS)/tile.v \
    $(DFT_TILE_VIEWS)/tile_%.spef dft/flush.py
	@mkdir -p $(DFT_SDF_BUILD)
	DFT_LEVEL=tile DFT_CORNER=$* DFT_SDF=$@.part DFT_MARGINS=$(@:.sdf=.margins.txt) \
	  DFT_TILE_VIEWS=$(DFT_TILE_VIEWS) DFT_SHIFT_SDC=$(DFT_TILE_SDC) \
	  $(PNR) flow/dft/sdf.tcl > $(@:.sdf=.log) 2>&1 || { echo "dft-sdf: see $(@:.sdf=.log)"; exit 1; }
	$(DFT_FLUSH) sdf-check --level tile $(DFT_NETLISTS) --sdf $@.part
	mv $@.part $@

$(DFT_SDF_BUILD)/cluster_%.sdf: flow/dft/sdf.tcl flow/kit.tcl $(DFT_CLUSTER_SDC) $(DFT_TILE_VIEWS)/tile.v \
    $(DFT_TILE_VIEWS)/tile_%.spef $(DFT_CLUSTER_VIEWS)/cluster.v $(DFT_CLUSTER_VIEWS)/cluster_%.spef dft/flush.py
	@mkdir -p $(DFT_SDF_BUILD)
	DFT_LEVEL=cluster DFT_CORNER=$* DFT_SDF=$@.part DFT_MARGINS=$(@:.sdf=.margins.txt) \
	  DFT_TILE_VIEWS=$(DFT_TILE_VIEWS) DFT_CLUSTER_VIEWS=$(DFT_CLUSTER_VIEWS) DFT_SHIFT_SDC=$(DFT_CLUSTER_SDC) \
	  $(PNR) flow/dft/sdf.tcl > $(@:.sdf=.log) 2>&1 || { echo "dft-sdf: see $(@:.sdf=.log)"; exit 1; }
	$(DFT_FLUSH) sdf-check --level cluster $(DFT_NETLISTS) --sdf $@.part
	mv $@.part $@

$(DFT_MARGIN_FILES): %.margins.txt: %.sdf

# worst setup and hold of scan_in to the first flop, the links and the last flop to scan_out
dft-margins: $(DFT_MARGIN_FILES)
	$(DFT_FLUSH) margins --margins $(DFT_MARGIN_FILES)

dft-flush: $(DFT_FLUSH_RUNS) dft-margins

$(foreach level,tile cluster,dft-flush-$(level)-zero): dft-flush-%-zero: $(DFT_FLUSH_SOURCES)
	$(DFT_FLUSH) flush --level $* $(DFT_NETLISTS) $(DFT_SIMULATORS) --work $(DFT_FLUSH_BUILD)/$*_zero

$(foreach level,tile cluster,dft-flush-$(level)-slow): dft-flush-%-slow: $(DFT_SDF_BUILD)/%_slow.sdf $(DFT_FLUSH_SOURCES)
	$(DFT_FLUSH) flush --level $* $(DFT_NETLISTS) $(DFT_SIMULATORS) --sdf $< --delay $(call dft_delay,slow) \
	  --work $(DFT_FLUSH_BUILD)/$*_slow

$(foreach level,tile cluster,dft-flush-$(level)-fast): dft-flush-%-fast: $(DFT_SDF_BUILD)/%_fast.sdf $(DFT_FLUSH_SOURCES)
	$(DFT_FLUSH) flush --level $* $(DFT_NETLISTS) $(DFT_SIMULATORS) --sdf $< --delay $(call dft_delay,fast) \
	  --work $(DFT_FLUSH_BUILD)/$*_fast

# each check fails on its planted fault, and the flush on a stuck scan input and a stuck test enable
DFT_FAULT_RUNS = dft-flush-faults-tile $(foreach corner,zero slow fast,dft-flush-faults-cluster-$(corner))
DFT_FAULTS = $(DFT_FLUSH) faults $(DFT_NETLISTS) $(DFT_SIMULATORS) --cases $(DFT_FLUSH_CASES)

.PHONY: $(DFT_FAULT_RUNS)

dft-flush-faults: $(DFT_FAULT_RUNS)

dft-flush-faults-tile: $(DFT_SDF_BUILD)/tile_slow.sdf $(DFT_FLUSH_CASES) tests/cases/dft/shift_uncertainty.sdc \
    $(DFT_FLUSH_SOURCES)
	@mkdir -p $(DFT_FLUSH_BUILD)/faults
	DFT_LEVEL=tile DFT_CORNER=slow DFT_SDF=$(DFT_FLUSH_BUILD)/faults/margins_missed.sdf \
	  DFT_MARGINS=$(DFT_FLUSH_BUILD)/faults/margins_missed.margins.txt DFT_TILE_VIEWS=$(DFT_TILE_VIEWS) \
	  DFT_SHIFT_SDC=$(DFT_TILE_SDC) DFT_PLANT_SDC=tests/cases/dft/shift_uncertainty.sdc \
	  $(PNR) flow/dft/sdf.tcl > $(DFT_FLUSH_BUILD)/faults/margins_missed.log 2>&1 \
	  || { echo "dft-flush-faults: see $(DFT_FLUSH_BUILD)/faults/margins_missed.log"; exit 1; }
	$(DFT_FAULTS) --level tile --slow-sdf $(DFT_SDF_BUILD)/tile_slow.sdf \
	  --planted-margins $(DFT_FLUSH_BUILD)/faults/margins_missed.margins.txt --work $(DFT_FLUSH_BUILD)/faults/tile

$(foreach corner,zero slow fast,dft-flush-faults-cluster-$(corner)): dft-flush-faults-cluster-%: \
    $(DFT_SDF_BUILD)/cluster_slow.sdf $(DFT_SDF_BUILD)/cluster_fast.sdf $(DFT_FLUSH_CASES) $(DFT_FLUSH_SOURCES)
	$(DFT_FAULTS) --level cluster --corner $* --slow-sdf $(DFT_SDF_BUILD)/cluster_slow.sdf \
	  --fast-sdf $(DFT_SDF_BUILD)/cluster_fast.sdf --work $(DFT_FLUSH_BUILD)/faults/cluster
