# The speed grade (GRADE, set in the Makefile) picks the sources, the constraints and the build
# folder: the 1.1 GHz grade builds from rtl/ into build/tile, another grade from its patched copy
# of the sources into build/tile_GRADE.
TILE_RTL_1100 = rtl/common/rtc_pkg.sv rtl/common/clock_gate.sv $(sort $(wildcard rtl/tile/*.sv))
ifeq ($(GRADE),1100)
TILE_BUILD = build/tile
TILE_CONSTRAINTS = constraints/tile
TILE_RTL = $(TILE_RTL_1100)
else
TILE_BUILD = build/tile_$(TILE_SUFFIX)
TILE_CONSTRAINTS = constraints/tile_$(GRADE)
TILE_RTL = $(patsubst rtl/%,$(TILE_SRC)/rtl/%,$(TILE_RTL_1100))
endif
export TILE_BUILD TILE_CONSTRAINTS
TILE_SDC = $(TILE_CONSTRAINTS)/func.sdc
TILE_SETUP = flow/kit.tcl flow/plan.tcl flow/tile/setup.tcl flow/tile/timing.tcl $(TILE_SDC)
TILE_VIEWS = $(TILE_BUILD)/views
TILE_CORNERS = slow typical fast

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-global-route tile-route tile-final tile-gds \
  tile-views tile-equiv-place tile-equiv-route

tile-synth: $(TILE_BUILD)/synth.v
tile-floorplan: $(TILE_BUILD)/1_floorplan.odb
tile-place: $(TILE_BUILD)/2_3_place.odb
tile-cts: $(TILE_BUILD)/3_2_repair.odb
tile-global-route: $(TILE_BUILD)/4_1_global_route.odb
tile-route: $(TILE_BUILD)/5_1_route.odb
tile-final: $(TILE_BUILD)/final.odb
tile-gds: $(TILE_BUILD)/final.gds
tile-views: $(TILE_VIEWS)/tile.lef $(TILE_VIEWS)/tile.v $(TILE_VIEWS)/tile.sdc \
  $(foreach corner,$(TILE_CORNERS),$(TILE_VIEWS)/tile_$(corner).lib $(TILE_VIEWS)/tile_$(corner).spef)

# synthesis, with the inner stages that guide the equivalence check
$(TILE_BUILD)/synth.v: $(call stamps,$(TILE_RTL) $(TILE_SDC) flow/kit.tcl $(SYNTH_SCRIPT))
	mkdir -p $(TILE_BUILD)
	rm -rf $(TILE_BUILD)/synth_stages
	$(SYNTH) -top tile -sdc $(TILE_SDC) -stages $(TILE_BUILD)/synth_stages -output $@ $(TILE_RTL) \
	  > $(TILE_BUILD)/synth.log 2>&1

$(TILE_BUILD)/1_floorplan.odb: $(TILE_BUILD)/synth.v $(call stamps,$(TILE_SETUP) flow/tile/floorplan.tcl \
    flow/tile/scan_swap.tcl flow/tile/pins.tcl flow/tile/grid.tcl)
	$(PNR) flow/tile/floorplan.tcl > $(TILE_BUILD)/1_floorplan.log 2>&1

$(TILE_BUILD)/2_1_global.odb: $(TILE_BUILD)/1_floorplan.odb $(call stamps,$(TILE_SETUP) flow/tile/global.tcl)
	$(PNR) flow/tile/global.tcl > $(TILE_BUILD)/2_1_global.log 2>&1

# spare groups after global placement, in the spares variant only
ifneq ($(SPARE_LAYOUT),)
TILE_SCAN_FROM = 2_1_spares
else
TILE_SCAN_FROM = 2_1_global
endif

$(TILE_BUILD)/2_1_spares.odb: $(TILE_BUILD)/2_1_global.odb $(call stamps,$(TILE_SETUP) flow/spares.tcl \
    flow/tile/spares.tcl)
	$(PNR) flow/tile/spares.tcl > $(TILE_BUILD)/2_1_spares.log 2>&1

$(TILE_BUILD)/2_2_scan.odb: $(TILE_BUILD)/$(TILE_SCAN_FROM).odb $(call stamps,$(TILE_SETUP) flow/tile/scan.tcl \
    flow/tile/scan_stitch.tcl)
	SCAN_FROM=$(TILE_SCAN_FROM) $(PNR) flow/tile/scan.tcl > $(TILE_BUILD)/2_2_scan.log 2>&1

$(TILE_BUILD)/2_3_place.odb: $(TILE_BUILD)/2_2_scan.odb $(call stamps,$(TILE_SETUP) flow/tile/place.tcl)
	$(PNR) flow/tile/place.tcl > $(TILE_BUILD)/2_3_place.log 2>&1

# clock tree, then repair with port budgets that follow it
$(TILE_BUILD)/3_1_cts.odb: $(TILE_BUILD)/2_3_place.odb $(call stamps,$(TILE_SETUP) flow/tile/cts.tcl)
	$(PNR) flow/tile/cts.tcl > $(TILE_BUILD)/3_1_cts.log 2>&1

$(TILE_BUILD)/3_2_repair.odb: $(TILE_BUILD)/3_1_cts.odb $(call stamps,$(TILE_SETUP) flow/tile/repair.tcl \
    flow/tile/report.tcl)
	$(PNR) flow/tile/repair.tcl > $(TILE_BUILD)/3_2_repair.log 2>&1

$(TILE_BUILD)/4_1_global_route.odb: $(TILE_BUILD)/3_2_repair.odb $(call stamps,$(TILE_SETUP) \
    flow/tile/global_route.tcl flow/tile/report.tcl)
	$(PNR) flow/tile/global_route.tcl > $(TILE_BUILD)/4_1_global_route.log 2>&1

$(TILE_BUILD)/5_1_route.odb: $(TILE_BUILD)/4_1_global_route.odb $(call stamps,$(TILE_SETUP) flow/tile/route.tcl)
	$(PNR_ROUTE) flow/tile/route.tcl > $(TILE_BUILD)/5_1_route.log 2>&1

$(TILE_BUILD)/final.odb: $(TILE_BUILD)/5_1_route.odb $(call stamps,$(TILE_SETUP) flow/tile/final.tcl \
    flow/tile/report.tcl)
	$(PNR) flow/tile/final.tcl > $(TILE_BUILD)/final.log 2>&1

$(TILE_BUILD)/final.gds: $(TILE_BUILD)/final.odb $(call stamps,flow/kit.tcl flow/tile/stream.py)
	$(GDS_MERGE) flow/tile/stream.py -rd design=$(TILE_BUILD)/final.def -rd output=$@ \
	  > $(TILE_BUILD)/final.gds.log 2>&1

# hand-off views: abstract, netlist and constraints, then timing and parasitics of each corner
# in a session of its own
$(TILE_VIEWS)/tile.lef $(TILE_VIEWS)/tile.v $(TILE_VIEWS)/tile.sdc &: $(TILE_BUILD)/final.odb \
    $(call stamps,$(TILE_SETUP) flow/tile/views.tcl)
	mkdir -p $(TILE_VIEWS)
	$(PNR) flow/tile/views.tcl > $(TILE_VIEWS)/views.log 2>&1

$(TILE_VIEWS)/tile_%.lib $(TILE_VIEWS)/tile_%.spef &: $(TILE_BUILD)/final.odb \
    $(call stamps,$(TILE_SETUP) flow/tile/view_corner.tcl $(TILE_CONSTRAINTS)/views.sdc)
	mkdir -p $(TILE_VIEWS)
	TILE_CORNER=$* $(PNR) flow/tile/view_corner.tcl > $(TILE_VIEWS)/tile_$*.log 2>&1

# netlists of a stage, for the equivalence check
$(TILE_BUILD)/%.v: $(TILE_BUILD)/%.odb $(call stamps,$(TILE_SETUP) flow/tile/netlist.tcl)
	TILE_STAGE=$* $(PNR) flow/tile/netlist.tcl > $(TILE_BUILD)/$*.netlist.log 2>&1

# equivalence of a stage's netlist with the RTL, functional mode, the chain's output left out
TILE_EQUIV_OPTIONS = --top tile --clock fab_clk --hold scan_en=0 --remove-port scan_out \
  --stages $(TILE_BUILD)/synth_stages

tile-equiv-place: $(TILE_BUILD)/2_3_place.v $(call stamps,$(TILE_RTL))
	$(EQUIV_CHECK) $(TILE_EQUIV_OPTIONS) --netlist $< --work $(TILE_BUILD)/equiv_place $(TILE_RTL)

tile-equiv-route: $(TILE_BUILD)/final.v $(call stamps,$(TILE_RTL))
	$(EQUIV_CHECK) $(TILE_EQUIV_OPTIONS) --netlist $< --work $(TILE_BUILD)/equiv_route $(TILE_RTL)
