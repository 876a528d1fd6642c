# Palencia-RTC routing cluster

Palencia-RTC is the time-multiplexed routing cluster of a reconfigurable compute and emulation chip, in
ASAP7 at 1.1 GHz, and at 1.2 GHz in its second speed grade. A cluster holds eight copies of one hardened
routing tile in two rows of four, and a top level with the configuration loader, the microcycle
sequencer, an APB slave, a register stage with a clamp on every boundary track, and the power-state
control of the switched fabric rail (VDD_FAB) from the always-on rail (VDD_AON). Each tile drives 32
tracks of 8 bits through 12:1 multiplexers with 12 contexts each, four in-flight slots and a keep bit,
so one wire carries 12 user nets per user cycle.

The tree holds five releases. Release 2.2, commit 6df72f6, built with `make release-2.2` (runs/metal.rst), is release
2.1 with R11-5 fixed in the metal and via layers of the cluster alone: a command written after an
apb_clk reset while fab_clk is stopped with an acknowledge high is now refused instead of lost. Release
2.1, commit 2497890, is release 2.0 with spare cells in both
levels for changes in the metal layers alone, laid out afresh and built with `make release-2.1`
(runs/spares.rst). Release 2.0, commit c7421b7, is the 1.2 GHz grade (fab_clk at 0.833 ns, a user clock of
100 MHz at 12 contexts): release 1.1's function with the same outline, pins and pin order at both levels,
laid out afresh, built with `make release-2.0` (runs/grade.rst). Release 1.1, commit 60e1a05, is an ECO of
release 1.0 (commit 8124c22) on the cluster's routed database: the top drops a power command pending
across a fab_clk reset in every order of the two clocks and reports it in `STATUS` bit 10
(runs/eco.rst). Releases 1.0 and 1.1 rebuild from this tree as before, with the same final DEFs. The
figures of release 1.0 below come from its release run (`make release` on a clean checkout of 8124c22),
those of release 1.1 from `make eco-release` on a clean checkout of 60e1a05, and those of release 2.0
from its record runs and its release run; all are in runs/release.rst and runs/grade.rst, and
doc/release.rst lists each release's hand-off views and their checks.

![cluster layout](doc/images/cluster.png)

The picture is the routed cluster (300 x 200 um) of release 1.0, drawn from its final DEF by
`make pictures` without the M7 to M9 supply mesh: the eight tiles, the spine with the keep-out a third of
the way from the west end, and the bands along the edges. Release 1.1's layout differs from it in 17
cells added, 23 removed and 82 nets in the spine. Release 2.0's layouts, with the same outline, tiles,
bands and pins, are drawn by `make GRADE=1200 grade-pictures` in doc/images/cluster_1200.png and
doc/images/tile_1200.png (from the final DEFs of the record runs). Release 2.1's are drawn by
`make VARIANT=spares spares-pictures` in doc/images/cluster_spares.png and doc/images/tile_spares.png,
with each spare group outlined (band groups in magenta), from the final DEFs of its record runs.

## Targets and results

Measured by the whole sign-off runs of both levels with the release bars (`release-1.0` in
runs/runs.rst) and the project's own checks, on the layouts built from commit 8124c22. Setup
is at SS (0.63 V, 100 C) with 5% OCV and 27 ps uncertainty, hold at SS and FF with 10 ps, all with
extracted parasitics.

