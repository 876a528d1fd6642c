# gate-level simulation with SDF timing, 4 threads
# Negative limits act, the wires to the top's ports are timed, and a violated check makes its
# flip-flop unknown. The run's precision is 1 fs because the SDF gives thousandths of a
# picosecond, and at 1 ps the shortest port wires round to nothing and go unannotated.
SIM_TIMED_OPTIONS = -neg_tchk -sdf_port_wires -tchk_xgen --timescale-override 1ns/1fs --threads 4

# annotation of one SDF file, filled in by the scripts: {delay} is min or max, {scope} the instance
SIM_SDF_ANNOTATE = -sdf {delay}:{scope}={file}

# every violated timing check, one row each, into {file}
SIM_CHECK_REPORT = -tchk_report {file}

# patterns of the simulator's lines on annotation and timing checks
SIM_SDF_MESSAGES = tools/sdf_messages.txt
