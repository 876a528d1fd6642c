# at-speed patterns with SDF at SS (late values) and FF (early values): the chains loaded and read by
# force, the patterns chosen along the capture mode's worst paths between scan flip-flops, and an
# early capture on one path of each level

# the at-speed sets and their transition faults
DFT_ATSPEED_SETS_tile ?= $(DFT_WORK)/tile/transition
DFT_ATSPEED_SETS_cluster ?= $(DFT_WORK)/cluster/transition
DFT_ATSPEED_ENGINE ?= $(DFT_ENGINE)

# Worst setup paths of the capture mode at SS, or the sign-off's func timing standing in for them
# while that table is missing.
DFT_ATSPEED_CAPTURE_tile ?= $(firstword $(wildcard $(DFT_WORK)/capture/tile/worst_scan_paths.tsv \
  $(DFT_WORK)/capture/scan_paths_tile.tsv $(DFT_WORK)/capture/sta/tile/capture/SS/scan_paths.tsv) \
  $(DFT_WORK)/capture/tile/worst_scan_paths.tsv)
DFT_ATSPEED_CAPTURE_cluster ?= $(firstword $(wildcard $(DFT_WORK)/capture/cluster/worst_scan_paths.tsv \
  $(DFT_WORK)/capture/scan_paths_cluster.tsv $(DFT_WORK)/capture/sta/cluster/capture/SS/scan_paths.tsv) \
  $(DFT_WORK)/capture/cluster/worst_scan_paths.tsv)
DFT_ATSPEED_SIGNOFF_tile ?= build/signoff/tile_spares/timing/func/SS/sta.tsv
DFT_ATSPEED_SIGNOFF_cluster ?= build/signoff/cluster_recovery/timing/func/SS/sta.tsv

# 50 worst paths, up to 6 patterns along each, at least 20 patterns a set
DFT_ATSPEED_PATHS = 50
DFT_ATSPEED_PER_PATH = 6
DFT_ATSPEED_MINIMUM = 20
# the early capture: its edge 20 ps ahead of the end's data
DFT_ATSPEED_EARLY = 20
DFT_ATSPEED_PERIOD_fab_clk = 0.833
DFT_ATSPEED_PERIOD_apb_clk = 4.0
# elements whose data settles less than this before their capture edge are recorded, in ns
DFT_ATSPEED_MARGIN_fab_clk = 0.7
DFT_ATSPEED_MARGIN_apb_clk = 3.0

DFT_ATSPEED_SOURCES = dft/patsim_atspeed.py dft/patsim.py dft/flush.py tests/dft/atspeed_tb.sv $(DFT_STIL_SOURCES) \
  $(SIM_SDF_MESSAGES)
DFT_ATSPEED = python3 dft/patsim_atspeed.py \
  $(if $(SIM_TIMED_OPTIONS),,$(error SIM_TIMED_OPTIONS is not set in tools/sdf.mk)) \
  --timed "$(SIM) $(SIM_TIMED_OPTIONS)" --annotate "$(SIM_SDF_ANNOTATE)" --check-report "$(SIM_CHECK_REPORT)" \
  --messages $(SIM_SDF_MESSAGES)
DFT_ATSPEED_LEVEL_tile = --level tile --tile $(DFT_TILE_NETLIST)
DFT_ATSPEED_LEVEL_cluster = --level cluster --tile $(DFT_TILE_NETLIST) --cluster $(DFT_CLUSTER_NETLIST) \
  --nonscan $(DFT_STIL_NONSCAN)

DFT_ATSPEED_TIMED = $(foreach set,$(DFT_STIL_SETS),$(foreach corner,slow fast,\
  dft-atspeed-timed-$(subst /,-,$(set))-$(corner)))
DFT_ATSPEED_EARLY_RUNS = $(foreach set,$(DFT_STIL_SETS),$(foreach corner,slow fast,\
  dft-atspeed-early-$(subst /,-,$(set))-$(corner)))
.PHONY: dft-atspeed-timed dft-atspeed-early dft-atspeed-timed-all $(DFT_ATSPEED_TIMED) $(DFT_ATSPEED_EARLY_RUNS)

# LEVEL, CLOCK: the worst paths of the set's clock and the patterns that launch along them
define dft_atspeed_paths
$(DFT_WORK)/$(1)/sim/atspeed-timed-paths-$(2)/candidates.tsv: $(DFT_ATSPEED_SETS_$(1))/$(2).patterns \
    $(DFT_ATSPEED_SETS_$(1))/$(2).faults $(DFT_ATSPEED_SETS_$(1))/faults.tsv $(DFT_WORK)/$(1)/model/$(2).model \
    $(DFT_ATSPEED_ENGINE) dft/pick_paths.py $(wildcard $(DFT_ATSPEED_CAPTURE_$(1)))
	mkdir -p $$(@D)
	python3 dft/pick_paths.py candidates --level $(1) --tile $(DFT_TILE_NETLIST) \
	  $(if $(filter cluster,$(1)),--cluster $(DFT_CLUSTER_NETLIST)) --model $(DFT_WORK)/$(1)/model/$(2).model \
	  --model-faults $(DFT_ATSPEED_SETS_$(1))/$(2).faults --fault-table $(DFT_ATSPEED_SETS_$(1))/faults.tsv \
	  --patterns $(DFT_ATSPEED_SETS_$(1))/$(2).patterns --engine $(DFT_ATSPEED_ENGINE) \
	  --capture-paths $(DFT_ATSPEED_CAPTURE_$(1)) --signoff-timing $(DFT_ATSPEED_SIGNOFF_$(1)) \
	  --paths $(DFT_ATSPEED_PATHS) --per-path $(DFT_ATSPEED_PER_PATH) --minimum $(DFT_ATSPEED_MINIMUM) \
	  --threads $(DFT_THREADS) --work $$(@D) --out $$@.new --select $$(@D)/select.txt > $$(@D)/candidates.log 2>&1 \
	  || { cat $$(@D)/candidates.log; exit 1; }
	cat $$(@D)/candidates.log
	mv $$@.new $$@