| Target | Limit | Tile | Cluster |
|---|---|---|---|
| fab_clk | 1.1 GHz (0.909 ns) | met, setup +36.2 ps, hold +13.4 ps | met, setup +63.4 ps, hold +9.4 ps |
| apb_clk | 250 MHz | | met |
| scan shift, ten chains | 100 MHz | met | met, longest chain 4,705 flip-flops (47 us a load) |
| port budgets | tracks 360 ps, stream 455 ps, APB 1.8 ns | met, the hop split 200 / 682 ps, minimum 25 ps | met in func and standby |
| flat timing, both levels | every hop class and the ports, every mode | | every hop class and the ports positive; worst hold +11.7 ps register to register, +9.6 ps on the track inputs (FF) |
| two-cluster boundary | skew bound of the integration notes, with 45 ps (SS) and 25 ps (FF) kept for the views | | met with 160 ps (SS) and 65 ps (FF) of skew either way; worst hold +55.1 and +31.4 ps |
| throughput | 256 bits a tile a cycle | 256 | 256 |
| full reload without multicast | at most 2,100 cycles | | 1,536 cycles (12 contexts) |
| outline | tile at most 5,081 um2, cluster at most 60,000 um2 | 71.28 um square, 5,080.8 um2 | 300 x 200 um, 60,000 um2 |
| SLVT share | at most 28% | 1.1% | 1.1% |
| static IR drop at 1.25 x peak power | at most 3% a rail, levels added | VDD 0.19%, VSS 0.14% at 1 x | VDD_FAB 0.71%, VDD_AON 0.39%, VSS 0.76% |
| peak power (workload run, TT) | | 3.22 mW | 31.0 mW with the eight tiles |
| placed cells | planned about 13,300 a tile, 119,000 a cluster | 12,193 | 11,139 top cells, 108,683 in all |
| hold buffers | | 199 (1,356 before) | 1,463 at the top (3,546 before) |
| coverage (lines, branches) | at least 90% | 100%, 100% | 99.4%, 99.4% |
| mutants (all, control) | 26 of 30, 14 of 20 | 29 of 30 (one more proved equivalent), 20 of 20 | 29 of 30, 20 of 20 |
| router violations, DRC, LVS | none | 0, 0, clean | 0, 0, clean |
| standby simulation on the routed netlists | no unknown at always-on logic or ports | | passes |
| sign-off verdict, release bars | SIGNOFF PASS, nothing open | PASS, 28 checks | PASS, 30 checks |

## Release 1.1

Measured by `make eco-release` on a clean checkout of 60e1a05 (`release-1.1` in runs/runs.rst): release
1.0's layouts rebuilt from the committed files, the tile signed off, the ECO run on the cluster, and
the cluster signed off with `signoff/cluster_eco.toml` and the release bars. The tile's figures are
unchanged.

| Figure (cluster) | Release 1.0 | Release 1.1 |
|---|---|---|
| sign-off verdict, release bars | PASS, 30 checks | PASS, 31 checks, the frozen layout and the ECO's goals included |
| fab_clk setup and hold slack | +63.4 ps, +9.4 ps | +63.2 ps, +9.6 ps |
| cells added, moved and removed by the ECO (goals) | | 17 (at most 17), 0 (0), 23 |
| nets rerouted by the ECO (goal) | | 82 (at most 96) |
| cells at the top | 11,139 | 11,133 |
| scan chain 9 | 52 flip-flops | 54 flip-flops |
| peak power (workload run, TT) | 31.0 mW | 31.0 mW |
| static IR drop at 1.25 x peak power | VDD_FAB 0.71%, VDD_AON 0.39%, VSS 0.76% | the same |
| coverage (lines, branches) | 99.4%, 99.4% | 99.5%, 99.4% |
| mutants (all, control) | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| bench runs | five | six, with `apb_held`, which fails on release 1.0 and on four planted faults |
| abstract (LEF) | | equal to release 1.0's in outline, pins and obstructions |

## Release 2.0, the 1.2 GHz grade

Measured by the record runs of `signoff/tile_1200.toml` and `signoff/cluster_1200.toml` (`grade-tile-record`
and `grade-cluster-record` in runs/runs.rst) and by `make GRADE=1200 grade-checks` on the same layouts;
the release run, `make release-2.0` on a clean checkout of the release commit c7421b7 (`release-2.0`),
repeated every figure with the release bars. Every target not listed is that of release 1.1 and is met
(runs/grade.rst).

