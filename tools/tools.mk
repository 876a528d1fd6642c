# commands of the flow, run from the project's root

# synthesis: $(SYNTH) -top NAME -output NETLIST [-sdc FILE] [-parameter NAME=VALUE] FILES
SYNTH_SCRIPT = tools/synth.tcl
SYNTH = gatesyn $(SYNTH_SCRIPT)

# place and route: $(PNR) SCRIPT
PNR = laypnr -no_init -no_splash -threads 4 -exit

# simulation: $(SIM) -f FILES.f --top TB --seed N
SIM = poppy sim

# equivalence: $(EQUIV) JOB.yaml, where the job sets threads: 4
EQUIV = eqcheck --config