endef
$(foreach set,$(DFT_STIL_SETS),$(eval $(call dft_atspeed_paths,$(patsubst %/,%,$(dir $(set))),$(notdir $(set)))))

# LEVEL, CLOCK, CORNER: the chosen patterns timed, then the latest arrival at each path's end
define dft_atspeed_timed
$(DFT_WORK)/$(1)/sim/atspeed-timed-$(2)-$(3)/chosen.tsv: $(DFT_WORK)/$(1)/sim/atspeed-timed-paths-$(2)/candidates.tsv \
    $(DFT_SDF_BUILD)/scan/$(1)_$(3).sdf $(DFT_ATSPEED_SETS_$(1))/$(2).responses $(DFT_WORK)/$(1)/$(2).stil \
    $(DFT_ATSPEED_SOURCES) dft/pick_paths.py
	rm -f $$@
	$(DFT_ATSPEED) $(DFT_ATSPEED_LEVEL_$(1)) --chains $(DFT_WORK)/$(1)/chains.json \
	  --model $(DFT_WORK)/$(1)/model/$(2).model --patterns $(DFT_ATSPEED_SETS_$(1))/$(2).patterns \
	  --responses $(DFT_ATSPEED_SETS_$(1))/$(2).responses --stil $(DFT_WORK)/$(1)/$(2).stil --clock $(2) \
	  --select $$(<D)/select.txt --minimum $(DFT_ATSPEED_MINIMUM) --monitor $$< --margin $(DFT_ATSPEED_MARGIN_$(2)) \
	  --sdf $(DFT_SDF_BUILD)/scan/$(1)_$(3).sdf --delay $(call dft_delay,$(3)) --work $$(@D)
	python3 dft/pick_paths.py choose --candidates $$< --arrivals $$(@D)/arrivals.tsv --out $$@.new \
	  --period $(DFT_ATSPEED_PERIOD_$(2))
	mv $$@.new $$@

dft-atspeed-timed-$(1)-$(2)-$(3): $(DFT_WORK)/$(1)/sim/atspeed-timed-$(2)-$(3)/chosen.tsv

# the early capture on the path whose end leads most
dft-atspeed-early-$(1)-$(2)-$(3): $(DFT_WORK)/$(1)/sim/atspeed-timed-$(2)-$(3)/chosen.tsv
	mkdir -p $(DFT_WORK)/$(1)/sim/atspeed-timed-early-$(2)-$(3)
	python3 dft/pick_paths.py choose --candidates $(DFT_WORK)/$(1)/sim/atspeed-timed-paths-$(2)/candidates.tsv \
	  --arrivals $$(<D)/arrivals.tsv --out $(DFT_WORK)/$(1)/sim/atspeed-timed-early-$(2)-$(3)/chosen.tsv \
	  --early-out $(DFT_WORK)/$(1)/sim/atspeed-timed-early-$(2)-$(3)/early.json --early $(DFT_ATSPEED_EARLY) \
	  --period $(DFT_ATSPEED_PERIOD_$(2))
	$(DFT_ATSPEED) $(DFT_ATSPEED_LEVEL_$(1)) --chains $(DFT_WORK)/$(1)/chains.json \
	  --model $(DFT_WORK)/$(1)/model/$(2).model --patterns $(DFT_ATSPEED_SETS_$(1))/$(2).patterns \
	  --responses $(DFT_ATSPEED_SETS_$(1))/$(2).responses --stil $(DFT_WORK)/$(1)/$(2).stil --clock $(2) \
	  --select $(DFT_WORK)/$(1)/sim/atspeed-timed-early-$(2)-$(3)/early.select --minimum 1 \
	  --monitor $(DFT_WORK)/$(1)/sim/atspeed-timed-paths-$(2)/candidates.tsv --margin $(DFT_ATSPEED_MARGIN_$(2)) \
	  --early $(DFT_WORK)/$(1)/sim/atspeed-timed-early-$(2)-$(3)/early.json \
	  --sdf $(DFT_SDF_BUILD)/scan/$(1)_$(3).sdf --delay $(call dft_delay,$(3)) \
	  --work $(DFT_WORK)/$(1)/sim/atspeed-timed-early-$(2)-$(3)
endef
$(foreach set,$(DFT_STIL_SETS),$(foreach corner,slow fast,\
  $(eval $(call dft_atspeed_timed,$(patsubst %/,%,$(dir $(set))),$(notdir $(set)),$(corner)))))

dft-atspeed-timed: $(DFT_ATSPEED_TIMED)

# the early capture at each level, on its fab_clk set at SS
dft-atspeed-early: dft-atspeed-early-tile-fab_clk-slow dft-atspeed-early-cluster-fab_clk-slow

# each timed run keeps about one core busy; the early captures wait for their own timed runs
dft-atspeed-timed-all:
	$(MAKE) -j6 dft-atspeed-timed dft-atspeed-early
