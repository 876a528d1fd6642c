# Palencia-RTC routing cluster

Palencia-RTC is the time-multiplexed routing cluster of a reconfigurable compute and emulation chip, in
ASAP7 at 1.1 GHz. A cluster holds eight copies of one hardened routing tile in two rows of four, and a
top level with the configuration loader, the microcycle sequencer, an APB slave, a register stage with a
clamp on every boundary track, and the power-state control of the switched fabric rail (VDD_FAB) from the
always-on rail (VDD_AON). Each tile drives 32 tracks of 8 bits through 12:1 multiplexers with 12 contexts
each, four in-flight slots and a keep bit, so one wire carries 12 user nets per user cycle.

![cluster layout](doc/images/cluster.png)

The picture is the routed cluster (300 x 200 um) drawn from its final DEF by `make pictures`, without the
M7 to M9 supply mesh: the eight tiles, the spine with the keep-out a third of the way from the west end,
and the bands along the edges.

## Targets and results

FIGURES

## Status

STATUS

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | the design, clocking, power states, floorplan, sizes and margins |
| doc/interface.rst | ports, registers and behaviour cycle by cycle, both levels |
| doc/integration.rst | what chip integration must provide and may expect |
| doc/design_review.rst | review findings, fixes and the runs that cover them |
| doc/verification.rst | the testbench, its runs and the project's own checks |
| runs/runs.rst | one row a run, and a record of each run that decided something |
| tools/README.rst | the tools, their versions and the step each one runs |

## Building

The project needs the ASAP7 platform of the OpenROAD flow scripts at `$FLOW_HOME`, the open tools
(OpenROAD, KLayout, Verilator, Yosys) and the tools named in tools/README.rst, and the sign-off command
`signoff`, which is the project's sign-off: only its SIGNOFF PASS signs a level off.

| Command | Result |
|---|---|
| `make ci` | the checks of every landing (the test command; `.ci/run` calls it) |
| `make tile-views tile-gds` | the tile from RTL to GDS, LEF, Liberty per corner, netlist, SPEF and SDC under build/tile |
| `make cluster-views cluster-gds` | the cluster likewise, under build/cluster |
| `make signoff` | both levels rebuilt and signed off, then the project's own checks |
| `make sim-gates sim-faults` | scan shift, four-state reset and standby simulations, and their planted faults |

`build/` holds every result and is never committed.
