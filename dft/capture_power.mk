# power and static IR drop of the at-speed patterns' launch and capture pulses, through the sign-off's
# power and ir checks on release 2.3's layouts

CAPTURE_POWER_WORK ?= $(DFT_WORK)/capture_power
# the transition set; CAPTURE_POWER_SET=atpg takes the stuck-at set, which has no switching counts
CAPTURE_POWER_SET ?= transition
CAPTURE_POWER_COUNT ?= 20
CAPTURE_POWER_THREADS = 4
# capture runs the chosen patterns back to back, the workload whose drop is judged; single runs the
# worst of them alone, over the pulse pair's window only, and is reported beside it
CAPTURE_POWER_RUNS = capture single
CAPTURE_POWER_JUDGED = capture
CAPTURE_POWER_TOGGLES = $(if $(filter atpg,$(CAPTURE_POWER_SET)),,$(DFT_WORK)/$(1)/$(CAPTURE_POWER_SET)/fab_clk.toggles)

# The deposit task names the flip-flops' state as the sign-off flattens the final netlist. Release
# 2.3's sign-off runs hold that flattening of the same layouts, and every capture run's own is
# compared with it before its figures are taken.
CAPTURE_POWER_FLAT_tile ?= build/signoff/tile_spares/gatesim/final/flat.sv
CAPTURE_POWER_FLAT_cluster ?= build/signoff/cluster_recovery/gatesim/final/flat.sv
CAPTURE_POWER_TILE_RTL = $(wildcard build/grade_recovery/src/rtl/tile/*.sv)
CAPTURE_POWER_PEAK_tile = build/signoff/tile_spares/report.json
CAPTURE_POWER_PEAK_cluster = build/signoff/cluster_recovery/report.json

.PHONY: dft-capture-power dft-capture-power-benches

# bench data: the chosen loads and the deposit task
define capture_power_bench
$(CAPTURE_POWER_WORK)/$(1)/bench/capture_power_deposit.svh: $(DFT_WORK)/$(1)/$(CAPTURE_POWER_SET)/fab_clk.patterns \
    $(call CAPTURE_POWER_TOGGLES,$(1)) $(DFT_WORK)/$(1)/model/fab_clk.model $(CAPTURE_POWER_FLAT_$(1)) dft/capture_power.py
	python3 dft/capture_power.py bench --level $(1) --model $(DFT_WORK)/$(1)/model/fab_clk.model \
	  --patterns $(DFT_WORK)/$(1)/$(CAPTURE_POWER_SET)/fab_clk.patterns \
	  $(if $(call CAPTURE_POWER_TOGGLES,$(1)),--toggles $(call CAPTURE_POWER_TOGGLES,$(1))) \
	  --count $(CAPTURE_POWER_COUNT) --flat $(CAPTURE_POWER_FLAT_$(1)) \
	  $(if $(filter cluster,$(1)),--tile-flat $(CAPTURE_POWER_FLAT_tile) --tile-rtl $(CAPTURE_POWER_TILE_RTL)) \
	  --out $$(@D)
endef
$(foreach level,tile cluster,$(eval $(call capture_power_bench,$(level))))

# One sign-off run at a time, tile first, since each tile counts at the top with its own run's power.
# A run's exit status is kept apart, so its figures are written even where a drop is over its share.
define capture_power_run
$(CAPTURE_POWER_WORK)/$(1)/$(2).status: $(CAPTURE_POWER_WORK)/$(1)/bench/capture_power_deposit.svh \
    signoff/$(1)_capture_power.toml designs/$(1)_capture_power.json tests/dft/capture_power_tb.sv \
    $(if $(filter cluster,$(1)),$(CAPTURE_POWER_WORK)/cluster/tile_power_$(2).toml)
	signoff run signoff/$(1)_capture_power.toml -D workload=$(2) --only power,ir -j $(CAPTURE_POWER_THREADS) \
	  --out $(CAPTURE_POWER_WORK)/$(1)/$(2) > $(CAPTURE_POWER_WORK)/$(1)/$(2).log 2>&1; echo $$$$? > $$@
	tail -n 12 $(CAPTURE_POWER_WORK)/$(1)/$(2).log

$(CAPTURE_POWER_WORK)/$(1)/$(2).json: $(CAPTURE_POWER_WORK)/$(1)/$(2).status
	python3 dft/capture_power.py figures --report $(CAPTURE_POWER_WORK)/$(1)/$(2)/report.json \
	  --run-log $(CAPTURE_POWER_WORK)/$(1)/$(2)/activity/run.log \
	  --selection $(CAPTURE_POWER_WORK)/$(1)/bench/selection.json \
	  --flat $(CAPTURE_POWER_WORK)/$(1)/$(2)/gatesim/final/flat.sv --out $$@
endef
$(foreach level,tile cluster,$(foreach run,$(CAPTURE_POWER_RUNS),$(eval $(call capture_power_run,$(level),$(run)))))

$(CAPTURE_POWER_WORK)/cluster/tile_power_%.toml: $(CAPTURE_POWER_WORK)/tile/%.json
	mkdir -p $(@D)
	python3 dft/capture_power.py macro --figures $< --macro tile --out $@

dft-capture-power-benches: $(foreach level,tile cluster,$(CAPTURE_POWER_WORK)/$(level)/bench/capture_power_deposit.svh)

# both levels' drops against their shares of the peak run's budget
dft-capture-power: $(foreach run,$(CAPTURE_POWER_RUNS),$(foreach level,tile cluster,$(CAPTURE_POWER_WORK)/$(level)/$(run).json))
	python3 dft/capture_power.py judge --work $(CAPTURE_POWER_WORK) --runs $(CAPTURE_POWER_RUNS) \
	  --judged $(CAPTURE_POWER_JUDGED) \
	  --peak $(CAPTURE_POWER_PEAK_tile) $(CAPTURE_POWER_PEAK_cluster) --out $(CAPTURE_POWER_WORK)/summary.md
