# Palencia-RTC routing cluster

Palencia-RTC is the time-multiplexed routing cluster of a reconfigurable compute and emulation chip, in
ASAP7. A cluster holds eight copies of one hardened routing tile in two rows of four, under a top level
with the configuration loader, the microcycle sequencer, an APB slave, a register stage with a clamp on
every boundary track, and the power-state control. The tiles sit on VDD_FAB, which is switched off in
standby, and the top on the always-on rail VDD_AON. Each tile drives 32 tracks of 8 bits through 12:1
multiplexers with 12 contexts each, four in-flight slots and a keep bit, so one wire carries 12 user nets
per user cycle. Releases 1.0 and 1.1 run fab_clk at 1.1 GHz, and releases 2.0 onwards at 1.2 GHz.

![Routed cluster of release 2.3, 300 x 200 um, whose cells, places and clock trees releases 2.6 to 2.8 keep](doc/images/cluster_recovery.png)

## Targets and results

Release 1.1's figures come from `make eco-release` on a clean checkout of 60e1a05, and its tile's are
release 1.0's (`make release` on 8124c22). Release 2.3's come from its sign-off record run
(runs/recovery.rst) and from `make release-2.3` on a clean checkout of 4365e32 (runs/release.rst,
section Release 2.3); its tile is release 2.1's. Release 2.4's test figures come from `make release-2.4`
on a clean checkout of 6a21b62, whose timed pattern runs were repeated on 498fe17 in the same checkout
(runs/release.rst, section Release 2.4, and runs/test.rst). Release 2.5's at-speed figures come from
working runs on release 2.4's views with the code of 67363be (runs/test.rst, section Release 2.5); no
release run of release 2.5 has been made yet. Release 2.8's come from its sign-off record run
(runs/hold.rst) and from `make release-2.8` on a clean checkout of 4bb6c2a (runs/release.rst, section
Release 2.8); its tile is release 2.1's, and its cluster release 2.7's changed in the metal and via
layers alone, which is release 2.3's changed the same way twice before. Release 2.6's and 2.7's figures
are in doc/release.rst. Setup is timed at SS (0.63 V, 100 C) with 5% OCV and 27 ps of uncertainty, hold at SS and
FF with 10 ps, all with extracted parasitics.

