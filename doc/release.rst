Release 1.0
===========

Release 1.0 is the Palencia-RTC routing cluster as signed off at both levels: the tile, hardened once
and placed eight times, and the cluster, 300 x 200 um in ASAP7, at 1.1 GHz with 12 contexts. The
release is commit 8124c22, and every figure below comes from its release run, ``make release`` on a
clean checkout (runs/release.rst). Its final DEFs are identical to those of the closure runs on
commit b8c1ddb. Both levels are signed off on the limits of the RTL freeze, which add the outline as a
goal. The RTL is frozen, and its one change since the freeze gives each tile chain its own pair of scan
ports.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL of both levels, frozen
     - ``rtl/``
   * - constraints by mode (func, shift, and standby at the cluster)
     - ``constraints/``
   * - flows from synthesis to GDS and timing views
     - ``flow/``, ``tools/``
   * - testbench and reference model
     - ``tb/``
   * - UPF and bump map
     - ``upf/cluster.upf``, ``bumps/cluster.csv``
   * - specification, interface, integration notes, design review, verification
     - ``doc/``
   * - run records and sign-off figures
     - ``runs/``

Nothing built is committed. ``make handoff`` builds the views of both levels from the committed files
and writes them under ``build/handoff/``, as listed in the Integration notes, section Hand-off views.

Views and their checks
----------------------

``make handoff-check`` reads each view as its consumer would. Each check was seen to fail on planted
faults, which ``make handoff-check-faults`` runs again.

.. list-table::
   :header-rows: 1

   * - View
     - Check
   * - LEF and GDS, both levels
     - The LEF's outline equals the GDS's placement boundary, every LEF pin has the same shape and a
       label on its layer in the GDS and the GDS has no other pin, the GDS's metal lies inside the
       LEF's obstructions and pins, and every pin sits on the edge that the Specification gives.
   * - bump map
     - Every bump on the 50 um array, six on VDD_AON over the spine, VDD_FAB and VSS alternating, and
       the IR analysis's feed points regenerated from the same map.
   * - netlists, both levels
     - Equal to their RTL with ``scan_en`` at 0, the tile a black box at the cluster (equivalence).
   * - supplies
     - Every top cell on VDD_AON and VSS, every tile on VDD_FAB and VSS, as the UPF's domains give.
   * - Liberty, both levels, SS, FF and TT
     - Read by the timer at every corner. The cluster's track timing in its view agrees with the routed
       layout within 1.4 ps without derates. With the chip's 5% derates the view is optimistic on the
       track inputs, by up to 38 ps at SS and 18 ps at FF against the cluster's sign-off,
       and pessimistic on most outputs, because the derates reach its clock to output arcs but not its
       setup and hold arcs.
   * - Liberty of the cluster, two copies
     - The two-cluster boundary check runs on the hand-off views, and keeps 45 ps (SS) and 25 ps (FF)
       of slack at the skew bound for the views' optimism.

Figures
-------

The figures come from the whole sign-off runs of both levels with the release bars and from the
project's own checks on the same layouts (run ``release-1.0``). Setup is timed at SS (0.63 V, 100 C)
with 5% OCV and 27 ps of uncertainty, hold at SS and FF with 10 ps, all with extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Tile
     - Cluster
     - Run or check
   * - fab_clk, setup slack at SS, hold slack at SS and FF
     - 1.1 GHz (0.909 ns)
     - +36.2 ps, +13.4 ps
     - +63.4 ps, +9.4 ps
     - release-1.0
   * - apb_clk
     - 250 MHz
     -
     - met
     - release-1.0
   * - scan shift, ten chains
     - 100 MHz
     - met
     - met, longest chain 4,705 flip-flops (47 us a load)
     - release-1.0
   * - port budgets
     - tracks 360 ps, stream 455 ps, APB 1.8 ns
     - met, the hop split 200 / 682 ps, minimum 25 ps
     - met in func and standby
     - release-1.0
   * - flat timing, both levels
     - every hop class and the ports, every mode
     -
     - every hop class and the ports positive; worst hold +11.7 ps register to register, +9.6 ps on
       the track inputs (FF)
     - release-1.0, ``flat-timing``
   * - two-cluster boundary
     - skew bound of the Integration notes, with 45 ps (SS) and 25 ps (FF) kept for the views
     -
     - met with 160 ps (SS) and 65 ps (FF) of skew either way; worst hold +55.1 and +31.4 ps
     - release-1.0, ``boundary-check``
   * - throughput
     - 256 bits a tile a cycle
     - 256 bits a cycle
     - 256 bits a tile a cycle
     - release-1.0
   * - full reload without multicast
     - at most 2,100 cycles
     -
     - 1,536 cycles (12 contexts)
     - release-1.0
   * - outline
     - tile at most 5,081 um2, cluster at most 60,000 um2
     - 71.28 um square (5,080.8 um2)
     - 300 x 200 um (60,000 um2)
     - release-1.0
   * - SLVT share
     - at most 28%
     - 1.1%
     - 1.1%
     - release-1.0
   * - static IR drop at 1.25 times the peak run's power, levels added
     - at most 3% a rail
     - VDD 0.19%, VSS 0.14% at 1 times the power
     - VDD_FAB 0.71%, VDD_AON 0.39%, VSS 0.76%
     - release-1.0, ``measure-targets``
   * - workload power at TT
     -
     - 3.22 mW
     - 31.0 mW with the eight tiles
     - release-1.0
   * - placed cells
     - planned about 13,300 a tile, 119,000 a cluster
     - 12,193
     - 11,139 at the top, 108,683 in all
     - release-1.0
   * - hold buffers
     -
     - 199 (1,356 before the closure)
     - 1,463 at the top (3,546 before the closure)
     - release-1.0, counted in the final DEFs (runs/closure.rst)
   * - coverage, lines and branches
     - at least 90%
     - 100%, 100%
     - 99.4%, 99.4%
     - release-1.0
   * - mutants caught, all and control
     - 26 of 30, 14 of 20
     - 29 of 30 (one more proved equivalent), 20 of 20
     - 29 of 30, 20 of 20
     - release-1.0
   * - router violations, DRC, LVS
     - none
     - 0, 0, clean
     - 0, 0, clean
     - release-1.0
   * - standby simulation on the routed netlists
     - no unknown at the always-on logic or the ports
     -
     - passes
     - release-1.0
   * - verdict with the release bars
     - SIGNOFF PASS, nothing open
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks
     - release-1.0

.. image:: images/cluster.png
   :alt: routed cluster of release 1.0
   :width: 90%

The picture is the routed cluster (300 x 200 um) of release 1.0, drawn from its final DEF by
``make pictures`` without the M7 to M9 supply mesh: the eight tiles, the spine with the keep-out a third
of the way from the west end, and the bands along the edges.

Known limitations
-----------------

* The top carries 1,463 hold buffers, about two on each track input. The port buffers are delay cells,
  but the inputs' budget counts from the top registers' mean arrival with a minimum of 0, and the 5%
  derates over a tree about 250 ps deep at FF open more than the cell gives (runs/closure.rst).