| Figure | Release 1.1 (0.909 ns) | Release 2.0 (0.833 ns) |
|---|---|---|
| sign-off verdict, release bars | tile PASS, 28 checks; cluster PASS, 31 checks | tile PASS, 28 checks; cluster PASS, 30 checks |
| fab_clk setup and hold slack, tile | +36.2 ps, +13.4 ps | +33.8 ps, +12.2 ps |
| fab_clk setup and hold slack, cluster | +63.2 ps, +9.6 ps | +33.5 ps, +11.2 ps |
| worst path, cluster | power controller, `timer[6]` to `timer[3]` | the same logic, `timer[6]` to `timer[10]` |
| tile hop split, sender / receiver | 200 / 682 ps | 200 / 606 ps |
| flat timing, worst hold on track inputs (FF) | +9.6 ps | +20.0 ps |
| two-cluster boundary at 160 ps (SS) and 65 ps (FF) of skew, worst hold | +55.1 ps, +31.4 ps | +58.5 ps, +31.0 ps |
| quiet wait after a fab_clk reset | 1,024 cycles | 1,117 cycles (about 931 ns in both) |
| cells, tile / top | 12,193 / 11,133 | 12,220 / 10,675 |
| tile utilization of 5,080.8 um2 (final) | 52.9% | 53.0% |
| SLVT share, tile / top | 1.1% / 1.1% | 0.9% / 1.5% |
| hold buffers, tile / top | 199 / 1,463 | 193 / 1,608 |
| peak power (workload run, TT), tile / cluster | 3.22 / 31.0 mW | 3.47 / 33.4 mW |
| static IR drop at 1.25 x peak power | VDD_FAB 0.71%, VDD_AON 0.39%, VSS 0.76% | VDD_FAB 0.71%, VDD_AON 0.33%, VSS 0.75% |
| coverage (lines, branches), tile / cluster | 100, 100 / 99.5, 99.4% | 100, 100 / 99.5, 99.4% |
| mutants (all, control), both levels | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| abstracts (LEF) | | equal to release 1.0's in outline, pins and pin order at both levels |

## Release 2.1, spare cells

Measured by the record runs of `signoff/tile_spares.toml` and `signoff/cluster_spares.toml`
(`spares-tile-record` and `spares-cluster-record` in runs/runs.rst) and by
`make VARIANT=spares grade-checks spares-checks` on the same layouts (`spares-checks`); the release run,
`make release-2.1` on a clean checkout of 2497890 (`release-2.1`), repeated every figure with the release
bars and the same final DEFs. Every target not listed is that of release 2.0 and is met
(runs/spares.rst).

| Figure | Release 2.0 | Release 2.1 |
|---|---|---|
| sign-off verdict, release bars | tile PASS, 28 checks; cluster PASS, 30 checks | tile PASS, 28 checks; cluster PASS, 30 checks |
| spare groups, tile / top | none | 16 / 29, with 304 / 443 cells |
| fab_clk setup and hold slack, tile | +33.8 ps, +12.2 ps | +32.8 ps, +11.2 ps |
| fab_clk setup and hold slack, cluster | +33.5 ps, +11.2 ps | +64.4 ps, +7.1 ps |
| worst setup path, cluster | power controller, `timer[6]` to `timer[10]` | input `cfg_data[5]` to `u_loader.word[5]` |
| flat timing, worst hold on track inputs (FF) | +20.0 ps | +7.5 ps |
| cells, tile / top | 12,220 / 10,675 | 12,521 / 10,983 |
| tile utilization of 5,080.8 um2 (final) | 53.0% | 53.7% |
| hold buffers, tile / top | 193 / 1,608 | 211 / 1,400 |
| tile chains, chain 8, chain 9 | 4,705, 1,953, 54 flip-flops | 4,737, 1,992, 60 flip-flops (47.37 us a tile load) |
| fab_clk insertion delay at the top, SS | 420 ps | 462 ps |
| peak power (workload run, TT), tile / cluster | 3.47 / 33.4 mW | 3.54 / 34.3 mW |
| two-cluster boundary at 160 ps (SS) and 65 ps (FF) of skew, worst hold | +58.5 ps, +31.0 ps | +78.4 ps, +35.7 ps |
| SLVT share, tile / top | 0.9% / 1.5% | 1.3% / 2.0% |
| static IR drop at 1.25 x peak power | VDD_FAB 0.71%, VDD_AON 0.33%, VSS 0.75% | VDD_FAB 0.84%, VDD_AON 0.35%, VSS 0.86% |
| spare check (ties, unloaded outputs, chains, clocks, counts, reach) | | passes at both levels; 11 planted faults a level caught, a negative control passes |
| metal-only trial, one spare a level on a real net | | frozen check PASS with base layers, pins, pin order and outline kept; 2 nets rerouted a level |

