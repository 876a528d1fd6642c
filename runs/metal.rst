Release 2.2: the R11-5 fix in the metal layers
===============================================

Release 2.2 changes release 2.1's routed cluster in its metal and via layers alone, as
``metal/r11_5.map`` gives the change (Specification, section Release 2.2). The stages of
``flow/metal/`` ran on a copy of release 2.1's final database in ``build/cluster_metal``
(``make VARIANT=metal``): the connections with each pin checked against the map, incremental global
route, detailed route of the touched nets alone with every other net held, then the final checks,
DEF, GDS and views. The figures below come from the sign-off run with ``--record`` (run
``metal-cluster-record``, on the tree of 6df72f6; the layout is that of the stages of f0ca27f) and from
``make VARIANT=metal grade-pin-table-check grade-checks metal-checks`` on the same layout (run
``metal-checks``), unless another run is named. Release 2.1's figures are those of its record runs.

The change
----------

Ten pins change, as mapped. The connection stage found every pin on the net that the map gives as
"net now", and made the connections in a second or two:

.. code-block:: text

    connect: new net r11_5_second_stage_d
    connect: u_command_crossing.u_acknowledge_sync.stage$_DFF_P_/D from _07675_ to _07657_
    connect: spare_command_inv0/A from spare_command_zero to _02030_
    connect: spare_command_inv0/Y from - to r11_5_second_stage_d
    connect: u_command_crossing.u_acknowledge_sync.q$_DFF_P_/D from _07615_ to r11_5_second_stage_d
    connect: _11961_/A from net828 to spare_command_zero
    connect: _11961_/B from _07657_ to spare_command_zero
    connect: _11961_/Y from _07675_ to -
    connect: _11901_/A from _02030_ to spare_command_zero
    connect: _11901_/B from _01986_ to spare_command_zero
    connect: _11901_/Y from _07615_ to -
    connect: net _07675_ has no pin left and is removed
    connect: net _07615_ has no pin left and is removed

On a map with one wrong "net now" (``tests/cases/metal_map_wrong_net.map``, ``make VARIANT=metal
metal-connect-fault``, run after the release run and part of ``metal-checks`` from 116f422 on) the stage
stops before any change and writes no database:

.. code-block:: text

    connect: MISMATCH spare_command_inv0/A is on spare_command_zero, the map says spare_status_zero

The eight nets, with their pins and wires before (release 2.1) and after, from the route stage's
``rerouted.txt``:

