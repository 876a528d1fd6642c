# the own checks of releases 1.0 and 1.1, run on another speed grade's layouts, views and hand-off
# (make GRADE=1200 grade-handoff grade-checks)

GRADE_HANDOFF = build/grade_$(LEVEL_SUFFIX)/handoff
GRADE_WORK = build/grade_$(LEVEL_SUFFIX)/checks
GRADE_BASE_HANDOFF = build/handoff

# figures of the gate-level benches
# The regulator answers within 0.91 us, so the scan test waits that long after test_mode rises,
# counted in the grade's fab_clk cycles and rounded up (1,093 cycles at 833 ps).
GRADE_PERIOD_PS = $(shell sed -n 's/^period_ps = \([0-9]*\)$$/\1/p' constraints/grade_$(GRADE).toml)
REGULATOR_RESPONSE_PS = 910000
GRADE_RESPONSE_CYCLES = $(shell echo $$(( ($(REGULATOR_RESPONSE_PS) + $(GRADE_PERIOD_PS) - 1) / $(GRADE_PERIOD_PS) )))
QUIET_CYCLES_1200 = 1117
GRADE_SIM_OPTIONS = --period-ps $(GRADE_PERIOD_PS) --response-cycles $(GRADE_RESPONSE_CYCLES) \
  --quiet-cycles $(QUIET_CYCLES_$(GRADE)) $(if $(filter metal recovery crossing handshake hold,$(VARIANT)),--stale-acknowledge-pending 1)

# release 2.2's synchronizer keeps a held acknowledge through an apb_clk reset, and its planted faults
METAL_SIM_FAULTS = $(if $(filter metal recovery crossing handshake hold,$(VARIANT)),tests/cases/sim_faults_metal.json)

# the benches run the grade's own models, from its patched copy of the sources
$(addprefix $(GRADE_SRC)/,$(SIM_MODELS)): $(GRADE_SRC)/patched

.PHONY: grade-handoff grade-checks grade-steps grade-check-floorplan-tile grade-check-floorplan-cluster \
  grade-flat-timing grade-flat-timing-fault grade-boundary-check grade-boundary-check-fault grade-measure-targets \
  grade-measure-targets-fault grade-lef-check grade-lef-check-faults

# hand-off views of both levels of the grade, with its constraints
grade-handoff: tile-gds tile-views cluster-gds cluster-views
	test "$(GRADE)" != 1100
	python3 scripts/handoff_views.py --tile $(TILE_BUILD) --cluster $(CLUSTER_BUILD) \
	  --tile-constraints $(TILE_CONSTRAINTS) --cluster-constraints $(CLUSTER_CONSTRAINTS) --out $(GRADE_HANDOFF)

