# own checks of the hand-off views under build/handoff, each also run on planted faults that must fail
# Nothing here builds a view: a missing file fails the check.

.PHONY: handoff-equiv handoff-equiv-fault handoff-supplies handoff-supplies-fault handoff-liberty \
  handoff-liberty-fault handoff-boundary

# the cluster's layout, sources and sign-off run, which a later release's checks replace
HANDOFF_CLUSTER ?= $(CLUSTER_BUILD)
HANDOFF_CLUSTER_RTL ?= $(CLUSTER_RTL)
HANDOFF_TILE_RTL ?= rtl/tile/tile.sv
HANDOFF_SIGNOFF ?= build/signoff/cluster
HANDOFF_WORK ?= build
HANDOFF_CONSTRAINTS ?= $(CLUSTER_CONSTRAINTS)

# netlists against the RTL in functional mode, the tile a black box at the cluster
HANDOFF_CLUSTER_EQUIV_OPTIONS = --top cluster --clock fab_clk --clock apb_clk --hold scan_en=0 --remove-port scan_out \
  $(if $(HANDOFF_CLUSTER_STAGES),--stages $(HANDOFF_CLUSTER_STAGES))
HANDOFF_CLUSTER_STAGES ?= $(CLUSTER_BUILD)/synth_stages

handoff-equiv:
	python3 scripts/handoff_equiv.py --equiv "$(EQUIV_CHECK)" --netlist $(HANDOFF)/tile/tile.v \
	  --work $(HANDOFF_WORK)/handoff_equiv/tile -- $(TILE_EQUIV_OPTIONS) $(TILE_RTL)
	python3 scripts/handoff_equiv.py --equiv "$(EQUIV_CHECK)" --netlist $(HANDOFF)/cluster/cluster.v \
	  --work $(HANDOFF_WORK)/handoff_equiv/cluster --box $(HANDOFF_TILE_RTL) -- $(HANDOFF_CLUSTER_EQUIV_OPTIONS) \
	  $(HANDOFF_CLUSTER_RTL)

handoff-equiv-fault:
	python3 scripts/handoff_equiv.py --equiv "$(EQUIV_CHECK)" --netlist $(HANDOFF)/tile/tile.v \
	  --work $(HANDOFF_WORK)/handoff_equiv_fault/tile --faults tests/cases/handoff_equiv.json -- $(TILE_EQUIV_OPTIONS) \
	  $(TILE_RTL)
	python3 scripts/handoff_equiv.py --equiv "$(EQUIV_CHECK)" --netlist $(HANDOFF)/cluster/cluster.v \
	  --work $(HANDOFF_WORK)/handoff_equiv_fault/cluster --box $(HANDOFF_TILE_RTL) --faults tests/cases/handoff_equiv.json -- \
	  $(HANDOFF_CLUSTER_EQUIV_OPTIONS) $(HANDOFF_CLUSTER_RTL)

# supply pins of every cell of both routed levels against the domains of the UPF
HANDOFF_SUPPLY_INPUTS = --upf $(HANDOFF)/cluster/cluster.upf --cluster-def $(HANDOFF_CLUSTER)/final.def \
  --tile-def $(TILE_BUILD)/final.def --lef $(KIT_CELL_LEF) $(HANDOFF)/tile/tile.lef

handoff-supplies:
	python3 scripts/handoff_supplies.py $(HANDOFF_SUPPLY_INPUTS)

handoff-supplies-fault:
	python3 scripts/handoff_supplies.py $(HANDOFF_SUPPLY_INPUTS) --faults tests/cases/handoff_supplies.json \
	  --work $(HANDOFF_WORK)/handoff_supplies_fault

# timing views in the timer at every corner, and the cluster's track ports against its layout and sign-off
handoff-liberty:
	python3 scripts/handoff_liberty.py --pnr "$(PNR)" --handoff $(HANDOFF) --odb $(HANDOFF_CLUSTER)/final.odb \
	  --signoff $(HANDOFF_SIGNOFF) --work $(HANDOFF_WORK)/handoff_liberty

handoff-liberty-fault:
	python3 scripts/handoff_liberty.py --pnr "$(PNR)" --handoff $(HANDOFF) --odb $(HANDOFF_CLUSTER)/final.odb \
	  --signoff $(HANDOFF_SIGNOFF) --work $(HANDOFF_WORK)/handoff_liberty_fault --faults tests/cases/handoff_liberty.json

# the two-cluster boundary check on the hand-off's timing views
handoff-boundary:
	python3 scripts/boundary_check.py --pnr "$(PNR)" --handoff $(HANDOFF) --constraints $(HANDOFF_CONSTRAINTS) \
	  --work $(HANDOFF_WORK)/handoff_boundary