| Target | Release 1.1 (1.1 GHz) | Release 2.3 (1.2 GHz) | Release 2.8 (1.2 GHz) |
|---|---|---|---|
| sign-off verdict with the release bars, SIGNOFF PASS | PASS, tile 28 checks, cluster 31 checks | PASS, tile 28 checks, cluster 30 checks | PASS, tile 28 checks, cluster 31 checks |
| fab_clk at 0.909 ns or 0.833 ns, tile setup and hold slack | +36.2 ps, +13.4 ps | +32.8 ps, +11.2 ps | +32.8 ps, +11.2 ps (release 2.1's tile) |
| fab_clk, cluster setup and hold slack | +63.2 ps, +9.6 ps | +88.9 ps, +3.9 ps | +90.9 ps, +3.9 ps |
| flat timing of every hop class positive, worst hold on an input (FF) | +9.9 ps | +4.4 ps | +3.2 ps |
| two-cluster boundary at 160 ps (SS) and 65 ps (FF) of skew, worst hold | +55.1 ps, +31.4 ps (45 and 25 ps kept for the views) | +11.5 ps, +9.1 ps (views that bound the sign-off, nothing kept) | +11.5 ps, +9.1 ps (nothing kept) |
| scan shift of ten chains at 100 MHz, tile chain | met, 4,705 flip-flops, 47.05 us a load | met, 4,737 flip-flops, 47.37 us a load | met, 4,737 flip-flops, 47.37 us a load |
| outline, tile at most 5,081 um2, cluster at most 60,000 um2 | 71.28 um square, 300 x 200 um | 71.28 um square, 300 x 200 um | 71.28 um square, 300 x 200 um |
| SLVT share at most 28%, tile / top | 1.1% / 1.1% | 1.3% / 1.9% | 1.3% / 1.9% |
| static IR drop at 1.25 x peak power at most 3% a rail | VDD_FAB 0.71%, VDD_AON 0.39%, VSS 0.76% | VDD_FAB 0.84%, VDD_AON 0.45%, VSS 0.85% | VDD_FAB 0.84%, VDD_AON 0.45%, VSS 0.85% |
| coverage of the cluster at least 90%, lines and branches | 99.5%, 99.4% | 99.5%, 99.4% | 99.5%, 99.4% |
| mutants of the cluster at least 26 of 30, control 14 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| peak power (workload run, TT), tile / cluster (release 2.3's goal: cluster at most 34.27 mW) | 3.22 / 31.0 mW | 3.54 / 34.17 mW | 3.54 / 34.17 mW |
| cells, tile / top | 12,193 / 11,133 | 12,521 / 9,828 | 12,521 / 9,828 (46 spares used, none added) |
| cell area, top (release 2.3's goal: at most 1,465 um2) | 1,514.7 um2 | 1,438.1 um2 | 1,438.1 um2 |
| hold buffers, tile / top (release 2.3's bound: top at most 300) | 199 / 1,463 | 211 / 87 | 211 / 87 |
| stuck-at test coverage (release 2.4), cluster / tiles / top, at least 98% / 98% / 97% | no ATPG | 99.80% / 100.00% / 95.08% (missed at the top) | not generated |
| fault coverage (release 2.4), cluster / tiles / top | no ATPG | 89.66% / 90.37% / 74.75% | not generated |
| test time of one cluster at 100 MHz (release 2.4) | | 31.75 ms: 649 fab_clk and 17 apb_clk patterns and the clamp pattern | not generated |
| transition test coverage (release 2.5), cluster / tiles / top, at least 90% / 90% / 85% | no at-speed patterns | 93.42% / 94.90% / 59.53% (missed at the top) | not generated |
| transition fault coverage (release 2.5), cluster / tiles / top | | 85.61% / 87.48% / 48.09% | |
| capture mode (release 2.5): setup at SS, hold at SS and FF, tile / top; paths beyond func | | +112.1 / +94.4 ps, +11.2 / +3.9 ps; none | |
| static IR drop at the capture power (release 2.5), tile VDD at most 0.4%, top at most 2.0% | | tile VDD 0.372%, top VDD_FAB 0.736%, VDD_AON 0.205%, VSS 0.652% (6.21 / 52.34 mW) | |
| test time of one cluster, both sets (release 2.5) | | 300.89 ms: 5,665 fab_clk and 12 apb_clk at-speed patterns beside release 2.4's set | |

## Releases

| Release | Commit | Build | Run record | Contents |
|---|---|---|---|---|
| 1.0 | 8124c22 | `make release` | runs/release.rst, section Release 1.0 | both levels signed off at 1.1 GHz |
| 1.1 | 60e1a05 | `make eco-release` | runs/release.rst, section Release 1.1, and runs/eco.rst | an ECO on the cluster's routed database that drops a power command pending across a fab_clk reset and shows it in `STATUS` bit 10 |
| 2.0 | c7421b7 | `make release-2.0` | runs/release.rst, section Release 2.0, and runs/grade.rst | the 1.2 GHz grade, release 1.1's function, outline, pins and pin order, laid out afresh |
| 2.1 | 2497890 | `make release-2.1` | runs/release.rst, section Release 2.1, and runs/spares.rst | release 2.0 with spare cells in both levels |
| 2.2 | 6df72f6 | `make release-2.2` | runs/release.rst, section Release 2.2, and runs/metal.rst | release 2.1 with R11-5 fixed in the cluster's metal and via layers alone |
| 2.3 | 4365e32 | `make release-2.3` | runs/release.rst, section Release 2.3, and runs/recovery.rst | release 2.2's function on a new top whose incoming band registers are clocked ahead of the tiles, 87 hold buffers instead of 1,400, `ID` version 0x03, and timing views that bound the sign-off |
| 2.4 | 498fe17 | `make release-2.4` | runs/release.rst, section Release 2.4, and runs/test.rst | release 2.3 unchanged, with stuck-at patterns in STIL for the ten chains, the chain descriptions, the coverage by class and the test protocol |
| 2.5 | not released | `make release-2.5` | runs/test.rst, section Release 2.5 | release 2.4 with launch-on-capture transition patterns at 0.833 ns, the capture mode's timing and the capture power; its release run is still to be made |
| 2.6 | 4cd5c8a | `make release-2.6` | runs/release.rst, section Release 2.6, and runs/crossing.rst | release 2.3 with the status crossing mended across a reset of either domain in the cluster's metal and via layers alone, `ID` version 0x04, and a UPF that names every tile scan output |
| 2.7 | 0aa4cc9 | `make release-2.7` | runs/release.rst, section Release 2.7, and runs/handshake.rst | release 2.6 with both crossings waiting for the fab_clk side's readiness after a fab_clk reset, so that a fab_clk stop there loses no command and freezes no status copy, in the cluster's metal and via layers alone, `ID` version 0x05 |
| 2.8 | 4bb6c2a | `make release-2.8` | runs/release.rst, section Release 2.8, and runs/hold.rst | release 2.7 with both crossings held after an apb_clk reset until the fab_clk side has been seen not ready, so that a command written after the reset is applied once whatever the fab_clk stop, in the cluster's metal and via layers alone, `ID` version 0x06 |

On a clean checkout of 4365e32, releases 1.0 to 2.2 were rebuilt with the final DEFs of their release
runs, and their hand-off views equal those built on release 2.2's commit, GDS files compared layer by
layer (runs/release.rst, section Release 2.3). doc/release.rst gives each release's contents, hand-off
views and their checks, figures, pictures and limitations.

## Open items

- Release 2.3's sign-off hold slack at FF is +3.9 ps, on a scan link, its track inputs' flat hold at FF
  +4.4 ps, and its views' 7% derates an empirical margin that leaves 0.3 ps at TT (runs/recovery.rst).
- The skew bound between clusters (160 ps at SS, 65 ps at FF) rests on the cluster's timing views, and
  the chip's clock tree must keep it. No cluster check can show that it does, nor that the 50 um channel
  between clusters is kept.
- The contract asks fab_clk to run for 8 cycles after the fab_clk domain leaves reset. In releases 1.1 to
  2.6 a command written while fab_clk stands still after a fab_clk reset, before the fab_clk side has
  sampled the request low, stays pending until the next reset, and in release 2.6 the status copy can
  freeze likewise. Release 2.7 mends both; its run `handshake` stops fab_clk before the 8th cycle in
  three status cases only, and in no command case.
- Pulses of `apb_rst_n` shorter than 4 ns are outside the contract of releases 2.2 to 2.8 and not
  simulated.
- In releases 2.2 to 2.7 a `CMD` write after an apb_clk reset, with fab_clk stopped just after the
  fab_clk side took in the request that the reset lowered, is applied twice. Release 2.8 holds both
  requests after an apb_clk reset until the fab_clk side has been seen not ready. Its run `hold` has one
  seed at zero delay; an apb_clk reset with an acknowledge left high and fab_clk stopped, and a second
  apb_clk reset inside the hold, are not run; whether the wake from before the reset was applied cannot
  be seen at the ports in its cases. The Interface fixes no edge for the first status request after the
  hold, and the model's term for it (three apb_clk edges) was taken from the design's ports, not from
  the Interface (doc/verification.rst, section Release 2.8).
- Releases 2.6 to 2.8 have no test set of their own: the stuck-at and at-speed sets of releases 2.4 and
  2.5 are release 2.3's, and release 2.8's netlist differs from release 2.3's in the 46 spares and the
  cells that the three metal changes connect anew (runs/crossing.rst, runs/handshake.rst, runs/hold.rst).
- Release 2.6's status copy is steady while it can be copied only if fab_clk, after any stop, runs three
  cycles before stopping again; the crossing's cases run at zero delay with one seed, and the monitor
  that checks the snapshot's steadiness runs in `make VARIANT=crossing bench-crossing` alone, not in the
  sign-off command's bench (doc/verification.rst, section Release 2.6). Release 2.7 runs the monitor in
  `make VARIANT=handshake bench-crossing-monitor`.
- Release 2.7's readiness view takes STATUS bit 4 OR the fab_clk side's readiness into one synchronizer;
  its input can glitch when a fab_clk reset asserts on the edge on which the readiness rises, which is
  argued harmless (doc/specification.rst, section Release 2.7) and not simulated. The run `handshake`
  has one seed at zero delay.
- Hand-offs of releases before 2.6 that were written before release 2.6 hold a UPF with strategies for
  two of the eight tile scan outputs; the UPF now names all eight, and hand-offs rebuilt from this tree
  carry it.
- The top's stuck-at test coverage is 95.08%, short of its 97%: 854 faults behind the clamp and band
  reset overrides need a known track input, and 553 sit behind the power controller's non-scan
  registers (runs/test.rst). Neither set tests a non-scan register or the power switch.
- Only the chain flush and the first patterns of each set are simulated with SDF; every pattern runs at
  zero delay, with both scan clocks in phase. The timed pattern runs leave out the scan flip-flops'
  unconditional checks on D, SI and SE, and count apart the violations on seven power controller
  registers that the patterns hold unknown (runs/test.rst). No full release run was made on 498fe17.
- Release 2.5 has no release run yet. Its top's transition test coverage is 59.53%, short of 85%, after
  one completed classing of the top: 4,930 faults behind the overrides, 4,479 without a
  launch-on-capture test and 4,080 aborted. Its fab_clk set has 5,665 patterns against the plan's 1,000
  to 1,500, and its early-capture check fails at the cluster (runs/test.rst, section Release 2.5).
- The kit's FF Liberty passes by the A to Y arc of the XOR2 cells, so a change that uses a spare XOR2
  must be timed at FF by other means.

Each release's limitations are listed in doc/release.rst, and each run record ends with what it left
unchecked.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | design, clocking, power states, floorplan, sizes and margins |
| doc/interface.rst | ports, registers and behaviour cycle by cycle, both levels |
| doc/integration.rst | what chip integration must provide and may expect |
| doc/design_review.rst | review findings, fixes and the runs that cover them |
| doc/verification.rst | the testbench, its runs and the project's own checks |
| doc/release.rst | releases 1.0 to 2.8 with their views, checks, figures, pictures and limitations |
| runs/ | a record of each run that decided something, and runs/runs.rst with one row a run |
| tools/README.rst | the tools, their versions and the step each one runs |

## Building

The project needs the ASAP7 platform of the OpenROAD flow scripts at `$FLOW_HOME`, the synthesis,
place-and-route, simulation and equivalence tools named in tools/README.rst, OpenROAD for the layout
pictures, KLayout for the GDS merge, and the sign-off command `signoff`, which is the project's
sign-off: only its SIGNOFF PASS signs a level off. `build/` holds every result and is never committed.
It grows to about 2.5 GB after `make ci` and about 11 GB after `make release-2.3` (sizes of build folders of
release 2.3's runs): a run that finds the disk full fails.

| Command | Result |
|---|---|
| `make ci` | the checks of every landing (the test command; `.ci/run` calls it) |
| `make tile-views tile-gds`, `make cluster-views cluster-gds` | a level from RTL to GDS, LEF, Liberty per corner, netlist, SPEF and SDC under build/tile or build/cluster |
| `make handoff` | the hand-off views of both levels, with the UPF and the bump map, under build/handoff |
| `make signoff` | both levels rebuilt and signed off, the hand-off built, then the project's own checks and the hand-off's |
| `make release` | the same with the sign-off's release bars, which compare the figures with runs/signoff.csv |
| `make handoff-check` | the LEF, GDS and bump checks of the hand-off (`handoff-equiv`, `handoff-supplies`, `handoff-liberty` and `handoff-boundary` are the others) |
| `make sim-gates sim-faults` | scan shift, four-state reset and standby simulations, and their planted faults |
| `make flat-timing boundary-check` | flat timing of both levels, and the two-cluster boundary check (with `-fault` targets) |
| `make bench-apb-held` | the bench run of release 1.0's listed miss, which fails |
| `make eco`, `make eco-release` | release 1.1 under build/eco, without and with the release bars |
| `make bench-eco`, `make bench-eco-faults` | release 1.1's bench on the patched sources, and its run `apb_held` on planted faults and on release 1.0's RTL, which must fail |
| `make release-2.0`, `make release-2.1`, `make release-2.2`, `make release-2.3`, `make release-2.6`, `make release-2.7`, `make release-2.8` | each release from synthesis (release 2.2 from release 2.1's cluster, release 2.6 from release 2.3's, release 2.7 from release 2.6's, release 2.8 from release 2.7's), signed off with the release bars, with its hand-off and own checks |
| `make release-2.4` | release 2.3 as above, then `make dft-release`: the test models, patterns and coverage, their simulations and checks, and the test views in release 2.3's hand-off |
| `make release-2.5` | release 2.3 as above, then `make dft-release-2.5`: release 2.4's test steps with its STIL files compared, the at-speed sets and their checks, the capture mode's timing, the capture power, and the test views |
| `make GRADE=1200 TARGET` | any layout target for release 2.0, with the grade's own `grade`, `grade-checks`, `grade-handoff`, `grade-pictures`, `bench-grade` and `bench-grade-faults` |
| `make VARIANT=spares TARGET` | any layout or grade target for release 2.1, with its own `spare-check`, `spare-check-faults`, `spares-pictures` and `spare-trial-frozen` (the metal-only trial in build/spare_trial) |
| `make VARIANT=metal TARGET` | the change's stages (`metal-connect`, `metal-route`, `metal-final`, `metal-before`) and any view or check target for release 2.2, with its own `bench-metal`, `bench-metal-faults`, `bench-metal-gates`, `metal-spare-check`, `gds-compare` and `metal-checks` |
| `make metal-pictures` | the pictures of release 2.2's change |
| `make VARIANT=recovery TARGET` | any layout, view or check target for release 2.3, with its own `recovery-checks` (listed in doc/verification.rst), `recovery-cause` and `recovery-pictures` |
| `make VARIANT=crossing TARGET` | the change's stages (`metal-connect`, `metal-route`, `metal-final`) and any view or check target for release 2.6, with its own `crossing-checks` (listed in doc/verification.rst), `bench-crossing`, `bench-crossing-before`, `upf-clamp-check` and `crossing-pictures` |
| `make VARIANT=handshake TARGET` | the change's stages (`metal-connect`, `metal-route`, `metal-final`) and any view or check target for release 2.7, with its own `handshake-checks` (listed in doc/verification.rst), `bench-handshake`, `bench-handshake-before`, `bench-crossing-monitor` and `handshake-pictures` |
| `make VARIANT=hold TARGET` | the change's stages (`metal-connect`, `metal-route`, `metal-final`) and any view or check target for release 2.8, with its own `hold-checks` (listed in doc/verification.rst), `bench-hold`, `bench-hold-before`, `bench-hold-monitor` and `hold-pictures` |