# floorplan and scan targets on the placed layouts
grade-check-floorplan-tile:
	python3 scripts/check_floorplan.py tile --placed $(TILE_BUILD)/2_3_place.def \
	  --floorplan $(TILE_BUILD)/1_floorplan.def --settings $(wildcard flow/tile/*.tcl)

# releases 2.2, 2.6 and 2.7 have no placement of their own: their final layouts keep release 2.1's and 2.3's
ifneq ($(filter metal crossing handshake hold,$(VARIANT)),)
CLUSTER_PLACED = $(CLUSTER_BUILD)/final.def
CLUSTER_SETTINGS = $(wildcard flow/cluster/*.tcl flow/metal/*.tcl)
else
CLUSTER_PLACED = $(CLUSTER_BUILD)/2_3_place.def
CLUSTER_SETTINGS = $(wildcard flow/cluster/*.tcl)
endif

grade-check-floorplan-cluster:
	python3 scripts/check_floorplan.py cluster --placed $(CLUSTER_PLACED) --bumps bumps/cluster.csv \
	  --lef $(KIT_CELL_LEF) $(TILE_VIEWS)/tile.lef --settings $(CLUSTER_SETTINGS)

# flat timing across both levels, and on the grade's planted constraints
GRADE_FLAT = python3 scripts/flat_timing.py --pnr "$(PNR)" --tile $(TILE_VIEWS) --cluster $(CLUSTER_VIEWS) \
  --constraints $(CLUSTER_CONSTRAINTS)

grade-flat-timing:
	$(GRADE_FLAT) --work $(GRADE_WORK)/flat

grade-flat-timing-fault:
	$(GRADE_FLAT) --fault tests/cases/flat_fast_clock_$(GRADE).sdc --expect register_setup \
	  --work $(GRADE_WORK)/flat_fault/fast_clock
	$(GRADE_FLAT) --fault tests/cases/flat_spine_hold_$(GRADE).sdc --expect spine_hold \
	  --work $(GRADE_WORK)/flat_fault/spine_hold

# neighbouring clusters at the skew bound of flow/boundary/skew.tcl, and at a planted skew
GRADE_BOUNDARY = python3 scripts/boundary_check.py --pnr "$(PNR)" --tile $(TILE_VIEWS) --cluster $(CLUSTER_VIEWS) \
  --constraints $(CLUSTER_CONSTRAINTS)

grade-boundary-check:
	$(GRADE_BOUNDARY) --work $(GRADE_WORK)/boundary

grade-boundary-check-fault:
	$(GRADE_BOUNDARY) --skew tests/cases/boundary_skew_high.tcl --expect-fail --work $(GRADE_WORK)/boundary_fault

# SLVT share and the drop of both levels added, from the grade's sign-off reports
GRADE_MEASURE = python3 scripts/measure_targets.py --tile-def $(TILE_BUILD)/final.def \
  --cluster-def $(CLUSTER_BUILD)/final.def

grade-measure-targets:
	$(GRADE_MEASURE) --tile-report build/signoff/tile_$(TILE_SUFFIX)/report.json \
	  --cluster-report build/signoff/cluster_$(LEVEL_SUFFIX)/report.json

# The planted report must fail on its fabric rail alone, so that a missing layout does not pass.
grade-measure-targets-fault:
	mkdir -p $(GRADE_WORK)
	$(GRADE_MEASURE) --tile-report tests/cases/measure_high_drop.json --cluster-report tests/cases/measure_high_drop.json \
	  > $(GRADE_WORK)/measure_fault.txt; status=$$?; cat $(GRADE_WORK)/measure_fault.txt; test $$status -ne 0 && \
	  test "$$(grep '^FAIL' $(GRADE_WORK)/measure_fault.txt | cut -d: -f1)" = "FAIL VDD_FAB"

# each level's abstract is release 1.0's in outline, pins and pin order
grade-lef-check:
	$(HANDOFF_PYTHON) scripts/eco_lef_check.py --footprint --before $(GRADE_BASE_HANDOFF)/tile/tile.lef \
	  --after $(GRADE_HANDOFF)/tile/tile.lef
	$(HANDOFF_PYTHON) scripts/eco_lef_check.py --footprint --before $(GRADE_BASE_HANDOFF)/cluster/cluster.lef \
	  --after $(GRADE_HANDOFF)/cluster/cluster.lef

grade-lef-check-faults:
	$(HANDOFF_PYTHON) scripts/eco_lef_check.py --footprint --before $(GRADE_BASE_HANDOFF)/tile/tile.lef \
	  --after $(GRADE_HANDOFF)/tile/tile.lef --faults tests/cases/lef_footprint_tile.json --work $(GRADE_WORK)/lef_faults/tile
	$(HANDOFF_PYTHON) scripts/eco_lef_check.py --footprint --before $(GRADE_BASE_HANDOFF)/cluster/cluster.lef \
	  --after $(GRADE_HANDOFF)/cluster/cluster.lef --faults tests/cases/lef_footprint_cluster.json \
	  --work $(GRADE_WORK)/lef_faults/cluster

# The changed netlists of releases 2.6 and 2.7 are compared with their RTL without synthesis's inner
# stages as hints: they describe the resynthesized netlist, whose crossings the change does not follow,
# and with them release 2.6's equivalence search ended without an answer (exit 2, no relation between
# the registers found).
ifneq ($(filter crossing handshake hold,$(VARIANT)),)
GRADE_EQUIV_STAGES =
else
GRADE_EQUIV_STAGES = $(CLUSTER_BUILD)/synth_stages
endif

# the hand-off and gate-level checks of release 1.0 on the grade's netlists, views and sign-off
GRADE_CHECK_VARIABLES = HANDOFF=$(GRADE_HANDOFF) HANDOFF_CLUSTER=$(CLUSTER_BUILD) HANDOFF_CLUSTER_RTL="$(CLUSTER_RTL)" \
  HANDOFF_TILE_RTL=$(CLUSTER_TILE_RTL) HANDOFF_CLUSTER_STAGES=$(GRADE_EQUIV_STAGES) \
  HANDOFF_SIGNOFF=build/signoff/cluster_$(LEVEL_SUFFIX) HANDOFF_CONSTRAINTS=$(CLUSTER_CONSTRAINTS) HANDOFF_WORK=$(GRADE_WORK) \
  TILE_SIM_NETLIST=$(TILE_VIEWS)/tile.v CLUSTER_SIM_NETLIST=$(CLUSTER_VIEWS)/cluster.v SIM_BUILD=$(GRADE_WORK)/simcheck \
  SIM_GRADE_OPTIONS="$(GRADE_SIM_OPTIONS)" SIM_FAULT_CASES="tests/cases/sim_faults.json tests/cases/sim_faults_$(GRADE).json $(METAL_SIM_FAULTS)" \
  SIM_SOURCES=$(GRADE_SRC)
GRADE_CHECKS = grade-check-floorplan-tile grade-check-floorplan-cluster grade-flat-timing grade-flat-timing-fault \
  sim-gates sim-faults grade-boundary-check grade-boundary-check-fault handoff-boundary grade-measure-targets \
  grade-measure-targets-fault handoff-supplies handoff-supplies-fault handoff-check handoff-check-faults handoff-equiv \
  handoff-equiv-fault handoff-liberty handoff-liberty-fault grade-lef-check grade-lef-check-faults
# the views of releases 2.3, 2.6 and 2.7 bound their sign-off, so their boundary checks keep no reserve
# for them (recovery-checks)
ifneq ($(filter recovery crossing handshake hold,$(VARIANT)),)
GRADE_CHECKS := $(filter-out grade-boundary-check grade-boundary-check-fault handoff-boundary,$(GRADE_CHECKS))
endif

grade-checks:
	test "$(GRADE)" != 1100
	test -n "$(QUIET_CYCLES_$(GRADE))" -a -n "$(GRADE_PERIOD_PS)"
	STEP_LOGS=$(GRADE_WORK)/steps $(MAKE) --no-print-directory $(GRADE_CHECK_VARIABLES) grade-steps

grade-steps:
	scripts/run_steps.sh $(GRADE_CHECKS)
