# Release 2.2 (make VARIANT=metal): release 2.1's routed cluster changed in its metal and via layers
# alone, as metal/r11_5.map gives the change, in build/cluster_metal. Release 2.6 (make VARIANT=crossing)
# is release 2.3's routed cluster changed the same way, as crossing/status.map gives it, in
# build/cluster_crossing. Release 2.7 (make VARIANT=handshake) is release 2.6's routed cluster changed
# again, as handshake/ready.map gives it, in build/cluster_handshake, and release 2.8 (make VARIANT=hold)
# is release 2.7's, changed as hold/hold.map gives it, in build/cluster_hold. The tile of all four is
# release 2.1's.

ifeq ($(VARIANT),crossing)
METAL_START_VARIANT = recovery
METAL_MAP = crossing/status.map
else ifeq ($(VARIANT),handshake)
METAL_START_VARIANT = crossing
METAL_MAP = handshake/ready.map
else ifeq ($(VARIANT),hold)
METAL_START_VARIANT = handshake
METAL_MAP = hold/hold.map
else
METAL_START_VARIANT = spares
METAL_MAP = metal/r11_5.map
endif
METAL_START = build/cluster_$(METAL_START_VARIANT)
METAL_STAGES = flow/metal/map.tcl flow/metal/wires.tcl

.PHONY: metal-connect metal-route metal-before metal-final

ifeq ($(filter metal crossing handshake hold,$(VARIANT)),)
metal-connect metal-route metal-before metal-final:
	@echo "$@ belongs to releases 2.2, 2.6, 2.7 and 2.8: make VARIANT=metal, crossing, handshake or hold $@"
	@exit 1
else
metal-connect: $(CLUSTER_BUILD)/1_connect.odb
metal-route: $(CLUSTER_BUILD)/2_route.odb
metal-before: $(CLUSTER_BUILD)/before.setup_slow.txt
metal-final: $(CLUSTER_BUILD)/final.odb

# the routed cluster that the change starts from, laid out by its own variant when it is missing
$(METAL_START)/final.odb:
	$(MAKE) VARIANT=$(METAL_START_VARIANT) cluster-final

# the start is a copy, never edited in place, and follows release 2.1's database by content
$(CLUSTER_BUILD)/start.odb: $(call stamps,$(METAL_START)/final.odb)
	mkdir -p $(CLUSTER_BUILD)
	cp $(METAL_START)/final.odb $@

# the map's connections, checked against the start first, and the touched nets' new guides
$(CLUSTER_BUILD)/1_connect.odb: $(CLUSTER_BUILD)/start.odb $(call stamps,$(CLUSTER_SETUP) $(METAL_STAGES) \
    flow/metal/connect.tcl $(METAL_MAP))
	METAL_MAP=$(METAL_MAP) $(PNR) flow/metal/connect.tcl > $(CLUSTER_BUILD)/1_connect.log 2>&1

# detailed route of the touched nets alone, every other net held
$(CLUSTER_BUILD)/2_route.odb: $(CLUSTER_BUILD)/1_connect.odb $(call stamps,$(CLUSTER_SETUP) $(METAL_STAGES) \
    flow/metal/route.tcl)
	$(PNR_ROUTE) flow/metal/route.tcl > $(CLUSTER_BUILD)/2_route.log 2>&1

# the start's timing, synchronizer paths and checks, for comparison
$(CLUSTER_BUILD)/before.setup_slow.txt: $(CLUSTER_BUILD)/start.odb $(call stamps,$(CLUSTER_SETUP) \
    flow/metal/before.tcl flow/metal/paths.tcl flow/cluster/report.tcl)
	$(PNR) flow/metal/before.tcl > $(CLUSTER_BUILD)/before.log 2>&1

$(CLUSTER_BUILD)/final.odb $(CLUSTER_BUILD)/final.def &: $(CLUSTER_BUILD)/2_route.odb $(call stamps,$(CLUSTER_SETUP) \
    flow/metal/final.tcl flow/metal/paths.tcl flow/cluster/report.tcl flow/cluster/clock_delay.tcl)
	$(PNR) flow/metal/final.tcl > $(CLUSTER_BUILD)/final.log 2>&1