## Release 2.2, the R11-5 fix in the metal layers

Measured by the record run of `signoff/cluster_metal.toml` (`metal-cluster-record` in runs/runs.rst) and
by `make VARIANT=metal grade-checks metal-checks` on the same layout (`metal-checks`); the release run,
`make release-2.2` on a clean checkout of 6df72f6 (`release-2.2`), repeated every figure with the release
bars and the same final DEF (runs/release.rst); the commits after it add the change's pictures, a shorter
CI step for release 2.2 and documents, and build nothing that the release builds. The tile is release 2.1's. Every figure not listed is
release 2.1's (runs/metal.rst).

| Figure | Release 2.1 | Release 2.2 |
|---|---|---|
| `CMD` write in the first access cycle after an apb_clk reset, fab_clk stopped with an acknowledge high | accepted, then lost (R11-5) | refused (PSLVERR, `pending` at 1) until fab_clk runs; then taken and applied |
| minimum low time of `apb_rst_n` | none stated | 4 ns |
| cluster sign-off verdict, release bars | PASS, 30 checks | PASS, 31 checks, `frozen` and `goals` among them |
| cells added, removed, resized, moved; nets rerouted | | 0, 0, 0, 0; 8 (goals: 0 and 8) |
| masks changed in the cluster | | M1 to M5, V1 to V4 (no base layer) |
| fab_clk setup and hold slack, cluster | +64.4 ps, +7.1 ps | +63.8 ps, +7.1 ps |
| cells, cell area, top | 10,983, 1,521.9 um2 | 10,983, 1,521.9 um2 |
| spares of the command group, free | 19 | 20 (one inverter used, two gates freed) |
| flat timing, worst hold on track inputs (FF) | +7.5 ps | +7.5 ps |
| two-cluster boundary at 160 ps (SS) and 65 ps (FF) of skew, worst hold | +78.4 ps, +35.7 ps | +78.4 ps, +35.7 ps |
| static IR drop at 1.25 x peak power | VDD_FAB 0.84%, VDD_AON 0.35%, VSS 0.86% | the same |
| `ID` | 0x5254, version 0x02 | unchanged |

![release 2.1 before the change](doc/images/cluster_metal_before.png)
![release 2.2 after the change](doc/images/cluster_metal_after.png)

The pictures show the change's neighbourhood beside the command crossing (x 44.5 to 67.5 um, y 99.5 to
105.2 um) in release 2.1 (above) and release 2.2 (below), drawn from the final DEFs of the record runs by
`make metal-pictures`, with the eight nets that the change reroutes in colour and the five cells that it
touches outlined. Release 2.2's cluster as a whole looks as release 2.1's (doc/images/cluster_spares.png).

## Status

Both levels are signed off on the limits of the RTL freeze, outline goals included: one whole run of the
sign-off command at each level gives SIGNOFF PASS on the tree of commit b8c1ddb, recorded in
runs/signoff.csv, and again with the release bars from a clean checkout of the release commit 8124c22.
The project's own checks and the hand-off's checks pass on the same layouts (floorplan and scan targets with
ten chains, flat timing of every hop class, the two-cluster boundary check, scan shift and capture
through every chain from standby, the four-state reset simulation, the standby simulation, SLVT and IR).
The RTL is frozen; its one change since the freeze gives each tile chain its own pair of scan ports.

Release 1.1's cluster is signed off too: the ECO's sign-off configuration gives SIGNOFF PASS with
`--record` on the tree of commit 57486a1 and with the release bars from a clean checkout of 60e1a05,
and every own and hand-off check passes on the ECO's layout and views. `rtl/` and `tb/` stay as
release 1.0 has them; release 1.1's changes are the patches in `eco/`, which the build applies to a
copy. The tools and their versions are in tools/README.rst.

Release 2.0's levels `tile_1200` and `cluster_1200` are signed off on the grade's locked limits: whole
runs with `--record` give SIGNOFF PASS at both levels, and so do the release bars from a clean checkout of the release
commit c7421b7, where the same commit rebuilt release 1.1 with identical final DEFs. Every own and hand-off check passes on
the same layouts, the abstract check against release 1.0's included. The grade's sources are release
1.1's with the patches in `grade/1200/` (the quiet wait's parameter, and the bench's), applied to a
copy. Nothing is pending.