* A power command pending when ``fab_rst_n`` falls is applied after the wake if apb_clk is stopped
  through the reset. The Integration notes require apb_clk to run, and ``make bench-apb-held`` shows
  the miss and fails on release 1.0's bench.
* The reset term of the tile's select decoder survives the mutants at both levels, because no port of
  the cluster can see it. The power controller's unused state code is not reached.
* The skew bound between neighbouring clusters (160 ps at SS, 65 ps at FF) is checked on the cluster's
  timing views only. These are optimistic on the track inputs by up to 38 ps (SS) and 18 ps (FF)
  against the cluster's sign-off, and the bound keeps 45 and 25 ps for that. The chip's clock tree must
  keep the bound, and no cluster check can show that it does.
* The 50 um east-west channel between clusters is a chip-level requirement that no cluster check can
  show.
* The scan simulations are zero-delay, with both scan clocks in phase, and no ATPG was run.

Release 1.1
-----------

Release 1.1 is an ECO of release 1.0's cluster, which drops a power command pending across a fab_clk
reset whatever the order of the two clocks, and reports it in ``STATUS`` bit 10 (Interface, Resets). It
changes the cluster top alone. The tile, its layout and its views are release 1.0's, and release 1.0
stays buildable as it was (``make release``). ``rtl/`` and ``tb/`` stay as release 1.0 has them. The
release is commit 60e1a05, and its figures come from ``make eco-release`` on a clean checkout of it
(runs/release.rst, section Release 1.1), which agreed with the ECO's record run (runs/eco.rst). Its
layout differs from release 1.0's picture in 17 cells added, 23 removed and 82 nets in the spine.

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL change, and the bench and model changes, as patches to release 1.0's sources
     - ``eco/rtl.patch``, ``eco/tb.patch``
   * - ECO flow on release 1.0's routed cluster
     - ``flow/eco/``, ``scripts/eco_cones.py``
   * - sign-off configuration, with the frozen layout and the ECO's goals
     - ``signoff/cluster_eco.toml``, ``designs/cluster_eco.json``
   * - planted faults of the change
     - ``tests/cases/eco_faults/``, ``tests/cases/eco_lef_faults.json``

``make eco`` builds release 1.0's layouts from the committed files, signs off the tile, applies the
patches to a copy of the sources under ``build/eco/src``, runs the ECO, signs off the cluster with
``signoff/cluster_eco.toml`` and writes the hand-off views under ``build/eco/handoff``. ``make
eco-release`` does the same with the release bars.

The views are those of release 1.0 with the cluster's GDS, netlist, SPEF and Liberty replaced. Every
check of release 1.0's hand-off runs on them, with its planted faults: the LEF against the GDS, the
bumps, the netlists against the patched RTL, the supplies against the UPF (the 17 new cells are on
VDD_AON), the Liberty views, and the boundary check. One check is new: the cluster's LEF equals
release 1.0's in outline, pins and obstructions, and it catches four planted faults. The scan, reset
and standby simulations, flat timing, SLVT and IR run on the ECO's layout too.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Run or check
   * - setup slack at SS, hold slack at SS and FF, cluster
     - +63.4 ps, +9.4 ps
     - +63.2 ps, +9.6 ps
     - release-1.0, release-1.1
   * - verdict with the release bars, cluster
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks, the frozen layout and the ECO's goals included
     - release-1.0, release-1.1
   * - cells added, moved and removed by the ECO, nets rerouted (goals)
     -
     - 17 (at most 17), 0 (0), 23, 82 (at most 96)
     - release-1.1, frozen check
   * - flip-flops in scan chain 9
     - 52
     - 54
     - eco-record
   * - cells at the top
     - 11,139
     - 11,133
     - release-1.1
   * - workload power at TT, with the tiles
     - 31.0 mW
     - 31.0 mW
     - release-1.1
   * - static IR drop at 1.25 times the peak power, levels added
     - VDD_FAB 0.71%, VDD_AON 0.39%, VSS 0.76%
     - the same
     - ``eco-measure-targets``
   * - coverage, lines and branches, cluster
     - 99.4%, 99.4%
     - 99.5%, 99.4%
     - release-1.1
   * - mutants caught, all and control, cluster
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - release-1.1
   * - bench runs
     - five
     - six, with ``apb_held``, which fails on release 1.0 and on four planted faults
     - release-1.1

Release 1.1's limitations are release 1.0's, less the command kept across a fab_clk reset with apb_clk
stopped, and these:

* fab_clk must run for 8 cycles after the fab_clk domain leaves reset. A command written while it
  stands still in that window stays pending until the next reset.
* A command write whose access edge falls inside the setup window of the reset view's assertion can
  complete without error while its request never rises, so bit 10 stays 0. The reset restarts the
  controller either way.
* The status copy can still hold values from before a fab_clk reset for up to 12 apb_clk cycles after
  ``STATUS`` bit 4 falls, as in release 1.0.

None of the three is simulated (design review R11-2, R11-1 and R11-4).

Release 2.0
-----------

