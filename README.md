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

Measured by the whole sign-off runs of both levels and the project's own checks on the tree of commit
3d71066 (runs `signoff-pass` in runs/runs.rst). Setup is at SS (0.63 V, 100 C) with 5% OCV and 27 ps
uncertainty, hold at SS and FF with 10 ps, all with extracted parasitics.

| Target | Limit | Tile | Cluster |
|---|---|---|---|
| fab_clk | 1.1 GHz (0.909 ns) | met, setup +32.7 ps, hold +9.8 ps | met, setup +119.6 ps, hold +10.3 ps |
| apb_clk | 250 MHz | | met |
| scan shift | 100 MHz | met, setup +9.12 ns, hold +11.2 ps | met, setup +315.6 ps, hold +10.3 ps |
| port budgets | tracks 360 ps, stream 455 ps, APB 1.8 ns | met, the hop split 200 / 682 ps | met in func and standby |
| flat timing, both levels | register to register, every mode | | setup +127.6 ps, hold +10.2 ps (FF) |
| throughput | 256 bits a tile a cycle | 256 | 256 |
| full reload without multicast | at most 2,100 cycles | | 1,536 cycles (12 contexts) |
| SLVT share | at most 28% | 1.4% | 0.7% |
| static IR drop at 1.25 x peak power | at most 3% a rail, levels added | VDD 0.20%, VSS 0.21% at 1 x | VDD_FAB 0.73%, VDD_AON 0.36%, VSS 0.77% |
| peak power (workload run, TT) | | 3.26 mW | 32.3 mW with the eight tiles |
| placed cells | estimate: tile 22,000, top 13,000 | 13,296 | 12,288 top cells, 118,656 in all |
| utilization and outline | tile square at 50% | 71.28 um, 49.8% at the floorplan | 300 x 200 um |
| coverage (lines, branches) | at least 90% | 100%, 100% | 99.4%, 99.4% |
| mutants (all, control) | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | 29 of 30, 19 of 20 |
| router violations, DRC, LVS | none | 0, 0, clean | 0, 0, clean |
| standby simulation on the routed netlists | no unknown at always-on logic or ports | | passes |
| sign-off verdict | SIGNOFF PASS | PASS | PASS |

## Status

Both levels are signed off: one whole run of the sign-off command at each level gives SIGNOFF PASS, also
when `make signoff` rebuilds everything from a clean checkout, and the project's own checks pass on the
same layouts (floorplan and scan targets, flat timing, scan shift through every chain, the four-state
reset simulation, the standby simulation, the measured targets).
The RTL is frozen as it stands since commit 2cb1dd8, declared once coverage was met (commit 811f523).
From then on an RTL change needs a reason from a report, a review or a failing test.

Still open, or weaker than it looks:

- The design is smaller than the estimates. At 12 contexts, the most the architecture accepts, the tile
  places 13,296 cells against about 22,000, and the cluster 118,656 against about 189,000.
- About a quarter of the top's cells are hold buffers on the incoming track paths, because the
  specification's minimum input delay on `trk_*` is 0 ps.
- Flat timing reads the port paths against the tiles' registers' mean clock arrival, and then shows
  -3.2 ps (SS) and -18.2 ps (FF) of output hold on `trk_*_out`. Each level's own sign-off, which times
  ports against that level's registers, passes them.
- The bench cannot reach `command_crossing.armed` from the ports (no command is applied in the
  1,024-cycle quiet wait after a fab_clk reset), nor the unused state code of the power controller.
- The scan simulations are zero-delay, with both scan clocks in phase. No ATPG was run.
- The east-west channel between abutted clusters (integration notes) is a chip-level requirement that
  no cluster check can show.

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

The project needs the ASAP7 platform of the OpenROAD flow scripts at `$FLOW_HOME`, the tools named in
tools/README.rst, OpenROAD for the layout pictures, KLayout for the GDS merge, and the sign-off command
`signoff`, which is the project's sign-off: only its SIGNOFF PASS signs a level off.

| Command | Result |
|---|---|
| `make ci` | the checks of every landing (the test command; `.ci/run` calls it) |
| `make tile-views tile-gds` | the tile from RTL to GDS, LEF, Liberty per corner, netlist, SPEF and SDC under build/tile |
| `make cluster-views cluster-gds` | the cluster likewise, under build/cluster |
| `make handoff` | the hand-off views of both levels, with the UPF and the bump map, under build/handoff |
| `make signoff` | both levels rebuilt and signed off, then the project's own checks |
| `make sim-gates sim-faults` | scan shift, four-state reset and standby simulations, and their planted faults |

`build/` holds every result and is never committed.
