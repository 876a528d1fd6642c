TILE_BUILD = build/tile
TILE_RTL = rtl/common/rtc_pkg.sv rtl/common/clock_gate.sv $(sort $(wildcard rtl/tile/*.sv))
TILE_SDC = constraints/tile/func.sdc
TILE_SETUP = flow/kit.tcl flow/plan.tcl flow/tile/setup.tcl flow/tile/timing.tcl $(TILE_SDC)

.PHONY: tile-synth tile-floorplan tile-place

tile-synth: $(TILE_BUILD)/synth.v
tile-floorplan: $(TILE_BUILD)/1_floorplan.odb
tile-place: $(TILE_BUILD)/2_3_place.odb

$(TILE_BUILD)/synth.v: $(TILE_RTL) $(TILE_SDC) flow/kit.tcl $(SYNTH_SCRIPT)
	mkdir -p $(TILE_BUILD)
	$(SYNTH) -top tile -sdc $(TILE_SDC) -output $@ $(TILE_RTL) \
	  > $(TILE_BUILD)/synth.log 2>&1

$(TILE_BUILD)/1_floorplan.odb: $(TILE_BUILD)/synth.v $(TILE_SETUP) flow/tile/floorplan.tcl \
    flow/tile/scan_swap.tcl flow/tile/pins.tcl flow/tile/grid.tcl
	$(PNR) flow/tile/floorplan.tcl > $(TILE_BUILD)/1_floorplan.log 2>&1

$(TILE_BUILD)/2_1_global.odb: $(TILE_BUILD)/1_floorplan.odb $(TILE_SETUP) flow/tile/global.tcl
	$(PNR) flow/tile/global.tcl > $(TILE_BUILD)/2_1_global.log 2>&1

$(TILE_BUILD)/2_2_scan.odb: $(TILE_BUILD)/2_1_global.odb $(TILE_SETUP) flow/tile/scan.tcl flow/tile/scan_stitch.tcl
	$(PNR) flow/tile/scan.tcl > $(TILE_BUILD)/2_2_scan.log 2>&1

$(TILE_BUILD)/2_3_place.odb: $(TILE_BUILD)/2_2_scan.odb $(TILE_SETUP) flow/tile/place.tcl
	$(PNR) flow/tile/place.tcl > $(TILE_BUILD)/2_3_place.log 2>&1