.. list-table::
   :header-rows: 1

   * - Net
     - Pins
     - Wire (um)
     - Cuts
   * - ``_07657_`` (the acknowledge)
     - 3, 3
     - 18.4, 19.1
     - 11, 12
   * - ``_02030_`` (first stage's QN)
     - 3, 3
     - 2.0, 10.4
     - 4, 9
   * - ``r11_5_second_stage_d`` (new)
     - 0, 2
     - 0, 8.4
     - 0, 7
   * - ``spare_command_zero``
     - 31, 34
     - 10.6, 13.8
     - 45, 55
   * - ``net828`` (synchronized reset)
     - 16, 15
     - 17.2, 16.8
     - 45, 43
   * - ``_01986_`` (reset, inverted)
     - 4, 3
     - 3.1, 2.4
     - 8, 6
   * - ``_07675_`` (removed)
     - 2, 0
     - 0.3, 0
     - 1, 0
   * - ``_07615_`` (removed)
     - 2, 0
     - 0.9, 0
     - 3, 0

The router held 13,542 nets as special wiring and routed the six nets with pins on M1 to M7 in 4 s.
Its closing count, 2,190 markers, lies among the held shapes (widened clock wires against their
neighbours) and names none of the routed nets. The held nets were drawn back and each compared step for
step with its wire before the stage, and the final stage's checks gave 0 violations and 0 antenna
violations, as release 2.1's start does. The router also reported 2 loops, which it does not count.

Sign-off
--------

The first whole run (before the bench's new cases were in) failed only on ``record``, which had no row
for the level. The run with ``--record`` gave ``SIGNOFF PASS cluster_metal: 30 passed``, with
``levels`` on the tile_spares run, and so did the run after the synchronizer's module was changed, with
the same 16 figures. The frozen check held every item against release 2.1's final DEF,
and the goals, written before the first run, were met exactly:

.. code-block:: text

    PASS  frozen       11 of 11 items passed
          ports, pins, pin_order, outline, base_layers, placement, clock_tree: 0 changes
          layer/M8, layer/M9, layer/V7, layer/V8: 0 changes
    PASS  goals        8 of 8 items passed
          cells_added 0 (at most 0), cells_removed 0 (at most 0), cells_resized 0 (at most 0),
          cells_moved 0 (at most 0), nets_rerouted 8 (at most 8)
    PASS  equiv        6 of 6 items passed
    PASS  crossings    13 of 13 items passed
          synchroniser/u_command_crossing.acknowledge: 2 crossings
    SIGNOFF PASS cluster_metal: 30 passed; not applicable: antenna, rebuilt, faults, record

``equiv`` proves the final netlist equal to the synthesis of the patched RTL (2,096 registers' next
states, every reset and set among them), so the gates do what the RTL patch says. The crossing check
finds the acknowledge's two stages with the spare inverter between them as a synchronizer; the
sign-off's gate-level runs of the whole bench, R11-5's and M-1's cases included, pass on the final
netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - setup slack at SS (worst path)
     - +64.4 ps (``cfg_data[5]`` to ``u_loader.word[5]``)
     - +63.8 ps (the same path)
   * - hold slack at SS and FF
     - +7.1 ps
     - +7.1 ps
   * - cells, cell area
     - 10,983, 1,521.9 um2
     - 10,983, 1,521.9 um2
   * - wire length
     - 77,881 um
     - 77,899 um
   * - workload power at TT
     - 34.27 mW
     - 34.27 mW
   * - static IR drop, VDD_FAB, VDD_AON, VSS (the level's own)
     - 0.42%, 0.28%, 0.47%
     - 0.42%, 0.28%, 0.47%
   * - coverage, lines and branches
     - 99.5%, 99.4%
     - 99.5%, 99.4%
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The setup figure moved by 0.6 ps on a path that does not pass through the change; the cause was not
analysed.

The synchronizer's paths
------------------------

From the stage reports ``before.sync_*.txt`` (release 2.1's start, ``make VARIANT=metal metal-before``)
and ``final.sync_*.txt``, with the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Path
     - SS before, after
     - FF before, after
   * - first stage to second stage, setup
     - +3,847.0, +3,787.5 ps
     - +3,913.6, +3,887.5 ps
   * - first stage to second stage, hold
     - +67.1, +81.3 ps
     - +22.8, +29.4 ps
   * - synchronized reset to first stage, hold
     - +166.5 ps, gone
     - +75.1 ps, gone
   * - second stage to ``unanswered``, hold
     - +104.4, +104.6 ps
     - +43.0, +43.1 ps
   * - second stage to ``apb_pslverr``, setup
     - +1,825.8, +1,825.4 ps
     - +2,008.9, +2,008.8 ps

The second stage's data path is one inverter and 8.4 um of wire longer, which costs 60 ps of the
4 ns setup window and gives its hold 14 ps more. The reset paths into the synchronizer are gone with the
freed gates.

The synchronizer's module
-------------------------

The RTL patch first instanced the synchronizer through a wrapper around ``sync_2ff`` with its reset tied
off. The sign-off's ``equiv`` proved the changed netlist equal to that RTL's synthesis, but the project's
own equivalence check of the hand-off netlist against the RTL (``handoff-equiv``) ended without an
answer, because the wrapper's level renamed the two registers (``u_acknowledge_sync.u_sync.stage``
against the layout's ``u_acknowledge_sync.stage``):

.. code-block:: text

    FAIL build/grade_metal/handoff/cluster/cluster.v: exit 2, INCONCLUSIVE, 805 outputs and 2320 box pins
      compared, 0 differences, 34.4 s in the checker, 36 s in all
      why: no proof and no difference was found: no relation between the registers was found

Naming the resets for the checker did not help. A copy of the RTL whose synchronizer module holds its
own registers under ``sync_2ff``'s names was proved equivalent in 3.4 s, so the patch was changed to that
module (6df72f6), the level's synthesis and sign-off run again, and the check passes. The layout did not
change.

Bench cases
-----------

.. list-table::
   :header-rows: 1

   * - Case
     - Release 2.1's RTL
     - Release 2.2's RTL
     - Release 2.1's netlist
     - Release 2.2's netlist
   * - R11-5
     - fails: the first-cycle WAKE is accepted (``pslverr 0, expected 1``)
     - passes
     - fails, the same way
     - passes
   * - M-1
     - passes
     - passes
     - passes
     - passes

On release 2.1 the accepted WAKE is then lost, which the case does not report separately, since it
stops at the first failure. The RTL runs are ``make VARIANT=metal bench-metal`` (the sign-off bench, six
runs) and ``bench-metal-faults`` (release 2.1's RTL and two planted faults of the crossing); the netlist
runs are ``bench-metal-gates``, zero delay, with the kit's cell models. The sign-off's own gate-level
runs repeat the whole bench on the final netlist.

Own checks
----------

The own checks of release 2.1's cluster ran on release 2.2's layout, views and hand-off (``make VARIANT=metal
grade-pin-table-check grade-checks``), then release 2.2's own (``make VARIANT=metal metal-checks``). The
equivalence check first ended without an answer (section The synchronizer's module) and passed after the
patch was changed; every other check passed on the first run. The layout is the same in both.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - floorplan and scan targets, tile and cluster
     - pass; the cluster's on its final DEF, since release 2.2 has no placement of its own (47 items)
   * - flat timing of every hop class and the ports, every mode, SS and FF
     - pass; worst hold on the track inputs at FF +7.5 ps, as release 2.1; two planted constraints caught
   * - scan shift and capture through all ten chains, four-state reset, standby
     - pass; chains 4,737 (tiles), 1,992 and 60 flip-flops; 17 planted faults caught, two of them new
       (the first stage's data tied low or to its own output)
   * - ``pending`` after each reset (reset simulation)
     - known and 0 after power-up, ``apb_rst_n`` alone (3 periods, and over a raised acknowledge for 3
       periods and for 4 ns) and ``fab_rst_n`` alone; with fab_clk stopped 0 with no acknowledge high and 1
       over a held acknowledge; power-up with fab_clk stopped: 0 in the first access cycle, unknown 8
       cycles later (notes only, outside the contract)
   * - two-cluster boundary at 160 ps (SS) and 65 ps (FF) of skew
     - pass, worst hold +78.4 and +35.7 ps, as release 2.1; the planted skew fails
   * - SLVT share, IR drop with the levels added
     - SLVT 1.3% (tile), 2.0% (top); VDD_FAB 0.84%, VDD_AON 0.35%, VSS 0.86%
   * - supplies against the UPF, hand-off views and their consumer checks, Liberty
     - pass, with their planted faults
   * - equivalence of the hand-off netlists with the RTL
     - tile and cluster EQUIVALENT (the cluster in 1.8 s of the checker); the planted fault caught
   * - abstract against release 1.0's and release 2.1's, outline, pins and pin order
     - 0 differences against each; the planted faults caught
   * - bench cases on RTL and netlists
     - see section Bench cases
   * - spare check with the map
     - ``PASS spare check cluster: 8 of 8 items pass``; 12 planted faults fail exactly their items, and
       one negative control (a freed gate's output alone on a net) fails nothing; without the map the
       check fails on release 2.2's layout with M-2's lines (``spare_command_inv0/A is on _02030_``)
   * - GDS layers against release 2.1's
     - 9 layers, M1 to M5 and V1 to V4 (section Masks); 6 planted faults and 3 controls as expected

Masks
-----

``make VARIANT=metal gds-compare`` compared release 2.1's and 2.2's cluster GDS cell by cell and layer
by layer, and found nine layers changed, all in the routing stack:

.. code-block:: text

    19/0 M1 drawing: metal, 6 shapes and 32 instances changed, flat difference 6 polygons 0.0012 um2 (in cluster)
    20/0 M2 drawing: metal, 65 shapes and 79 instances changed, flat difference 34 polygons 0.2035 um2 (in cluster)
    21/0 V1 drawing: metal, 0 shapes and 32 instances changed, flat difference 31 polygons 0.0104 um2 (in cluster)
    25/0 V2 drawing: metal, 0 shapes and 47 instances changed, flat difference 47 polygons 0.0152 um2 (in cluster)
    30/0 M3 drawing: metal, 55 shapes and 85 instances changed, flat difference 40 polygons 0.3457 um2 (in cluster)
    35/0 V3 drawing: metal, 0 shapes and 38 instances changed, flat difference 38 polygons 0.0164 um2 (in cluster)
    40/0 M4 drawing: metal, 25 shapes and 44 instances changed, flat difference 20 polygons 1.0760 um2 (in cluster)
    45/0 V4 drawing: metal, 0 shapes and 6 instances changed, flat difference 6 polygons 0.0035 um2 (in cluster)
    50/0 M5 drawing: metal, 3 shapes and 6 instances changed, flat difference 3 polygons 0.0264 um2 (in cluster)
    PASS: 9 layers differ, all in the routing stack

Release 2.1's GDS compared with itself lists no layer. Of the planted copies of release 2.2's GDS, a poly
box at the top, an active box inside the inverter's definition, a fin box inside the tile's, a NAND2
moved one site at the top, an inverter moved inside the tile, and a box on a layer that the kit's map
does not name each fail on exactly their layers; the controls (an unchanged copy, an M3 box, a moved
via) pass.

What failed or went unchecked
-----------------------------

* The router's 2 loops on the routed nets are not counted by it, and were not looked at.
* The change's timing rests on the flow's and the sign-off's extraction; no path through the change is
  near a limit.
* Pulses of ``apb_rst_n`` shorter than 4 ns are outside the contract and are not simulated.
* ``ID`` is unchanged, so software cannot tell release 2.2 from release 2.1.
* Power-up with fab_clk stopped leaves ``pending`` unknown on release 2.2 (outside the contract, printed
  as notes by the reset simulation).
* Release 2.1's open items stay open (doc/release.rst, section Release 2.1).
