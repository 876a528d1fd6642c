Spare cells
===========

Release 2.1 is release 2.0 with spare cells in both levels. Both levels were laid out afresh from the
grade's sources and constraints with ``make VARIANT=spares`` into ``build/tile_spares`` and
``build/cluster_spares``, with one stage added after global placement (``flow/tile/spares.tcl``,
``flow/cluster/spares.tcl``). The figures below come from the whole sign-off runs with ``--record``
(runs ``spares-tile-record`` and ``spares-cluster-record``, on layouts of the flow of 3a7837a) and from
``make VARIANT=spares grade-pin-table-check grade-checks spares-checks`` on the same layouts (run
``spares-checks``), unless another run is named. Release 2.0's figures are those of its record runs.

First pass
----------

The spare stage placed 16 groups in the tile and 29 at the top, and both levels went to GDS without a
change of the flow's settings, each in a few minutes. The tile's run with ``--record`` gave
``SIGNOFF PASS tile_spares: 27 passed``, and the cluster's, with ``levels`` on the tile's run,
``SIGNOFF PASS cluster_spares: 29 passed``. The stage itself stopped twice on script errors (a sum of
widths taken as a string, and a unit's centre computed in database units as a float) before it placed
anything, once at each level.

Release 2.0 was rebuilt from the tree with the spare stage, first in the working tree and then from a
clean checkout of the release commit with releases 1.0 and 1.1 (run ``spares-rebuild-2.0``): every final
DEF is identical to its release run's (md5 df4434ef for the grade's tile, 17c2579f for its cluster).

Cells and places
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - tile cells, of them spares
     - 12,220
     - 12,521, 304
   * - tile cell area, utilization of its 5,080.8 um2 placed / final (50% planned at the floorplan)
     - 2,692.5 um2, 50.5% / 53.0%
     - 2,729.5 um2, 51.2% / 53.7%
   * - top cells, of them spares
     - 10,675
     - 10,983, 443
   * - top cell area
     - 1,477.7 um2
     - 1,521.9 um2
   * - SLVT share of cells, tile / top
     - 0.9% / 1.5%
     - 1.3% / 2.0%
   * - hold buffers, tile: scan links, write port and pointer inputs, in all
     - 135, 58, 193
     - 155, 56, 211
   * - hold buffers, top: track inputs, stream inputs, scan links, spine to tile, register to track
       output, other, in all
     - 1,515, 32, 52, 3, 0, 6, 1,608
     - 1,232, 53, 94, 9, 9, 3, 1,400
   * - clock tree leaves of fab_clk (ungated flip-flops and clock gates), tile / top
     - 705 / 558
     - 737 / 610
   * - clock tree leaves of apb_clk, top
     - 58
     - 64
   * - fab_clk insertion delay to the top's registers, SS / TT / FF
     - 420 / 301 / 232 ps
     - 462 / 329 / 252 ps
   * - apb_clk insertion delay, SS / TT / FF
     - 95 / 66 / 50 ps
     - 102 / 70 / 53 ps
   * - tile's own fab_clk insertion delay, SS
     - 204 ps
     - 203 ps
   * - chains: tile, 8, 9 (flip-flops)
     - 4,705, 1,953, 54
     - 4,737, 1,992, 60
   * - longest chain's load at 100 MHz
     - 47.05 us
     - 47.37 us

The spares are 35.0 um2 in the tile and 52.4 um2 at the top, against the plan's 30 and 45 um2, because
the gates are x1 rather than the fractional drives, which the flow bars. The tile's final utilization
is 53.7%, as planned. The top has 208 fewer hold buffers than release 2.0, mostly on the track inputs,
and 42 more on scan links, where its 45 scan spares joined chains 8 and 9. The cause of the smaller count
on the track inputs was not analysed. Insertion delays are the sign-off's mean clock arrival at each
level's registers. The top's fab_clk tree has 52 more leaves, some of them in the bands, and its
insertion delay grew by 42 ps at SS; the tree's depth was not compared.

The pictures are the final layouts of the record runs, drawn by ``make VARIANT=spares spares-pictures``
without the supply mesh, with each group outlined (band groups in magenta). Four full groups overlap in
the west half of the spine, beside the crossings and the loader, and the group planned at the keep-out
sits west of it.

.. image:: ../doc/images/tile_spares.png
   :width: 45%

.. image:: ../doc/images/cluster_spares.png
   :width: 90%

Spare check
~~~~~~~~~~~

