# release 1.1: the patched sources, their synthesis, and the ECO on release 1.0's routed cluster

ECO_BUILD = build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES = eco/rtl.patch eco/tb.patch
ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(CLUSTER_RTL_1100))
ECO_CLUSTER = $(ECO_BUILD)/cluster
ECO_VIEWS = $(ECO_CLUSTER)/views


.PHONY: eco-sources eco-synth eco-patch eco-route eco-final eco-gds eco-views eco

eco-sources: $(ECO_SRC)/patched
eco-synth: $(ECO_BUILD)/synth.v
eco-patch: $(ECO_CLUSTER)/1_patch.odb
eco-route: $(ECO_CLUSTER)/2_route.odb
eco-final: $(ECO_CLUSTER)/final.odb
eco-gds: $(ECO_CLUSTER)/final.gds
eco-views: $(ECO_VIEWS)/cluster.lef $(ECO_VIEWS)/cluster.v $(ECO_VIEWS)/cluster.sdc \
  $(foreach corner,$(CLUSTER_CORNERS),$(ECO_VIEWS)/cluster_$(corner).lib $(ECO_VIEWS)/cluster_$(corner).spef)

# release 1.0's sources, copied and patched; rtl/ and tb/ stay as release 1.0 has them
$(ECO_SRC)/patched: $(call stamps,$(ECO_PATCHES) $(wildcard rtl/*/*.sv) $(wildcard tb/*))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

$(ECO_RTL) $(ECO_SRC)/rtl/tile/tile.sv: $(ECO_SRC)/patched ;

# synthesis of the patched RTL as release 1.0's was run
$(ECO_BUILD)/synth.v: $(ECO_SRC)/patched $(call stamps,$(CLUSTER_SDC) flow/kit.tcl $(SYNTH_SCRIPT))
	rm -rf $(ECO_BUILD)/synth_stages
	$(SYNTH) -top cluster -blackbox tile -sdc $(CLUSTER_SDC) -stages $(ECO_BUILD)/synth_stages -output $@ \
	  $(ECO_RTL) $(ECO_SRC)/rtl/tile/tile.sv > $(ECO_BUILD)/synth.log 2>&1

# the endpoints whose logic the patch changes, and the gates of their new cones
$(ECO_CLUSTER)/cones.tcl: $(ECO_BUILD)/synth.v $(CLUSTER_VIEWS)/cluster.v build/tile/views/tile.lef \
    $(call stamps,scripts/eco_cones.py scripts/netlist.py scripts/sim_cells.py)
	mkdir -p $(ECO_CLUSTER)
	python3 scripts/eco_cones.py --old $(CLUSTER_VIEWS)/cluster.v --new $(ECO_BUILD)/synth.v \
	  --tile-lef build/tile/views/tile.lef --output $@ > $(ECO_CLUSTER)/cones.log
	cat $(ECO_CLUSTER)/cones.log

# the cones taken into release 1.0's routed database, placed with every start cell locked
$(ECO_CLUSTER)/1_patch.odb: $(CLUSTER_BUILD)/final.odb $(ECO_CLUSTER)/cones.tcl $(call stamps,$(CLUSTER_SETUP) \
    flow/eco/patch.tcl)
	$(PNR) flow/eco/patch.tcl > $(ECO_CLUSTER)/1_patch.log 2>&1

# the touched nets alone lose their wires and are routed again
$(ECO_CLUSTER)/2_route.odb: $(ECO_CLUSTER)/1_patch.odb $(call stamps,$(CLUSTER_SETUP) flow/eco/route.tcl)
	$(PNR_ROUTE) flow/eco/route.tcl > $(ECO_CLUSTER)/2_route.log 2>&1

# new cells short of setup slack take a faster flavour of the same footprint
$(ECO_CLUSTER)/3_timing.tcl: $(ECO_CLUSTER)/2_route.odb $(call stamps,$(CLUSTER_SETUP) flow/eco/timing.tcl)
	$(PNR) flow/eco/timing.tcl > $(ECO_CLUSTER)/3_timing.log 2>&1

$(ECO_CLUSTER)/final.odb $(ECO_CLUSTER)/final.def &: $(ECO_CLUSTER)/2_route.odb $(ECO_CLUSTER)/3_timing.tcl \
    $(call stamps,$(CLUSTER_SETUP) flow/eco/final.tcl flow/cluster/report.tcl)
	$(PNR) flow/eco/final.tcl > $(ECO_CLUSTER)/final.log 2>&1

$(ECO_CLUSTER)/final.gds: $(ECO_CLUSTER)/final.def build/tile/final.gds $(CLUSTER_TILE_VIEWS) \
    $(call stamps,flow/kit.tcl flow/cluster/stream.py)
	$(GDS_MERGE) flow/cluster/stream.py -rd design=$(ECO_CLUSTER)/final.def -rd tile_lef=build/tile/views/tile.lef \
	  -rd tile_gds=build/tile/final.gds -rd output=$@ > $(ECO_CLUSTER)/final.gds.log 2>&1

# hand-off views of release 1.1's cluster, each timing view in a session of its own
$(ECO_VIEWS)/cluster.lef $(ECO_VIEWS)/cluster.v $(ECO_VIEWS)/cluster.sdc &: $(ECO_CLUSTER)/final.odb \
    $(call stamps,$(CLUSTER_SETUP) flow/eco/views.tcl)
	mkdir -p $(ECO_VIEWS)
	$(PNR) flow/eco/views.tcl > $(ECO_VIEWS)/views.log 2>&1

$(ECO_VIEWS)/cluster_%.lib $(ECO_VIEWS)/cluster_%.spef &: $(ECO_CLUSTER)/final.odb \
    $(call stamps,$(CLUSTER_SETUP) flow/eco/view_corner.tcl constraints/cluster/views.sdc)
	mkdir -p $(ECO_VIEWS)
	CLUSTER_CORNER=$* $(PNR) flow/eco/view_corner.tcl > $(ECO_VIEWS)/cluster_$*.log 2>&1

# release 1.1's hand-off: the tile's views of release 1.0 and the cluster's of this ECO
ECO_HANDOFF = $(ECO_BUILD)/handoff
ECO_BASE_HANDOFF = build/handoff

.PHONY: eco-handoff eco-checks eco-lef-check eco-lef-check-faults eco-flat-timing eco-measure-targets

eco-handoff: tile-gds tile-views eco-gds eco-views
	python3 scripts/handoff_views.py --build build --cluster $(ECO_CLUSTER) --out $(ECO_HANDOFF)

# the cluster's abstract is release 1.0's in outline, pins and obstructions
eco-lef-check:
	$(HANDOFF_PYTHON) scripts/eco_lef_check.py --before $(ECO_BASE_HANDOFF)/cluster/cluster.lef \
	  --after $(ECO_HANDOFF)/cluster/cluster.lef

eco-lef-check-faults:
	$(HANDOFF_PYTHON) scripts/eco_lef_check.py --before $(ECO_BASE_HANDOFF)/cluster/cluster.lef \
	  --after $(ECO_HANDOFF)/cluster/cluster.lef --faults tests/cases/eco_lef_faults.json --work $(ECO_BUILD)/lef_faults

eco-flat-timing:
	python3 scripts/flat_timing.py --pnr "$(PNR)" --cluster $(ECO_VIEWS) --work $(ECO_BUILD)/flat

eco-measure-targets:
	python3 scripts/measure_targets.py --tile-def build/tile/final.def --cluster-def $(ECO_CLUSTER)/final.def \
	  --tile-report build/signoff/tile/report.json --cluster-report build/signoff/cluster_eco/report.json

# the own checks of release 1.0, run on the ECO's layout, netlist and views
ECO_CHECK_VARIABLES = HANDOFF=$(ECO_HANDOFF) HANDOFF_CLUSTER=$(ECO_CLUSTER) HANDOFF_CLUSTER_RTL="$(ECO_RTL)" \
  HANDOFF_TILE_RTL=$(ECO_SRC)/rtl/tile/tile.sv HANDOFF_CLUSTER_STAGES=$(ECO_BUILD)/synth_stages \
  HANDOFF_SIGNOFF=build/signoff/cluster_eco HANDOFF_WORK=$(ECO_BUILD) CLUSTER_SIM_NETLIST=$(ECO_VIEWS)/cluster.v \
  SIM_BUILD=$(ECO_BUILD)/simcheck
ECO_CHECKS = bench-eco-faults sim-gates sim-faults eco-flat-timing handoff-check handoff-check-faults handoff-equiv handoff-equiv-fault \
  handoff-supplies handoff-supplies-fault handoff-liberty handoff-liberty-fault handoff-boundary eco-lef-check \
  eco-lef-check-faults eco-measure-targets

eco-checks:
	STEP_LOGS=$(ECO_BUILD)/steps $(MAKE) --no-print-directory $(ECO_CHECK_VARIABLES) eco-steps

.PHONY: eco-steps
eco-steps:
	scripts/run_steps.sh $(ECO_CHECKS)

# release 1.1's bench on the patched sources, as the sign-off command runs it
.PHONY: bench-eco
bench-eco: $(ECO_SRC)/patched
	$(SIGNOFF) signoff/cluster_eco.toml --only lock,design,bench --out build/signoff/eco-bench

# the run apb_held on planted faults of the patched crossing and on release 1.0's RTL: each must fail
ECO_FAULTS = $(basename $(notdir $(wildcard tests/cases/eco_faults/*.patch)))

.PHONY: bench-eco-faults
bench-eco-faults: $(ECO_SRC)/patched
	rm -rf $(ECO_BUILD)/faults
	for fault in $(ECO_FAULTS) release-1.0; do \
	  copy=$(ECO_BUILD)/faults/$$fault; mkdir -p $$copy; cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $$copy/; \
	  if [ $$fault = release-1.0 ]; then rm -rf $$copy/rtl && cp -r rtl $$copy/rtl; \
	  else patch -d $$copy -p1 --no-backup-if-mismatch -s < tests/cases/eco_faults/$$fault.patch || exit 1; fi; \
	  (cd $$copy && $(SIM) -f tb/cluster_tb.f --top cluster_tb --seed 5 +test=apb_held +seed=5 +period_ns=0.909 \
	    > apb_held.log 2>&1); \
	  if tail -n 1 $$copy/apb_held.log | grep -qx "BENCH FAIL"; then echo "pass $$fault: $$(tail -n 2 $$copy/apb_held.log | head -n 1)"; \
	  else echo "FAIL $$fault: the run did not fail"; exit 1; fi; \
	done
