Release 1.0
===========

Release 1.0 is the Palencia-RTC routing cluster as signed off at both levels: the tile, hardened once
and placed eight times, and the cluster, 300 x 200 um in ASAP7, at 1.1 GHz with 12 contexts. The
release is commit @REL_COMMIT@, and every figure below comes from it.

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
@HANDOFF_ROWS@

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Cluster
     - Run
@FIGURE_ROWS@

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
