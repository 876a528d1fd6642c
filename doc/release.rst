Release 1.0
===========

Release 1.0 is the Palencia-RTC routing cluster as signed off at both levels: the tile, hardened once
and placed eight times, and the cluster, 300 x 200 um in ASAP7, at 1.1 GHz with 12 contexts. The
release is commit 8124c22, and every figure below comes from its release run, ``make release`` on a
clean checkout (runs/release.rst). Its final DEFs are identical to those of the closure runs on
commit b8c1ddb.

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

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Cluster
     - Run or check
   * - setup slack at SS, hold slack at SS and FF
     - +36.2 ps, +13.4 ps
     - +63.4 ps, +9.4 ps
     - release-1.0
   * - verdict with the release bars
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks
     - release-1.0
   * - outline
     - 71.28 um square (5,080.8 um2)
     - 300 x 200 um (60,000 um2)
     - release-1.0
   * - placed cells
     - 12,193
     - 11,139 at the top, 108,683 in all
     - release-1.0
   * - hold buffers
     - 199
     - 1,463 at the top
     - release-1.0, counted in the final DEFs (runs/closure.rst)
   * - workload power at TT
     - 3.22 mW
     - 31.0 mW with the eight tiles
     - release-1.0
   * - static IR drop at 1.25 times the peak run's power, levels added
     -
     - VDD_FAB 0.71%, VDD_AON 0.39%, VSS 0.76%
     - release-1.0, ``measure-targets``
   * - throughput, full reload
     - 256 bits a cycle
     - 1,536 cycles
     - release-1.0
   * - coverage, lines and branches
     - 100%, 100%
     - 99.4%, 99.4%
     - release-1.0
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - release-1.0
   * - skew bound between neighbouring clusters
     -
     - 160 ps at SS, 65 ps at FF
     - release-1.0, ``boundary-check``

Known limitations
-----------------

* The top carries 1,463 hold buffers, about two on each track input, because the inputs' budget counts
  from the top registers' mean arrival with a minimum of 0 at the end of a tree about 250 ps deep at FF.
* A power command pending when ``fab_rst_n`` falls is applied after the wake if apb_clk is stopped
  through the reset. The Integration notes require apb_clk to run, and ``make bench-apb-held`` shows
  the miss.
* The reset term of the tile's select decoder survives the mutants at both levels, because no port of
  the cluster can see it.
* The skew bound between neighbouring clusters is checked on the cluster's timing views only.
* The scan simulations are zero-delay, and no ATPG was run.

Release 1.1
-----------

Release 1.1 is an ECO of release 1.0's cluster, which drops a power command pending across a fab_clk
reset whatever the order of the two clocks, and reports it in ``STATUS`` bit 10 (Interface, Resets). It
changes the cluster top alone. The tile, its layout and its views are release 1.0's, and release 1.0
stays buildable as it was (``make release``). The release is commit 60e1a05, and its figures come from
``make eco-release`` on a clean checkout of it (runs/release.rst, section Release 1.1), which agreed
with the ECO's record run (runs/eco.rst).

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
     - SIGNOFF PASS, 31 checks, the frozen layout included
     - release-1.0, release-1.1
   * - cells added, moved and removed by the ECO, nets rerouted
     -
     - 17, 0, 23, 82
     - release-1.1, frozen check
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

Release 1.1's limitations are release 1.0's, less the command kept across a fab_clk reset with apb_clk
stopped, and these:

* fab_clk must run for 8 cycles after the fab_clk domain leaves reset. A command written while it
  stands still in that window stays pending until the next reset.
* A command write whose access edge falls inside the setup window of the reset view's assertion can
  complete without error while its request never rises, so bit 10 stays 0. The reset restarts the
  controller either way.
* The status copy can still hold values from before a fab_clk reset for up to 12 apb_clk cycles after
  ``STATUS`` bit 4 falls, as in release 1.0.

Release 2.0
-----------

