SIM_BUILD = build/simcheck
SIM_CHECK = python3 scripts/simcheck.py
SIM_CHECKS = sim-scan-tile sim-scan-cluster sim-reset-tile sim-reset-cluster sim-standby

# both levels as routed
TILE_SIM_NETLIST ?= $(TILE_BUILD)/final.v
CLUSTER_SIM_NETLIST ?= $(CLUSTER_BUILD)/views/cluster.v

# the benches' figures of another speed grade (fab_clk period, regulator response, quiet wait)
SIM_GRADE_OPTIONS ?=
SIM_FAULT_CASES ?= tests/cases/sim_faults.json

# the models' sources: rtl/ and tb/ as they are, or a grade's patched copy
SIM_SOURCES ?= .
SIM_MODELS = tb/regulator_model.sv tb/stream_source.sv tb/cluster_model.sv rtl/common/rtc_pkg.sv

SIM_BENCHES = $(wildcard tests/sim/*.sv tests/sim/*.svh) $(addprefix $(SIM_SOURCES)/,$(SIM_MODELS))
SIM_SCRIPTS = scripts/simcheck.py scripts/netlist.py scripts/scan_chains.py scripts/sim_cells.py
SIM_RUN = $(if $(SIM_GATE_OPTIONS),,$(error SIM_GATE_OPTIONS is not set in tools/tools.mk)) \
  --sim "$(SIM) $(SIM_GATE_OPTIONS)" --tile $(TILE_SIM_NETLIST) --sources $(SIM_SOURCES) $(SIM_GRADE_OPTIONS)
# the scan test from standby starts every flip-flop at a random value
SIM_RANDOM = $(if $(SIM_RANDOM_START),,$(error SIM_RANDOM_START is not set in tools/tools.mk)) \
  --random-start="$(SIM_RANDOM_START)"

.PHONY: sim-gates sim-faults $(SIM_CHECKS)

sim-gates:
	scripts/run_steps.sh $(SIM_CHECKS)

sim-scan-tile: $(TILE_SIM_NETLIST) $(SIM_BENCHES) $(SIM_SCRIPTS)
	$(SIM_CHECK) scan-tile $(SIM_RUN) --work $(SIM_BUILD)/scan-tile

sim-scan-cluster: $(TILE_SIM_NETLIST) $(CLUSTER_SIM_NETLIST) $(SIM_BENCHES) $(SIM_SCRIPTS)
	$(SIM_CHECK) scan-cluster $(SIM_RUN) $(SIM_RANDOM) --cluster $(CLUSTER_SIM_NETLIST) --work $(SIM_BUILD)/scan-cluster

sim-reset-tile: $(TILE_SIM_NETLIST) $(SIM_BENCHES) $(SIM_SCRIPTS)
	$(SIM_CHECK) reset-tile $(SIM_RUN) --work $(SIM_BUILD)/reset-tile

sim-reset-cluster: $(TILE_SIM_NETLIST) $(CLUSTER_SIM_NETLIST) $(SIM_BENCHES) $(SIM_SCRIPTS)
	$(SIM_CHECK) reset-cluster $(SIM_RUN) --cluster $(CLUSTER_SIM_NETLIST) --work $(SIM_BUILD)/reset-cluster

sim-standby: $(TILE_SIM_NETLIST) $(CLUSTER_SIM_NETLIST) $(SIM_BENCHES) $(SIM_SCRIPTS)
	$(SIM_CHECK) standby $(SIM_RUN) --cluster $(CLUSTER_SIM_NETLIST) --work $(SIM_BUILD)/standby

# each check fails once on a netlist with a planted fault
sim-faults: $(TILE_SIM_NETLIST) $(CLUSTER_SIM_NETLIST) $(SIM_FAULT_CASES) $(SIM_BENCHES) $(SIM_SCRIPTS) \
    scripts/simcheck_faults.py
	python3 scripts/simcheck_faults.py --cases $(SIM_FAULT_CASES) $(SIM_RUN) $(SIM_RANDOM) \
	  --cluster $(CLUSTER_SIM_NETLIST) --work $(SIM_BUILD)/faults