Release 2.1's levels `tile_spares` and `cluster_spares` are signed off on the same locked limits: whole
runs with `--record` give SIGNOFF PASS at both levels, and so do the release bars from a clean checkout
of 2497890, where the same commit rebuilt releases 1.0, 1.1 and 2.0 with identical final DEFs. Every own
and hand-off check of release 2.0 and the spare check pass on the same layouts, and the metal-only trial
passed the frozen check at both levels. Nothing is pending.

Release 2.2's level `cluster_metal` is signed off on the same locked limits: the whole run with
`--record` gives SIGNOFF PASS with the frozen check (ports, pins, pin order, outline, base layers,
placement, clock tree, and M8, M9, V7, V8 against release 2.1's final DEF) and the goals (no cell added,
removed, resized or moved, 8 nets rerouted), and so do the release bars from a clean checkout of 6df72f6,
where the same commit rebuilt releases 2.1, 2.0, 1.1 and 1.0 with identical final DEFs. Release 2.1's own
checks, the bench cases on both releases, the spare check with the change's map and the GDS layer
comparison pass on the same layout. Nothing is pending.

Still open, or weaker than it looks:

- The top still carries 1,463 hold buffers, about two on each track input. The port buffers are delay
  cells now, but the inputs' budget counts from the top registers' mean arrival with a minimum of 0, and
  the 5% derates over a tree about 250 ps deep at FF open more than the cell gives (runs/closure.rst).
- Release 1.0 applies a standby command pending when `fab_rst_n` falls after the wake if apb_clk is
  stopped through the reset, where the interface drops it. `make bench-apb-held` shows it and fails on
  release 1.0's bench; release 1.1 fixes it.
- Release 1.1 needs fab_clk to run for 8 cycles after the fab_clk domain leaves reset: a command
  written while it stands still in that window stays pending until the next reset. A command write in
  the setup window of the reset view's assertion can pass without error and raise no request, and the
  status copy can stay stale for 12 apb_clk cycles after `STATUS` bit 4 falls (design review R11-2,
  R11-1, R11-4). None of these is simulated.
- Release 2.2 keeps `ID` at release 2.1's value, so software cannot tell the two apart by it. Pulses of
  `apb_rst_n` shorter than 4 ns are outside its contract and are not simulated; power-up with fab_clk
  stopped leaves `pending` unknown (also outside the contract). The router's 2 loops on the rerouted nets
  were not looked at, and the 0.6 ps change of the cluster's worst setup path, which does not pass
  through the change, was not analysed.
- The reset term of the tile's select decoder survives the mutants at both levels, since no cluster port
  can see it, and the power controller's unused state code is not reached.
- The inter-cluster skew bound (160 ps at SS, 65 ps at FF) rests on the cluster's timing views, which
  are optimistic on the track inputs by up to 38 ps (SS) and 18 ps (FF) against its sign-off; the bound
  keeps 45 and 25 ps for that. The chip's clock tree must keep the bound, and no cluster check can show
  that it does.
- The scan simulations are zero-delay, with both scan clocks in phase. No ATPG was run.
- The 50 um east-west channel between clusters is a chip-level requirement that no cluster check can
  show.
- Release 2.0's top has its smallest setup margin, +33.5 ps, in the power controller's next-state logic
  (timer compare, next state, timer clear); it is 30 ps less than in release 1.1 and depends on how the
  tree shares the timer's leaves. It was read and not retimed, since it meets. The top carries 1,608
  hold buffers, 145 more than release 1.0.
- Release 2.0's bench patch also waits out a regulator glitch under way at the wake and raises a
  watchdog, beyond the quiet wait's length and the regulator's answer in ns (Verification, Release
  2.0). Its gate-level benches ran release 1.0's model with the grade's quiet wait written into a copy;
  from release 2.1 on they run the grade's own models, and release 2.0's layouts pass them so too.
