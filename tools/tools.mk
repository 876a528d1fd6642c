# commands of the flow, run from the project's root

# synthesis: $(SYNTH) -top NAME -output NETLIST [-sdc FILE] [-parameter NAME=VALUE] [-stages DIR] FILES
SYNTH_SCRIPT = tools/synth.tcl
SYNTH = gatesyn $(SYNTH_SCRIPT)

# place and route: $(PNR) SCRIPT; routing runs on eight threads
PNR = laypnr -no_init -no_splash -threads 4 -exit
PNR_ROUTE = laypnr -no_init -no_splash -threads 8 -exit

# simulation: $(SIM) -f FILES.f --top TB --seed N
SIM = poppy sim

# equivalence: $(EQUIV) JOB.yaml, where the job sets threads: 4
EQUIV = eqcheck --config

# equivalence of a netlist with its RTL, reference and job written on the way:
# $(EQUIV_CHECK) --top T --netlist N --work DIR [--stages DIR] [--clock C] [--hold PORT=0] [--remove-port P] FILES
EQUIV_CHECK = tools/equiv.sh

# two netlists of one top, registers paired by name and clock gates read as enables; the golden's RTL
# gives the black boxes' ports:
# $(EQUIV_PAIR) --top T --golden N --candidate N --work DIR --clock C [--blackbox M] FILES
EQUIV_PAIR = tools/equiv_pair.sh

# the GDS merge: $(GDS_MERGE) SCRIPT -rd NAME=VALUE
GDS_MERGE = klayout -zz -r

# gate-level simulation: model timing off, 4 threads
SIM_GATE_OPTIONS = -nospecify --threads 4

# gate-level simulation from a random start state of every flip-flop
SIM_RANDOM_START = -initreg random:1