Release 2.0 is the 1.2 GHz grade of the cluster: fab_clk at 0.833 ns, a user clock of 100 MHz at 12
contexts, with release 1.1's function, outline, pins and pin order at both levels. Both levels are laid
out afresh from synthesis as the levels ``tile_1200`` and ``cluster_1200``. Its one change at the ports
is the quiet wait after a fab_clk reset, 1,117 cycles, which keeps release 1.1's 931 ns (Interface,
1.2 GHz grade). Releases 1.0 and 1.1 stay buildable from the same tree, with the same final DEFs.
The release is commit c7421b7, and its figures come from ``make release-2.0`` on a clean checkout
of it (runs/release.rst, section Release 2.0), which agreed with the grade's record runs (runs/grade.rst).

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

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 2.0
     - Run or check
   * - setup slack at SS, hold slack at SS and FF, tile
     - +36.2 ps, +13.4 ps
     - +33.8 ps, +12.2 ps
     - grade-tile-record
   * - setup slack at SS, hold slack at SS and FF, cluster
     - +63.2 ps, +9.6 ps
     - +33.5 ps, +11.2 ps
     - grade-cluster-record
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
   * - coverage, lines and branches, cluster
     - 99.5%, 99.4%
     - 99.5%, 99.4%
     - grade-cluster-record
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
(runs/release.rst, section Release 2.1).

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

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
     - Run or check
   * - setup slack at SS, hold slack at SS and FF, tile
     - +33.8 ps, +12.2 ps
     - +32.8 ps, +11.2 ps
     - spares-tile-record
   * - setup slack at SS, hold slack at SS and FF, cluster
     - +33.5 ps, +11.2 ps
     - +64.4 ps, +7.1 ps
     - spares-cluster-record
   * - spare cells, tile and top
     - none
     - 304, 443
     - ``spare-check``
   * - cells, tile and top
     - 12,220, 10,675
     - 12,521, 10,983
     - the flow's final reports
   * - longest scan load at 100 MHz
     - 47.05 us
     - 47.37 us
     - ``sim-gates``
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

Release 2.1's limitations are release 2.0's, except the power controller's margin (its timer path now
has +188.7 ps in the flow's extraction, and the top's worst setup path is an input budget), and these:

* The metal-only trial showed a spare connected with the base layers, pins, pin order and outline kept
  at each level, but its layouts were not timed or checked for DRC and LVS.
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
and lost (Interface, section Resets; Specification, section Release 2.2). ``apb_rst_n`` must stay low for
at least 4 ns. The tile is release 2.1's, with its layout, views and sign-off run. The cluster is release
2.1's routed database changed by the stages of ``flow/metal/``, as the level ``cluster_metal``, with
every cell, place, fill cell, pin and supply mesh shape kept. ``ID`` reads as in release 2.1.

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
   * - setup slack at SS, hold slack at SS and FF, cluster
     - +64.4 ps, +7.1 ps
     - +63.8 ps, +7.1 ps
     - metal-cluster-record
   * - cells added, removed, resized, moved; nets rerouted
     -
     - 0, 0, 0, 0; 8
     - metal-cluster-record (``frozen``, ``goals``)
   * - masks changed
     -
     - M1 to M5, V1 to V4
     - ``gds-compare``
   * - cells and cell area, top
     - 10,983, 1,521.9 um2
     - 10,983, 1,521.9 um2
     - the flow's final reports
   * - free spares of the command group
     - 19
     - 20
     - ``metal-spare-check``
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

Release 2.2's limitations are release 2.1's, except that R11-5 is fixed and the change is built, timed
and checked, and these:

* ``apb_rst_n`` must stay low for 4 ns; shorter pulses are outside the contract and not simulated.
* ``ID`` reads as in release 2.1, so software cannot tell the releases apart by it.
* With fab_clk stopped from power-up, ``pending`` is unknown until fab_clk runs (outside the contract,
  which has fab_clk run while ``fab_rst_n`` is low).