- Release 2.1's metal-only trial ran only the frozen check: its layouts were not timed or checked for
  DRC and LVS (release 2.2's change was, in full). The
  kit's FF Liberty passes by the A to Y arc of the XOR2 cells, so a change that uses a spare XOR2 must be
  timed at FF by other means. The top's flat hold margin on the track inputs at FF is +7.5 ps, and its
  fab_clk insertion delay grew by 42 ps at SS, which the chip's tree must follow (runs/spares.rst).

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | the design, clocking, power states, floorplan, sizes and margins |
| doc/interface.rst | ports, registers and behaviour cycle by cycle, both levels |
| doc/integration.rst | what chip integration must provide and may expect |
| doc/design_review.rst | review findings, fixes and the runs that cover them |
| doc/verification.rst | the testbench, its runs and the project's own checks |
| doc/release.rst | releases 1.0 to 2.2: contents, views and their checks, figures, limitations |
| runs/eco.rst | the ECO of release 1.1: patch, stages, goals, before and after |
| runs/grade.rst | the 1.2 GHz grade: patches, path classes before and after, cells, power, own checks |
| runs/spares.rst | release 2.1: spare groups, cells, timing, power, own checks and the metal-only trial |
| runs/metal.rst | release 2.2: the change, its nets, timing, masks, bench cases and checks |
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
| `make signoff` | both levels rebuilt and signed off, the hand-off built, then the project's own checks and the hand-off's |
| `make release` | the same with the sign-off's release bars, which compare the figures with runs/signoff.csv |
| `make handoff-check` | the LEF, GDS and bump checks of the hand-off (the equivalence, supply, Liberty and boundary checks are `handoff-equiv`, `handoff-supplies`, `handoff-liberty`, `handoff-boundary`) |
| `make sim-gates sim-faults` | scan shift, four-state reset and standby simulations, and their planted faults |
| `make flat-timing boundary-check` | flat timing of both levels, and the two-cluster boundary check (with `-fault` targets) |
| `make bench-apb-held` | the bench run of release 1.0's listed miss, which fails |
| `make eco` | release 1.1: release 1.0's layouts from the committed files, the tile's sign-off, the ECO on the cluster under build/eco, its sign-off, its hand-off views under build/eco/handoff and the own checks on them |
| `make eco-release` | the same with the sign-off's release bars |
| `make bench-eco`, `make bench-eco-faults` | release 1.1's bench on the patched sources, and its run `apb_held` on planted faults and on release 1.0's RTL, which must fail |
| `make release-2.0` | release 2.0: both levels of the 1.2 GHz grade from synthesis under build/tile_1200 and build/cluster_1200, each signed off with the release bars, the grade's hand-off under build/grade_1200/handoff, release 1.0's hand-off for the abstract check, and the grade's own checks |
| `make GRADE=1200 TARGET` | any layout target above (`tile-gds`, `cluster-views`, ...) for the grade; `grade`, `grade-checks`, `grade-handoff`, `bench-grade` and `bench-grade-faults` are the grade's own |
| `make release-2.1` | release 2.1: both levels of the grade with spare cells under build/tile_spares and build/cluster_spares, each signed off with the release bars, the hand-off with the spare tables under build/grade_spares/handoff, and the grade's own checks with the spare check |
| `make VARIANT=spares TARGET` | any layout or grade target for release 2.1; `spare-check`, `spare-check-faults`, `spares-pictures` and `spare-trial-frozen` (the metal-only trial in build/spare_trial) are the variant's own |
| `make release-2.2` | release 2.2: release 2.1's cluster brought up to date, the change on a copy of it under build/cluster_metal, the tile's and the changed cluster's sign-off with the release bars, the hand-off with the spare tables under build/grade_metal/handoff, release 2.1's own checks on the change, and release 2.2's (bench cases on both releases, spare check with the map, GDS layers, abstract against release 2.1's) |
| `make VARIANT=metal TARGET` | the change's stages (`metal-connect`, `metal-route`, `metal-final`, `metal-before`) and any view or check target for release 2.2; `bench-metal`, `bench-metal-faults`, `bench-metal-gates`, `metal-spare-check`, `gds-compare` and `metal-checks` are its own; `make metal-pictures` draws the change |

`build/` holds every result and is never committed.
