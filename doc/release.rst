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