``scripts/spare_check.py`` reads each final DEF. Every item passed at both levels. Of the 12 planted
cases a level, 11 are faults and each failed exactly its own item; the twelfth (a spare flip-flop
resized within its kind) is a negative control and failed nothing, as it should. The count of 12 in the
lines below includes it; the case files now mark it as a control, and the check counts it apart.

.. code-block:: text

    tile:    16 groups, 304 cells; 512 inputs tied; 272 outputs unloaded
             chain scan_in to scan_out: 4737 flip-flops, 32 of them spares
    cluster: 29 groups, 443 cells; 725 inputs tied; 385 outputs unloaded
             chain 8: 1992 flip-flops, 39 of them spares; chain 9: 60 flip-flops, 6 of them spares
             13 asynchronously reset spares off the chains with data, reset and set tied

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Worst distance to a group with each kind of cell
     - Bound
   * - tile, all cells
     - 12,217
     - 12.5 um
     - 13 um
   * - tile, ``u_control``
     - 97
     - 11.3 um
     - 13 um
   * - power controller
     - 85
     - 18.1 um (its registers beside the bands)
     - 25 um
   * - command crossing, status crossing, APB slave
     - 10, 84, 6
     - 11.2, 10.9, 1.7 um
     - 25 um
   * - configuration loader, sequencer
     - 65, 26
     - 12.9, 10.9 um
     - 25 um
   * - other spine cells
     - 2,397
     - 22.3 um
     - 25 um
   * - band cells, to a band group
     - 7,867
     - 37.0 um
     - 40 um

The asynchronously reset spares are in the power controller's group and the band groups only, so a
spine cell can be up to 98 um from one, and a band cell up to 101 um from a group with an AOI22, OAI22,
XOR2 or x4 buffer. Neither is bounded.

Timing, power and IR
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - tile setup and hold slack (sign-off)
     - +33.8 ps, +12.2 ps
     - +32.8 ps, +11.2 ps
   * - top setup and hold slack (sign-off)
     - +33.5 ps, +11.2 ps
     - +64.4 ps, +7.1 ps
   * - top's worst setup path
     - power controller, ``timer[6]`` to ``timer[10]``
     - ``cfg_data[5]`` to ``u_loader.word[5]``
   * - power controller's timer path (flow extraction, SS)
     - +21.3 ps
     - +188.7 ps
   * - flat timing, func SS setup: register, inputs, outputs
     - +21.3, +72.5, +78.8 ps
     - +103.2, +63.3, +98.3 ps
   * - flat timing, func FF hold: register, abutment, spine, band to tile, tile to band, inputs, outputs
     - +11.3, +90.2, +109.3, +62.9, +50.1, +20.0, +28.8 ps
     - +9.8, +86.7, +102.9, +54.9, +46.2, +7.5, +28.1 ps
   * - power, workload run at TT, tile / cluster with eight tiles
     - 3.47 / 33.4 mW
     - 3.54 / 34.3 mW
   * - top's leakage at TT, which alone stays on in standby
     - 5.98 uW
     - 6.12 uW
   * - static IR drop at 1.25 times the peak run, levels added
     - VDD_FAB 0.71%, VDD_AON 0.33%, VSS 0.75%
     - VDD_FAB 0.84%, VDD_AON 0.35%, VSS 0.86%

The top's worst path of release 2.0, the power controller's next-state logic, has 167 ps more slack in
the flow's own extraction of the spare layout: its data arrive 115 ps earlier and its required time is
52 ps later. The two layouts' paths were not compared cell by cell. The top's sign-off setup figure is now an input budget (``cfg_data`` into the configuration
loader). Flat hold on the track inputs at FF fell from +20.0 to +7.5 ps, with 283 fewer hold buffers on
those inputs. It stays positive.

Own checks
----------