Release 2.0 is the 1.2 GHz grade of the cluster: fab_clk at 0.833 ns, a user clock of 100 MHz at 12
contexts, with release 1.1's function, outline, pins and pin order at both levels. Both levels are laid
out afresh from synthesis as the levels ``tile_1200`` and ``cluster_1200``. Its one change at the ports
is the quiet wait after a fab_clk reset, 1,117 cycles, which keeps release 1.1's 931 ns (Interface,
1.2 GHz grade). Releases 1.0 and 1.1 stay buildable from the same tree, with the same final DEFs.
The release is commit c7421b7, and its figures come from ``make release-2.0`` on a clean checkout
of it (runs/release.rst, section Release 2.0), which agreed with the grade's record runs (runs/grade.rst).
Its layouts are drawn by ``make GRADE=1200 grade-pictures`` in doc/images/cluster_1200.png and
doc/images/tile_1200.png, from the final DEFs of the record runs.

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - the grade's RTL and bench changes, as patches to release 1.1's sources
     - ``grade/1200/rtl/01-quiet-wait.patch``, ``grade/1200/tb.patch``
   * - the grade's period and hop split, and its constraints by mode written from them
     - ``constraints/grade_1200.toml``, ``constraints/tile_1200/``, ``constraints/cluster_1200/``
   * - the flow, with the grade as a make variable, and the west-edge pin places of release 1.0
     - ``flow/``, ``flow/grade/``, ``flow/cluster/west_pins.csv``
   * - sign-off configurations on the grade's locked limits
     - ``signoff/tile_1200.toml``, ``signoff/cluster_1200.toml``, ``designs/*_1200.json``
   * - run record
     - ``runs/grade.rst``

``make release-2.0`` builds both levels of the grade from the committed files under
``build/tile_1200`` and ``build/cluster_1200``, signs off each with the release bars (the cluster's
``levels`` check reads the tile's run), writes the grade's hand-off views under
``build/grade_1200/handoff``, builds release 1.0's hand-off for the abstract check, and runs the grade's
own checks. ``make GRADE=1200 grade-checks`` runs the checks alone.

The views are those of release 1.0, from the grade's layouts and constraints. Every hand-off check of
release 1.0 runs on them with its planted faults (LEF against GDS, bumps, netlists against the grade's
RTL, supplies against the UPF, Liberty views, boundary check), and each level's LEF equals release
1.0's in outline, pins and pin order. The obstructions differ, since the layouts are new. The chip's
timing must use the grade's Liberty views, whose clock insertion delays are in the Integration notes,
section 1.2 GHz grade.

Every target that the table leaves out is release 1.1's and is met (runs/grade.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (0.909 ns)
     - Release 2.0 (0.833 ns)
     - Run or check
   * - verdict with the release bars
     - tile SIGNOFF PASS, 28 checks; cluster SIGNOFF PASS, 31 checks
     - tile SIGNOFF PASS, 28 checks; cluster SIGNOFF PASS, 30 checks
     - release-1.1, release-2.0
   * - setup slack at SS, hold slack at SS and FF, tile
     - +36.2 ps, +13.4 ps
     - +33.8 ps, +12.2 ps
     - grade-tile-record
   * - setup slack at SS, hold slack at SS and FF, cluster
     - +63.2 ps, +9.6 ps
     - +33.5 ps, +11.2 ps
     - grade-cluster-record
   * - worst setup path, cluster
     - power controller, ``timer[6]`` to ``timer[3]``
     - the same logic, ``timer[6]`` to ``timer[10]``
     - release-1.1, grade-cluster-record
   * - tile hop split, sender and receiver
     - 200 ps, 682 ps
     - 200 ps, 606 ps
     - ``constraints/grade_1200.toml``
   * - flat timing, worst hold on the track inputs at FF
     - +9.6 ps
     - +20.0 ps
     - ``grade-checks``
   * - two-cluster boundary, worst hold at 160 ps (SS) and 65 ps (FF) of skew
     - +55.1 ps, +31.4 ps
     - +58.5 ps, +31.0 ps
     - ``grade-boundary-check``
   * - workload power at TT, tile and cluster
     - 3.22 mW, 31.0 mW
     - 3.47 mW, 33.4 mW
     - grade-tile-record, grade-cluster-record
   * - static IR drop at 1.25 times the peak power, levels added
     - VDD_FAB 0.71%, VDD_AON 0.39%, VSS 0.76%
     - VDD_FAB 0.71%, VDD_AON 0.33%, VSS 0.75%
     - ``grade-measure-targets``
   * - SLVT share, tile and top
     - 1.1%, 1.1%
     - 0.9%, 1.5%
     - ``grade-measure-targets``
   * - cells, tile and top
     - 12,193, 11,133
     - 12,220, 10,675
     - the flow's final reports
   * - tile utilization of its 5,080.8 um2, final
     - 52.9%
     - 53.0%
     - runs/grade.rst
   * - hold buffers, tile and top
     - 199, 1,463
     - 193, 1,608
     - runs/grade.rst
   * - coverage, lines and branches, tile and cluster
     - 100%, 100% and 99.5%, 99.4%
     - 100%, 100% and 99.5%, 99.4%
     - grade-tile-record, grade-cluster-record
   * - mutants caught, all and control, both levels
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - grade-tile-record, grade-cluster-record

Release 2.0's limitations are release 1.1's, and these:

* The top's smallest setup margin is +33.5 ps, in the power controller's next-state logic, and it
  rests on how the clock tree shares the timer's leaves. It is not retimed.
* The top carries 1,608 hold buffers, 145 more than release 1.0, nearly all on the track inputs.
* The acknowledge filter is 5.8 and 6.7 ns long, shorter in time than in release 1.1 (design review
  G-5, not adopted).
* The gate-level benches of release 2.0 ran release 1.0's model with the grade's quiet wait written into
  a copy. From release 2.1 on they run the grade's own models, and release 2.0's layouts pass them too.

Release 2.1
-----------

Release 2.1 is release 2.0 with spare cells in both levels, so that a later change of function can be
made in the metal and via layers alone. Its function, ports, constraints, outline, pins, pin order, power
grid and clock structure are release 2.0's. Both levels are laid out afresh with 16 spare groups in the
tile and 29 at the top (Specification, section Spare cells), as the levels ``tile_spares`` and
``cluster_spares``. Releases 1.0, 1.1 and 2.0 stay buildable from the same tree, with the same final
DEFs. The release is commit 2497890, and its figures come from the record runs and the own checks on
their layouts (runs/spares.rst), which ``make release-2.1`` on a clean checkout of the commit repeated
(runs/release.rst, section Release 2.1). Its layouts are drawn by ``make VARIANT=spares spares-pictures``
in doc/images/cluster_spares.png and doc/images/tile_spares.png, from the final DEFs of the record runs,
with each spare group outlined (band groups in magenta).

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - the spare stage, the variant as a make variable, and the spare check
     - ``flow/spares.tcl``, ``flow/tile/spares.tcl``, ``flow/cluster/spares.tcl``, ``flow/grade/spares.mk``,
       ``scripts/spare_check.py``
   * - sign-off configurations on the grade's locked limits
     - ``signoff/tile_spares.toml``, ``signoff/cluster_spares.toml``
   * - the metal-only trial, not released
     - ``flow/spares/``, ``signoff/trial_tile.toml``, ``signoff/trial_cluster.toml``
   * - run record
     - ``runs/spares.rst``

``make release-2.1`` builds both levels with ``VARIANT=spares`` under ``build/tile_spares`` and
``build/cluster_spares``, signs off each with the release bars, writes the hand-off views under
``build/grade_spares/handoff`` with the spare tables ``tile/tile_spares.csv`` and
``cluster/cluster_spares.csv``, builds release 1.0's hand-off for the abstract check, and runs the
grade's own checks, the spare check and its planted faults.

The views are those of release 2.0, from the spare layouts, and every hand-off check of release 2.0 runs
on them. Each level's LEF equals release 1.0's in outline, pins and pin order. The chip's timing must use
release 2.1's Liberty views, and its clock tree release 2.1's insertion delays (Integration notes,
section Spare cells).

Every target that the table leaves out is release 2.0's and is met (runs/spares.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
     - Run or check
   * - verdict with the release bars
     - tile SIGNOFF PASS, 28 checks; cluster SIGNOFF PASS, 30 checks
     - tile SIGNOFF PASS, 28 checks; cluster SIGNOFF PASS, 30 checks
     - release-2.0, release-2.1
   * - setup slack at SS, hold slack at SS and FF, tile
     - +33.8 ps, +12.2 ps
     - +32.8 ps, +11.2 ps
     - spares-tile-record
   * - setup slack at SS, hold slack at SS and FF, cluster
     - +33.5 ps, +11.2 ps
     - +64.4 ps, +7.1 ps
     - spares-cluster-record
   * - worst setup path, cluster
     - power controller, ``timer[6]`` to ``timer[10]``
     - input ``cfg_data[5]`` to ``u_loader.word[5]``
     - spares-cluster-record
   * - flat timing, worst hold on the track inputs at FF
     - +20.0 ps
     - +7.5 ps
     - spares-checks
   * - spare groups and cells, tile and top
     - none
     - 16 and 29 groups, 304 and 443 cells
     - ``spare-check``
   * - cells, tile and top
     - 12,220, 10,675
     - 12,521, 10,983
     - the flow's final reports
   * - tile utilization of its 5,080.8 um2, final
     - 53.0%
     - 53.7%
     - runs/spares.rst
   * - hold buffers, tile and top
     - 193, 1,608
     - 211, 1,400
     - runs/spares.rst
   * - flip-flops in the tile chains, chain 8 and chain 9
     - 4,705, 1,953, 54
     - 4,737, 1,992, 60
     - spares-checks
   * - longest scan load at 100 MHz (a tile chain)
     - 47.05 us
     - 47.37 us
     - ``sim-gates``
   * - fab_clk insertion delay at the top, SS
     - 420 ps
     - 462 ps
     - spares-cluster-record
   * - two-cluster boundary, worst hold at 160 ps (SS) and 65 ps (FF) of skew
     - +58.5 ps, +31.0 ps
     - +78.4 ps, +35.7 ps
     - ``grade-boundary-check``
   * - workload power at TT, tile and cluster
     - 3.47 mW, 33.4 mW
     - 3.54 mW, 34.3 mW
     - spares-tile-record, spares-cluster-record
   * - static IR drop at 1.25 times the peak power, levels added
     - VDD_FAB 0.71%, VDD_AON 0.33%, VSS 0.75%
     - VDD_FAB 0.84%, VDD_AON 0.35%, VSS 0.86%
     - ``grade-measure-targets``
   * - SLVT share, tile and top
     - 0.9%, 1.5%
     - 1.3%, 2.0%
     - ``grade-measure-targets``
   * - spare check (ties, unloaded outputs, chains, clocks, counts, reach)
     -
     - passes at both levels; 11 planted faults a level caught, and a negative control passes
     - ``spare-check``, ``spare-check-faults``

Release 2.1's limitations are release 2.0's, except the power controller's margin (its timer path now
has +188.7 ps in the flow's extraction, and the top's worst setup path is an input budget), and these:

* The metal-only trial showed a spare connected with the base layers, pins, pin order and outline kept
  at each level (the frozen check passes, 2 nets rerouted a level), but its layouts were not timed or
  checked for DRC and LVS. Release 2.2's change was, in full.
* Release 2.2's change (R11-5) is mapped on cells and nets of this release, not built or simulated.
* The kit's FF Liberty passes by the A to Y arc of the XOR2 cells, so a change that uses a spare XOR2
  must time it at FF by other means.
* Flat hold on the top's track inputs at FF is +7.5 ps, and the top's fab_clk insertion delay is 42 ps
  longer at SS than release 2.0's.

Release 2.2
-----------

Release 2.2 is release 2.1 with R11-5 fixed in the metal and via layers of the cluster alone: the command
crossing's acknowledge synchronizer has no reset, so a command written after an apb_clk reset while
fab_clk is stopped with an acknowledge high is refused (PSLVERR, ``pending`` at 1) instead of being taken
and lost (Interface, section Resets; Specification, section Release 2.2). Once fab_clk runs, ``pending``
falls and the next command write is taken and applied. ``apb_rst_n`` must stay low for at least 4 ns,
where release 2.1 states no minimum. The tile is release 2.1's, with its layout, views and sign-off run. The cluster is release
2.1's routed database changed by the stages of ``flow/metal/``, as the level ``cluster_metal``, with
every cell, place, fill cell, pin and supply mesh shape kept. ``ID`` reads as in release 2.1.
The release is commit 6df72f6, and its figures come from the record run ``metal-cluster-record`` of
``signoff/cluster_metal.toml`` and from ``make VARIANT=metal grade-checks metal-checks`` on the same
layout (run ``metal-checks``, runs/metal.rst). ``make release-2.2`` on a clean checkout of the commit
repeated every figure with the release bars and the same final DEF (runs/release.rst, section Release
2.2). The commits after it add the change's pictures, a shorter CI step for release 2.2 and documents,
and build nothing that the release builds. Every figure that the table leaves out is release 2.1's.

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - the RTL change with the bench's model, and the bench's two new cases
     - ``metal/rtl.patch``, ``metal/tb.patch``
   * - the change's map, its stages and make targets
     - ``metal/r11_5.map``, ``flow/metal/``
   * - sign-off configuration, with the frozen keep list and the goals
     - ``signoff/cluster_metal.toml``
   * - the spare check with the map, the GDS layer comparison
     - ``scripts/spare_check.py``, ``scripts/gds_layers.py``
   * - run record
     - ``runs/metal.rst``

``make release-2.2`` brings release 2.1's cluster up to date, makes the change with ``VARIANT=metal``
under ``build/cluster_metal``, signs off the tile (release 2.1's level ``tile_spares``) and the changed
cluster with the release bars, writes the hand-off views under ``build/grade_metal/handoff`` with the
spare tables, builds release 1.0's and release 2.1's hand-offs for the abstract checks, and runs release
2.1's own checks on the changed cluster, then the bench cases on both releases, the spare check with the
map, the GDS layer comparison and the abstract check against release 2.1's.

The views are release 2.1's kinds. The tile's are release 2.1's files. The cluster's LEF equals release
2.1's and release 1.0's in outline, pins and pin order; its GDS differs from release 2.1's in M1 to M5
and V1 to V4 alone (Integration notes, section Release 2.2), and its netlist, Liberty and SPEF follow the
change. The spare table of the cluster marks the used inverter and lists the two freed gates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
     - Run or check
   * - verdict with the release bars, cluster
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks, ``frozen`` and ``goals`` among them
     - release-2.1, release-2.2
   * - setup slack at SS, hold slack at SS and FF, cluster
     - +64.4 ps, +7.1 ps
     - +63.8 ps, +7.1 ps
     - metal-cluster-record
   * - cells added, removed, resized, moved; nets rerouted
     -
     - 0, 0, 0, 0; 8 (goals 0 and 8)
     - metal-cluster-record (``frozen``, ``goals``)
   * - masks changed
     -
     - M1 to M5, V1 to V4 (no base layer)
     - ``gds-compare``
   * - cells and cell area, top
     - 10,983, 1,521.9 um2
     - 10,983, 1,521.9 um2
     - the flow's final reports
   * - free spares of the command group
     - 19
     - 20 (one inverter used, two gates freed)
     - ``metal-spare-check``
   * - flat timing, worst hold on the track inputs at FF
     - +7.5 ps
     - +7.5 ps
     - metal-checks
   * - two-cluster boundary, worst hold at 160 ps (SS) and 65 ps (FF) of skew
     - +78.4 ps, +35.7 ps
     - +78.4 ps, +35.7 ps
     - ``grade-boundary-check``
   * - workload power at TT, cluster
     - 34.3 mW
     - 34.3 mW
     - metal-cluster-record
   * - static IR drop at 1.25 times the peak power, levels added
     - VDD_FAB 0.84%, VDD_AON 0.35%, VSS 0.86%
     - VDD_FAB 0.84%, VDD_AON 0.35%, VSS 0.86%
     - ``grade-measure-targets``
   * - ``ID``
     - 0x5254, version 0x02
     - unchanged
     - Interface, ``ID`` register

.. image:: images/cluster_metal_before.png
   :alt: release 2.1 before the change

.. image:: images/cluster_metal_after.png
   :alt: release 2.2 after the change

The pictures show the change's neighbourhood beside the command crossing (x 44.5 to 67.5 um, y 99.5 to
105.2 um) in release 2.1 (above) and release 2.2 (below), drawn from the final DEFs of the record runs
by ``make metal-pictures``, with the eight nets that the change reroutes in colour and the five cells
that it touches outlined. Release 2.2's cluster as a whole looks as release 2.1's
(doc/images/cluster_spares.png).

Release 2.2's limitations are release 2.1's, except that R11-5 is fixed and the change is built, timed
and checked, and these:

* ``apb_rst_n`` must stay low for 4 ns; shorter pulses are outside the contract and not simulated.
* ``ID`` reads as in release 2.1, so software cannot tell the releases apart by it.
* With fab_clk stopped from power-up, ``pending`` is unknown until fab_clk runs (outside the contract,
  which has fab_clk run while ``fab_rst_n`` is low).
* The router's 2 loops on the rerouted nets were not looked at, and the 0.6 ps change of the cluster's
  worst setup path, which does not pass through the change, was not analysed.

Release 2.3
-----------

Release 2.3 is release 2.2's function on a new layout of the cluster top, over release 2.1's tile with
its layout, views and sign-off run (Specification, section Release 2.3). Each band segment's incoming
registers have a clock gate of their own and are clocked ahead of the tiles, chain 8 is stitched by
clock gate, and the hold repair no longer pads paths that meet its margin. The top's hold buffers fall
from 1,400 to 87, its cell area from 1,521.9 to 1,438.1 um2 and the cluster's power from 34.27 to 34.17
mW. ``ID`` reads version 0x03. The timing views are written with derates so that they bound the
cluster's sign-off, and the two-cluster boundary check on them keeps no reserve. The level is
``cluster_recovery``; the release is built by ``make release-2.3``.

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - the band's incoming clock gates, ``ID``, and the bench's ``ID``
     - ``recovery/rtl.patch``, ``recovery/id.patch``, ``recovery/tb.patch``
   * - the offset by query, the hold repair's settings, the band limits
     - ``flow/recovery/band.tcl``, ``flow/recovery/offset.tcl``
   * - the views' SDC
     - ``constraints/cluster_recovery/views.sdc``
   * - sign-off configuration, with the goals
     - ``signoff/cluster_recovery.toml``
   * - the release's own checks
     - ``flow/recovery/*.mk``
   * - run record
     - ``runs/recovery.rst``

``make release-2.3`` lays out release 2.1's tile and release 2.3's cluster under ``build/tile_spares``
and ``build/cluster_recovery``, signs both off with the release bars (the cluster's levels check on the
tile's run), writes the hand-off views under ``build/grade_recovery/handoff``, builds release 1.0's and
release 2.2's hand-offs for the abstract checks, and runs release 2.2's own checks on the new layout and
the 17 of release 2.3.

The hand-off holds release 2.1's kinds of views. The tile's are release 2.1's files, with its spare
table. The cluster's LEF equals release 2.2's and release 1.0's in outline, pins and pin order, and
its GDS is a new full mask set. Its Liberty views at SS, TT and FF are written with 7% derates on cell
and net delays, which their setup and hold arcs take in and their clock to output arcs do not; the
Integration notes, section Release 2.3, give how the chip applies its own derates to them. The
cluster's spare table lists every spare as free, since release 2.3 carries R11-5's fix in its RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Release 2.3
     - Run or check
   * - verdict with the release bars, cluster
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 30 checks, ``goals`` among them
     - release-2.2, release-2.3
   * - setup slack at SS, hold slack at FF, cluster
     - +63.8 ps, +7.1 ps
     - +88.9 ps, +3.9 ps
     - recovery-record
   * - hold buffers at the top (at most 300)
     - 1,400
     - 87 (49 on scan links, 38 on spine paths into the tiles)
     - ``recovery-hold-count``
   * - cell area at the top (at most 1,465 um2)
     - 1,521.9 um2
     - 1,438.1 um2
     - recovery-record (``goals``)
   * - workload power at TT, cluster (at most 34.27 mW)
     - 34.27 mW
     - 34.17 mW
     - recovery-record (``goals``)
   * - standby leakage of the top at TT
     - 6.12 uW
     - 5.25 uW
     - ``recovery-power-compare``
   * - mean offset of the incoming registers at FF / TT / SS
     - 0
     - 8.2 / 10.6 / 14.9 ps
     - ``recovery-band-arrivals``
   * - views against sign-off on the track and stream inputs, worst
     - +44.2 ps optimistic
     - 0.3 ps pessimistic
     - ``recovery-views-check``
   * - two-cluster boundary, worst hold at 160 ps (SS) and 65 ps (FF) of skew
     - +78.4 ps, +35.7 ps, with 45 and 25 ps kept for the views
     - +11.5 ps, +9.1 ps, with nothing kept
     - ``recovery-boundary-check``
   * - flat timing, worst hold on the inputs at FF
     - +7.5 ps (``scan_in[9]``; the track inputs +15.9 ps)
     - +4.4 ps (``trk_n_in[196]``)
     - ``grade-flat-timing``
   * - ``ID``
     - 0x5254, version 0x02
     - 0x5254, version 0x03
     - ``bench-recovery-id``

.. image:: images/cluster_recovery.png
   :alt: release 2.3's routed cluster

Release 2.3's cluster, drawn from the final DEF of the record run by ``make VARIANT=recovery
recovery-pictures``. It looks as release 2.1's, whose spare groups it places again.

Release 2.3's limitations are release 2.2's, except that ``ID`` now tells the releases apart and the
views no longer need a reserve, and these:

* The hold slack at FF is +3.9 ps in sign-off, on a scan link from an incoming register, less than
  release 2.2's +7.1 ps, since nothing is padded past the repair's margin in the flow's timing. The
  track inputs' flat hold at FF is +4.4 ps (``trk_n_in[196]``), against +15.9 ps in release 2.2.
* The views' 7% derates are an empirical margin; at TT the views are 0.3 ps from optimism on setup.
* The clock arrivals of the band move between the stages by up to 20 ps against the tiles, which was
  not traced to its cause.
* The clock network takes 0.34 mW more than release 2.2's, which offsets most of the hold buffers'
  saving.

Release 2.4
-----------

Release 2.4 is release 2.3's design and layout, unchanged at both levels, with its manufacturing test:
stuck-at patterns through the ten chains, their coverage by class and level, the chain descriptions of
the tile and the cluster, and the test protocol and its timing (Specification, section Manufacturing
test). ``make release-2.4`` builds and signs off release 2.3 with the release bars, then generates the
patterns on its final netlists, runs every check of the test (Verification, section Release 2.4), and
adds the test views to release 2.3's hand-off under ``build/grade_recovery/handoff`` (Integration notes,
section Release 2.4).

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - test model, coverage by class, generator and fault simulator
     - ``dft/model.py``, ``dft/faults.py``, ``dft/coverage.py``, ``dft/engine/``
   * - chain descriptions, STIL writer, clamp pattern's description
     - ``dft/chains.py``, ``dft/stil.py``, ``dft/clamp.json``
   * - the testbench that reads the STIL files, and its drivers
     - ``tests/dft/stil_tb.sv``, ``dft/patsim.py``, ``dft/patsim_timed.py``
   * - the flush and the SDF
     - ``tests/dft/flush_tb.sv``, ``dft/flush.py``, ``flow/dft/sdf.tcl``, ``dft/sdf_scan_checks.py``
   * - make targets
     - ``dft/*.mk``
   * - run record
     - ``runs/test.rst``

.. list-table::
   :header-rows: 1

   * - Figure
     - Tiles
     - Top
     - Cluster
   * - test coverage (targets 98%, 97%, 98%)
     - 100.00%
     - 95.08%
     - 99.80%
   * - fault coverage
     - 90.37%
     - 74.75%
     - 89.66%
   * - faults, collapsed (uncollapsed)
     - 791,114 (957,792)
     - 37,665 (60,122)
     - 828,779 (1,017,914)

The cluster's patterns are 649 of the fab_clk set, 17 of the apb_clk set and the clamp pattern,
3,174,856 vectors, 31.75 ms at 100 MHz. The tile's own set, with the tile's ports unknown, has 312
patterns and 100.00% test coverage.

Release 2.4's limitations are release 2.3's and these:

* The top's test coverage is 95.08%, short of 97% after three attempts. 854 faults behind the clamp
  and band reset overrides, 768 of them on the band reset input of the incoming registers' data gates,
  need a known track input, and 553 sit behind the power controller's non-scan registers
  (runs/test.rst). Applied to every cluster at once with the chip's edge track inputs at 1, the clamp
  pattern would bring the top to 97.80%.
* The patterns test stuck-at faults at 100 MHz only: no transition faults, no non-scan register and
  not the power switch.
* The SDF runs cover the flush and the first patterns of each set, at SS with late and at FF with early
  values, without the sign-off's derates. The pattern runs leave out the scan flip-flops' unconditional
  checks on D, SI and SE, which fired in shift on a path from apb_clk into the power controller, and
  count apart the violations on seven of its registers that the patterns hold unknown.
* In shift both clocks pulse together, and paths from apb_clk into fab_clk registers race; the
  integration notes list the registers that may hold any value after a load.
* ``make ci`` runs the tile's test checks on release 2.1's placed tile, not on the routed one.

Release 2.5
-----------

Release 2.5 is release 2.4 with a second pattern set, launch-on-capture transition patterns at the
grade's clock, and the timing of test mode at speed (Specification, sections At-speed patterns and
At-speed timing of test mode). The design, layout, views and stuck-at set are release 2.4's; the
stuck-at STIL files that its commit writes equal release 2.4's byte for byte. ``make release-2.5``
builds and signs off release 2.3 with the release bars, runs release 2.4's test steps, then generates
the at-speed sets, runs their checks (Verification, section Release 2.5), times the ``capture`` mode,
runs the capture power through the sign-off's power and IR checks, and adds the at-speed views to the
hand-off (Integration notes, section Release 2.5).

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - two-frame generator and fault simulator, their tests and planted faults
     - ``dft/engine/``
   * - transition fault tables, classes and coverage, scan enable credit, the cluster's start set
     - ``dft/transition_faults.py``, ``dft/transition_coverage.py``, ``dft/enable_rise.py``,
       ``dft/retarget.py``
   * - at-speed STIL and its simulations
     - ``dft/stil.py``, ``tests/dft/stil_tb.sv``, ``dft/patsim.py``
   * - timed at-speed runs and the choice of paths
     - ``tests/dft/atspeed_tb.sv``, ``dft/patsim_atspeed.py``, ``dft/pick_paths.py``
   * - capture mode
     - ``constraints/*_1200/capture.sdc``, ``signoff/*_capture.toml``, ``dft/capture_sta.tcl``,
       ``dft/capture_report.py``
   * - capture power
     - ``tests/dft/capture_power_tb.sv``, ``dft/capture_power.py``, ``signoff/*_capture_power.toml``,
       ``designs/*_capture_power.json``
   * - make targets and run record
     - ``dft/*.mk``, ``runs/test.rst``

.. list-table::
   :header-rows: 1

   * - Figure
     - Tiles
     - Top
     - Cluster
   * - transition test coverage (targets 90%, 85%, 90%)
     - 94.90%
     - 59.53%
     - 93.42%
   * - transition fault coverage
     - 87.48%
     - 48.09%
     - 85.61%
   * - transition faults, collapsed (uncollapsed)
     - 837,810 (957,792)
     - 41,680 (60,122)
     - 879,490 (1,017,914)

The cluster's at-speed sets are 5,665 fab_clk and 12 apb_clk patterns, 268.52 ms and 0.62 ms at
100 MHz, so both sets together take 300.89 ms a cluster with release 2.4's 31.75 ms. The tile's own
at-speed set, with the tile's ports unknown, has 4,474 patterns and 90.04% transition test coverage.
The capture mode meets setup and hold at both levels, and times no path that func does not. The 20
fab_clk patterns with the most switching, back to back at 0.833 ns, draw 6.21 mW in the tile and
52.34 mW in the cluster (the peak run's 3.54 and 34.17 mW), with static drops of 0.372% (tile VDD, share
0.4%), 0.736% (VDD_FAB), 0.205% (VDD_AON) and 0.652% (VSS) at the top (share 2.0%). The figures come
from working runs on release 2.4's views (runs/test.rst, section Release 2.5); no release run of
release 2.5 has been made.

Release 2.5's limitations are release 2.4's and these:

* No release run: ``make release-2.5`` has not run from a clean checkout, so the one-commit run of
  release 2.3's sign-off, release 2.4's steps and the at-speed steps, and the rebuilds of releases 2.3
  and 2.2, are still to be made.
* The top's transition test coverage is 59.53%, short of 85%, after one completed classing of the top
  rather than three attempts: 4,930 faults behind the clamp and band reset overrides, 4,479 without a
  launch-on-capture test, 4,080 aborted and 139 behind the non-scan registers.
* The fab_clk set has 5,665 patterns against the plan's 1,000 to 1,500, because the low-power fill that
  the tile's capture drop needed detects few faults beyond each pattern's targets.
* The early-capture check fails at the cluster: the chosen top path is not the latest in the tile
  patterns that all eight tiles share (runs/test.rst).
* Scan enable slow rises are credited from the test model's values at the stuck-at set's first unload
  edge, without a netlist injection.
* A delay between the functional period and a shift period on a QN pin that no at-speed pattern
  detects is credited to the chain test by rule, not by a simulation.
* Dynamic drop within the launch cycle is not analysed, and the worst pattern alone over its pulse pair
  gives 0.422% at the tile's VDD, above its 0.4% share (reported beside the judged back-to-back run).

Release 2.6
-----------

Release 2.6 is release 2.3 with the status crossing mended across a reset of either clock domain
(Interface, section APB slave, Status crossing; Specification, section Release 2.6). After an apb_clk
reset the copied ``STATUS`` fields, ``LOAD_ERRORS`` and ``LOAD_WORDS`` read 0 until a snapshot taken
after the reset has been copied, also while fab_clk stands still, and a fab_clk reset in mid-handshake
can no longer reload the snapshot while it is copied. ``ID`` reads version 0x04. The change is made on
release 2.3's routed database in the metal and via layers alone, with 25 spares, as the level
``cluster_crossing``, with every cell, place, fill cell, pin and supply mesh shape kept. The tile is
release 2.1's, with its layout, views and sign-off run. The UPF of the hand-off has an isolation
strategy for each of the eight tile scan outputs. The release is commit 4cd5c8a, built by ``make
release-2.6``; its figures come from the record run ``crossing-record`` (runs/crossing.rst) and the
release run ``release-2.6`` (runs/release.rst, section Release 2.6), which repeated them with the release
bars and the same final DEF.

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - the RTL change, ``ID``, the bench's model, the run ``crossing`` and its monitor
     - ``crossing/rtl.patch``, ``crossing/id.patch``, ``crossing/tb.patch``
   * - the change's map; the stages are release 2.2's
     - ``crossing/status.map``, ``flow/metal/``
   * - sign-off configuration, with the frozen keep list and the goals
     - ``signoff/cluster_crossing.toml``
   * - the release's own checks
     - ``flow/crossing/*.mk``, ``scripts/upf_clamps.py``
   * - run record
     - ``runs/crossing.rst``

``make release-2.6`` brings release 2.3's cluster up to date, makes the change with ``VARIANT=crossing``
under ``build/cluster_crossing``, signs off the tile (``tile_spares``) and the changed cluster with the
release bars, writes the hand-off views under ``build/grade_crossing/handoff`` with the spare tables,
builds release 1.0's and release 2.3's hand-offs for the abstract checks, and runs the grade's own
checks and release 2.6's (Verification, section Release 2.6) on the changed cluster.

The views are release 2.3's kinds. The cluster's LEF equals release 2.3's in outline, pins and pin
order, its GDS differs from release 2.3's in M1 to M7 and V1 to V6 alone, and its netlist, Liberty and
SPEF follow the change. The cluster's spare table marks the 25 used spares and lists the six freed
gates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.3
     - Release 2.6
     - Run or check
   * - verdict with the release bars, cluster
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks, ``frozen`` and ``goals`` among them
     - release-2.3, release-2.6
   * - setup slack at SS, hold slack at FF, cluster
     - +88.9 ps, +3.9 ps
     - +89.1 ps, +3.9 ps
     - crossing-record
   * - cells added, removed, resized or moved; nets routed again (at most 54)
     -
     - 0, 0, 0, 0; 54
     - crossing-record (``goals``)
   * - cell area at the top, workload power at TT (at most 1,465 um2 and 34.27 mW)
     - 1,438.1 um2, 34.17 mW
     - 1,438.1 um2, 34.17 mW
     - crossing-record (``goals``)
   * - wire length, cluster
     - 85,375 um
     - 85,546 um
     - crossing-record
   * - flat timing, worst hold on the inputs at FF
     - +4.4 ps (``trk_n_in[196]``)
     - +3.2 ps (``trk_n_in[196]``)
     - ``grade-flat-timing``
   * - masks that differ from release 2.3's
     -
     - M1 to M7 and V1 to V6
     - ``crossing-gds-compare``
   * - ``ID``
     - 0x5254, version 0x03
     - 0x5254, version 0x04
     - ``bench-crossing``

.. image:: images/cluster_crossing_after.png
   :alt: release 2.6's change around the status crossing

Release 2.6's change around the status crossing, drawn from the final DEF by ``make VARIANT=crossing
crossing-pictures`` (``images/cluster_crossing_before.png`` holds release 2.3 over the same window).
The whole cluster looks as release 2.3's.

Release 2.6's limitations are release 2.3's, except that the status copy follows the Interface across
resets and the UPF names every tile scan output, and these:

* The stuck-at and at-speed sets of releases 2.4 and 2.5 are release 2.3's. Release 2.6 has no test
  set of its own.
* The snapshot is steady while it can be copied only if fab_clk, after a stop, runs for three cycles
  before it stops again (Interface, Status crossing). Such stops are excluded, not simulated.
* The bench's crossing cases run one seed at zero delay, and the monitor that watches the snapshot
  runs in ``make VARIANT=crossing bench-crossing`` alone, not in the sign-off command's bench
  (Verification, section Release 2.6).

Release 2.7
-----------

Release 2.7 is release 2.6 with both crossings waiting, after a fab_clk reset, until the fab_clk side
has sampled their requests low (Interface, section APB slave, Status crossing; Specification, section
Release 2.7). A ``CMD`` write accepted while fab_clk stands still after a fab_clk reset is applied once
fab_clk runs, and the status copy is refreshed again by the first handshake that finds both clocks
running. ``ID`` reads version 0x05. The change is made on release 2.6's routed database in the metal and
via layers alone, with five more spares, as the level ``cluster_handshake``, with every cell, place, fill
cell, pin and supply mesh shape kept. The tile is release 2.1's, with its layout, views and sign-off
run. The release is commit 0aa4cc9, built by ``make release-2.7``; its figures come from the record
run ``handshake-record`` (runs/handshake.rst) and the release run ``release-2.7`` (runs/release.rst,
section Release 2.7).

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - the RTL change, ``ID``, the bench's model and the run ``handshake``
     - ``handshake/rtl.patch``, ``handshake/id.patch``, ``handshake/tb.patch``
   * - the change's map; the stages are release 2.2's
     - ``handshake/ready.map``, ``flow/metal/``
   * - sign-off configuration, with the frozen keep list, the goals and the new crossing entries
     - ``signoff/cluster_handshake.toml``
   * - the release's own checks
     - ``flow/handshake/*.mk``
   * - run record
     - ``runs/handshake.rst``

``make release-2.7`` brings release 2.3's and release 2.6's clusters up to date, makes the change with
``VARIANT=handshake`` under ``build/cluster_handshake``, signs off the tile (``tile_spares``) and the
changed cluster with the release bars, writes the hand-off views under ``build/grade_handshake/handoff``
with the spare tables, builds release 1.0's and release 2.3's hand-offs for the abstract checks, and runs
the grade's own checks and release 2.7's (Verification, section Release 2.7) on the changed cluster.

The views are release 2.6's kinds. The cluster's LEF equals release 2.3's in outline, pins and pin
order, its GDS differs from release 2.6's in M1 to M5 and V1 to V4 alone, and its netlist, Liberty and SPEF
follow the change. The cluster's spare table marks the 30 used spares and lists release 2.6's six
freed gates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.6
     - Release 2.7
     - Run or check
   * - verdict with the release bars, cluster
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks, ``frozen``, ``crossings`` and ``goals`` among them
     - release-2.6, release-2.7
   * - setup slack at SS, hold slack at FF, cluster
     - +89.1 ps, +3.9 ps
     - +89.3 ps, +3.9 ps
     - handshake-record
   * - cells added, removed, resized or moved; nets routed again (at most 18)
     - 0, 0, 0, 0; 54
     - 0, 0, 0, 0; 18
     - handshake-record (``goals``)
   * - cell area at the top, workload power at TT (at most 1,465 um2 and 34.27 mW)
     - 1,438.1 um2, 34.17 mW
     - 1,438.1 um2, 34.17 mW
     - handshake-record (``goals``)
   * - wire length, cluster
     - 85,546 um
     - 85,614 um
     - handshake-record
   * - masks that differ from the release before
     - M1 to M7 and V1 to V6 (against release 2.3)
     - M1 to M5 and V1 to V4 (against release 2.6)
     - ``handshake-gds-compare``
   * - ``ID``
     - 0x5254, version 0x04
     - 0x5254, version 0x05
     - ``bench-handshake``

.. image:: images/cluster_handshake_after.png
   :alt: release 2.7's change around the crossings' spares

Release 2.7's change around the spares it uses, drawn from the final DEF by ``make VARIANT=handshake
handshake-pictures`` (``images/cluster_handshake_before.png`` holds release 2.6 over the same window).
The whole cluster looks as release 2.3's.

Release 2.7's limitations are release 2.6's, except that a fab_clk stop after a fab_clk reset no
longer loses a command or freezes the status copy, and these:

* The stuck-at and at-speed sets of releases 2.4 and 2.5 are release 2.3's. Release 2.7 has no test
  set of its own.
* The run ``handshake`` has one seed at zero delay. It stops fab_clk before the 8th cycle after the
  domain leaves reset in three status cases only, and the contract still asks for the 8 cycles.
* The readiness view's input can glitch when a fab_clk reset asserts on the fab_clk edge on which
  ``fab_ready`` rises; that this is harmless is argued in the Specification, not simulated.

Release 2.8
-----------

Release 2.8 is release 2.7 with both crossings held after an apb_clk reset until the fab_clk side has
been seen not ready (Interface, section APB slave, Status crossing, and section Resets; Specification,
section Release 2.8). A ``CMD`` write after an apb_clk reset that meets a request in the fab_clk side's
synchronizer with fab_clk stopped is applied once, and a request from before the reset is applied, if at
all, with its own command. ``ID`` reads version 0x06. The change is made on release 2.7's routed
database in the metal and via layers alone, with 16 more spares, as the level ``cluster_hold``, with
every cell, place, fill cell, pin and supply mesh shape kept. The tile is release 2.1's, with its
layout, views and sign-off run. The release is commit 4bb6c2a, built by ``make release-2.8``; its
figures come from the record run ``hold-record`` (runs/hold.rst) and the release run ``release-2.8``
(runs/release.rst, section Release 2.8).

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - the RTL change, ``ID``, the bench's model and the run ``hold``
     - ``hold/rtl.patch``, ``hold/id.patch``, ``hold/tb.patch``
   * - the change's map; the stages are release 2.2's
     - ``hold/hold.map``, ``flow/metal/``
   * - sign-off configuration, with the frozen keep list, the goals and the new crossing entries
     - ``signoff/cluster_hold.toml``
   * - the release's own checks
     - ``flow/hold/*.mk``
   * - run record
     - ``runs/hold.rst``

``make release-2.8`` brings release 2.3's, 2.6's and 2.7's clusters up to date, makes the change with
``VARIANT=hold`` under ``build/cluster_hold``, signs off the tile (``tile_spares``) and the changed
cluster with the release bars, writes the hand-off views under ``build/grade_hold/handoff`` with the
spare tables, builds release 1.0's and release 2.3's hand-offs for the abstract checks, and runs the
grade's own checks and release 2.8's (Verification, section Release 2.8) on the changed cluster.

The views are release 2.7's kinds. The cluster's LEF equals release 2.3's in outline, pins and pin
order, its GDS differs from release 2.7's in M1 to M6 and V1 to V5 alone, and its netlist, Liberty and
SPEF follow the change. The cluster's spare table marks the 46 used spares and lists release 2.6's six
freed gates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.7
     - Release 2.8
     - Run or check
   * - verdict with the release bars, cluster
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks, ``frozen``, ``crossings`` and ``goals`` among them
     - release-2.7, release-2.8
   * - setup slack at SS, hold slack at FF, cluster
     - +89.3 ps, +3.9 ps
     - +90.9 ps, +3.9 ps
     - hold-record
   * - cells added, removed, resized or moved; nets routed again (at most 30)
     - 0, 0, 0, 0; 18
     - 0, 0, 0, 0; 30
     - hold-record (``goals``)
   * - cell area at the top, workload power at TT (at most 1,465 um2 and 34.27 mW)
     - 1,438.1 um2, 34.17 mW
     - 1,438.1 um2, 34.17 mW
     - hold-record (``goals``)
   * - wire length, cluster
     - 85,614 um
     - 86,039 um
     - hold-record
   * - masks that differ from the release before
     - M1 to M5 and V1 to V4 (against release 2.6)
     - M1 to M6 and V1 to V5 (against release 2.7)
     - ``hold-gds-compare``
   * - ``ID``
     - 0x5254, version 0x05
     - 0x5254, version 0x06
     - ``bench-hold``

.. image:: images/cluster_hold_after.png
   :alt: release 2.8's change between the apb group's spares and the crossings

Release 2.8's change between the ``apb`` group's spares (left) and the crossings (right), drawn from the
final DEF by ``make VARIANT=hold hold-pictures`` (``images/cluster_hold_before.png`` holds release 2.7
over the same window). The whole cluster looks as release 2.3's.

Release 2.8's limitations are release 2.7's, except that an apb_clk reset no longer lets a command be
applied twice or a request rise again before the fab_clk side has sampled it low, and these:

* The stuck-at and at-speed sets of releases 2.4 and 2.5 are release 2.3's. Release 2.8 has no test
  set of its own.
* The run ``hold`` has one seed at zero delay. An apb_clk reset with fab_clk stopped and an acknowledge
  left high, and a second apb_clk reset inside the hold, are not run.
* After every apb_clk reset the first command's request and the first status request rise a few
  apb_clk cycles later than in release 2.7, and with fab_clk stopped they wait until it runs. The
  Interface gives no bound for the first status copy after an apb_clk reset.
