Tile synthesis
==============

The tile was synthesized at every value of ``CONTEXTS`` from 6 to 12 and taken through placement,
to choose the value that brings the placed tile nearest 22,000 cells. Synthesis reads the slow
(SS) Liberty of RVT, LVT and SLVT with ``constraints/tile/func.sdc``. Placement is the flow of
``flow/tile`` up to ``2_3_place``: floorplan with scan flops in place of the functional ones,
timing-driven global placement, stitching of the chain, port buffers, electrical and setup repair
on ideal clocks, and detailed placement.

Tools
-----

Synthesis and layout ran on the versions listed in ``tools/README.rst``.

Synthesis
---------

Cells and area are as synthesized, before the scan flops replace the functional ones. Of the
3,681 flops at 8 contexts, 256 are track, 1,024 slot, 1,792 context store, 256 keep and 224
configuration registers, and the other 129 are reset, pipeline and write-port registers. Each
multiplexer has a clock gate for each context pair of its keep store and of its context store,
and one each for its configuration register, its track register and each slot.

.. list-table::
   :header-rows: 1

   * - CONTEXTS
     - Cells
     - Flops
     - Clock gates
     - Area (um2)
     - SLVT cells
   * - 6
     - 8,045
     - 3,169
     - 384
     - 1,492.2
     - 3.2%
   * - 7
     - 8,595
     - 3,425
     - 448
     - 1,609.2
     - 3.0%
   * - 8
     - 8,925
     - 3,681
     - 448
     - 1,704.8
     - 3.1%
   * - 9
     - 9,518
     - 3,937
     - 512
     - 1,816.9
     - 2.8%
   * - 10
     - 9,915
     - 4,193
     - 512
     - 1,915.4
     - 2.7%
   * - 11
     - 10,457
     - 4,449
     - 576
     - 2,030.1
     - 2.6%
   * - 12
     - 10,729
     - 4,705
     - 576
     - 2,112.9
     - 2.5%

Placement
---------

The tile side was set for each value to the multiple of 2.16 um nearest 50% utilization of the
synthesized area (58.32 um at 8 contexts, from ``flow/plan.tcl``). Placed cells exclude taps and
endcaps, as sign-off counts them. Slacks are at SS with the scan flops, the clock gates, 5% derates
early and late, 27 ps of setup and 10 ps of hold uncertainty, ideal clocks with a 40 ps clock slew,
and wires estimated from placement. The clock tree and its hold repair are still to come.

.. list-table::
   :header-rows: 1

   * - CONTEXTS
     - Tile side (um)
     - Utilization (synthesized)
     - Placed cells
     - Placed area (um2)
     - SLVT cells
     - Setup slack (ps)
     - Hold slack (ps)
   * - 6
     - 56.16
     - 49.2%
     - 8,961
     - 1,807.9
     - 0.0%
     - +34.7
     - +17.4
   * - 7
     - 58.32
     - 49.1%
     - 9,560
     - 1,950.1
     - 0.0%
     - +37.6
     - +21.0
   * - 8
     - 58.32
     - 52.0%
     - 9,925
     - 2,074.7
     - 0.0%
     - +35.4
     - +18.2
   * - 9
     - 60.48
     - 51.5%
     - 10,529
     - 2,198.3
     - 0.0%
     - +38.0
     - +19.2
   * - 10
     - 62.64
     - 50.5%
     - 11,003
     - 2,323.7
     - 0.0%
     - +41.5
     - +18.2
   * - 11
     - 64.80
     - 50.0%
     - 11,567
     - 2,458.6
     - 0.0%
     - +37.9
     - +19.4
   * - 12
     - 66.96
     - 48.7%
     - 11,857
     - 2,565.0
     - 0.0%
     - +38.0
     - +21.5

Each added context adds about 460 cells and 105 um2 to the placed tile, so no value up to 12
reaches 22,000 cells; 12 comes nearest. The worst setup paths at placement are the track outputs
(register, inverter and port buffer, about 156 ps of the 200 ps that the tile keeps) and the
paths from the reset registers through the configuration register's select. The swapped flops
add 0.073 um2 each (SDFHx1 against DFFHQNx1), so placed utilization is about 12 points above the
synthesized one. Repair on ideal clocks left no SLVT cell.

Commands
--------

From the project's root, with ``tools/tools.mk`` and ``flow/tile/tile.mk`` included::

    make tile-synth TILE_CONTEXTS=8
    make tile-floorplan
    make tile-place

The other values ran the same scripts in a scratch copy of the project, with ``tile_side`` and
the cluster outline of ``flow/plan.tcl`` set for each.