``make VARIANT=spares grade-pin-table-check grade-checks spares-checks`` (run ``spares-checks``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan targets, both levels
     - pass
   * - flat timing, every hop class and the ports, every mode, SS and FF
     - pass; both planted faults caught
   * - scan shift and capture through all ten chains from standby, four-state reset of both levels,
       standby simulation, on the routed netlists at 833 ps, with the grade's patched models
     - pass (tile chains 4,737, chain 8 1,992, chain 9 60 flip-flops; VDD_FAB on 1,093 cycles after
       ``test_mode`` rises); 15 planted faults caught, among them the grade's model replaced by one that
       cannot take the quiet wait
   * - two-cluster boundary check at 160 ps (SS) and 65 ps (FF), from the views and from the hand-off
     - pass, worst hold +78.4 ps (SS) and +35.7 ps (FF), worst setup +130.9 ps, largest skew that keeps
       the views' margin 193 ps (SS) and 75 ps (FF); release 2.0: +58.5, +31.0, +132.4 ps, 173 and
       71 ps; a planted skew fails
   * - SLVT and IR at 1.25 times the peak run, levels added
     - SLVT 1.3% of the tile's cells, 2.0% of the top's; VDD_FAB 0.84%, VDD_AON 0.35%, VSS 0.86%;
       a planted report fails
   * - supplies against the UPF
     - pass, every top cell with the spares on VDD_AON and the tiles on VDD_FAB; three planted faults
       caught
   * - hand-off LEF and GDS, bumps, equivalence of both final netlists with the grade's RTL, Liberty
       views against sign-off
     - pass: LEF and GDS with bumps (15 planted faults caught), both final netlists equivalent to the
       grade's RTL with scan off (a planted fault caught), 95 Liberty items (two planted faults
       caught)
   * - each level's abstract against release 1.0's: outline, pins and pin order
     - tile and cluster 0 differences; five planted faults caught
   * - west-edge pin table against release 1.0's final DEF
     - 145 ports as release 1.0 places them
   * - spare check, both levels
     - pass; 11 planted faults a level caught, and a negative control passed

Metal-only trial
----------------

``make VARIANT=spares spare-trial-frozen`` (run ``spares-trial``) copies each level's routed database to
``build/spare_trial``, moves one spare inverter's input from its tie net to a real net, reroutes only the
two nets whose pins changed with every other net held as special wiring (``flow/spares/trial.tcl``),
writes the DEF and GDS, and runs the sign-off's frozen check against the routed start
(``signoff/trial_tile.toml``, ``signoff/trial_cluster.toml``). The keep list is base layers, pins, pin
order, outline, ports, placement, clock tree, logic and netlist, with the spare inverter as the one
netlist exception, and at the top the supply mesh's layers M8, M9, V7 and V8. The layouts are scratch
and were discarded.

.. list-table::
   :header-rows: 1

   * - Level
     - Change
     - Nets rerouted (pins, wire before and after)
     - Frozen check
   * - tile
     - ``spare_t22_inv0`` A from ``spare_t22_zero`` to ``_07152_``, the D net of
       ``g_side[0].g_track[5].u_mux.g_slot[2].value[6]``
     - ``_07152_`` 6 to 7 pins, 44.2 to 45.1 um; ``spare_t22_zero`` 31 to 30 pins, 6.9 to 6.8 um
     - ``PASS frozen 10 of 10 items passed``, cells added, removed, resized and moved 0,
       nets_rerouted 2
   * - cluster
     - ``spare_command_inv0`` A from ``spare_command_zero`` to ``_07675_``, the D net of
       ``u_command_crossing.u_acknowledge_sync.stage``
     - ``_07675_`` 2 to 3 pins, 0.3 to 7.5 um; ``spare_command_zero`` 31 to 30 pins, 10.6 to 10.9 um
     - ``PASS frozen 14 of 14 items passed``, the same figures

The same target passed alike on a clean checkout of the release commit, after its release run. The
router's own check of each result found no violation and no antenna. The routing took 2.6 s in the
tile and 7.6 s at the top, and the whole trial with both GDS merges and both frozen checks about three
minutes. The trial's inverter output is left open. It is not release 2.2's change, which the
Specification maps in section Spare cells.

Not checked or weaker than it looks
-----------------------------------

* The trial ran only the frozen check. Timing, DRC, LVS and equivalence of the trial layouts were not
  run, and the 7 um of wire and the new load on the synchronizer's D net were not timed.
* The wiring check of the trial counts one more M1 loop on ``spare_command_zero`` than the start, whose
  spare tie nets already hold 10 such loops. The router does not count them as violations.
* The kit's FF Liberty passes by the A to Y arc of XOR2x1 and XOR2x2 (the flow's warning STA-1122 in
  both levels' final reports), so a change that uses a spare XOR2 must check its timing at FF by other
  means.
* Release 2.2's change (R11-5) is mapped on names only. Its bench case and its layout are not part of
  release 2.1.
* Flat hold on the top's track inputs at FF is +7.5 ps, the smallest of the three releases of the grade
  and of release 1.0 (+9.6 ps).