endif

# Release 2.2's own checks beyond release 2.1's: the bench's new cases on the RTL of both releases and on
# the routed netlist, the spare check with the change's lists, the masks against release 2.1's GDS, and
# the abstract against release 2.1's. Release 2.1's hand-off is built first for the comparisons.
METAL_BASE_HANDOFF = build/grade_spares/handoff
METAL_CHECKS = metal-connect-fault bench-metal-faults bench-metal-gates metal-spare-check metal-spare-check-faults \
  gds-compare gds-compare-faults metal-lef-check metal-lef-check-faults metal-handoff-spares

.PHONY: metal-checks metal-steps metal-lef-check metal-lef-check-faults metal-handoff-spares

metal-checks:
	test "$(VARIANT)" = metal
	$(MAKE) VARIANT=spares grade-handoff
	STEP_LOGS=$(GRADE_WORK)/metal-steps $(MAKE) --no-print-directory metal-steps

metal-steps:
	scripts/run_steps.sh $(METAL_CHECKS)

metal-lef-check:
	$(HANDOFF_PYTHON) scripts/eco_lef_check.py --footprint --before $(METAL_BASE_HANDOFF)/cluster/cluster.lef \
	  --after $(GRADE_HANDOFF)/cluster/cluster.lef

metal-lef-check-faults:
	$(HANDOFF_PYTHON) scripts/eco_lef_check.py --footprint --before $(METAL_BASE_HANDOFF)/cluster/cluster.lef \
	  --after $(GRADE_HANDOFF)/cluster/cluster.lef --faults tests/cases/lef_footprint_cluster.json \
	  --work $(GRADE_WORK)/lef_faults/metal

# the spare tables go with the hand-off: the tile's is release 2.1's, the cluster's is written from the
# change's layout by the spare check
metal-handoff-spares: metal-spare-check
	$(SPARE_CHECK) $(SPARE_TILE) --table $(TILE_BUILD)/spares.csv
	mkdir -p $(GRADE_HANDOFF)/tile $(GRADE_HANDOFF)/cluster
	cp $(TILE_BUILD)/spares.csv $(GRADE_HANDOFF)/tile/tile_spares.csv
	cp $(CLUSTER_BUILD)/spares.csv $(GRADE_HANDOFF)/cluster/cluster_spares.csv

# what every landing runs of release 2.2: the bench's run with the new cases on its sources, and R11-5's
# case on release 2.1's RTL and on the planted faults of the crossing; the whole bench runs in its sign-off
.PHONY: ci-metal
ci-metal:
	$(MAKE) VARIANT=metal bench-metal-apb-held bench-metal-faults

# the connection stage on a map whose "net now" is wrong for one pin must stop before any change
METAL_CONNECT_FAULT = build/metal_connect_fault

.PHONY: metal-connect-fault
metal-connect-fault:
	test "$(VARIANT)" = metal
	rm -rf $(METAL_CONNECT_FAULT)
	mkdir -p $(METAL_CONNECT_FAULT)
	cp $(CLUSTER_BUILD)/start.odb $(METAL_CONNECT_FAULT)/start.odb
	if CLUSTER_BUILD=$(METAL_CONNECT_FAULT) METAL_MAP=tests/cases/metal_map_wrong_net.map $(PNR) flow/metal/connect.tcl \
	    > $(METAL_CONNECT_FAULT)/1_connect.log 2>&1; then echo "FAIL the stage went on"; exit 1; fi
	test ! -f $(METAL_CONNECT_FAULT)/1_connect.odb
	grep -q 'MISMATCH spare_command_inv0/A is on spare_command_zero, the map says spare_status_zero' \
	  $(METAL_CONNECT_FAULT)/1_connect.log
	echo "pass: $$(grep -m 1 MISMATCH $(METAL_CONNECT_FAULT)/1_connect.log)"
