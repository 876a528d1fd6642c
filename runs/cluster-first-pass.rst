Cluster first pass
==================

The cluster top was taken from its synthesized netlist to GDS on the tile's hand-off views
(``build/tile/views``, 71.28 um side, 12 contexts) and judged by a whole sign-off run. The outline
is 300 x 200 um with east and west bands of 7.44 um, north and south bands of 10 um and a spine of
37.44 um, as ``flow/plan.tcl`` gives it.

Flow
----

The stages are make targets of ``flow/cluster/cluster.mk``, each with a saved database, run from
the project's root:

.. code-block:: sh

    make cluster-place          # floorplan and scan swap, global placement, stitching, repair
    make cluster-cts            # clock trees, tile delay chains, repair after the tree
    make cluster-global-route
    make cluster-route          # detailed route on eight threads, repair on extracted wires
    make cluster-final          # delay chains sized on the routed wires, fill, final database
    make cluster-gds            # build/cluster/final.gds with the tile's GDS
    make cluster-views          # LEF, netlist, SDC, and Liberty and SPEF of each corner

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Wall time (s)
   * - floorplan and scan swap
     - ``floorplan.tcl``
     - 1.1
   * - global placement
     - ``global.tcl``
     - 2.9
   * - chain stitching
     - ``scan.tcl``
     - 0.5
   * - port buffers, repair, detailed placement
     - ``place.tcl``
     - 3.5
   * - clock trees and tile delay chains
     - ``cts.tcl``
     - 10.1
   * - repair after the tree
     - ``repair.tcl``
     - 7.2
   * - global route
     - ``global_route.tcl``
     - 2.1
   * - detailed route and routed repair
     - ``route.tcl``
     - 7.9
   * - delay chains on the routed wires
     - ``tune.tcl``
     - 4.9
   * - fill and final database
     - ``final.tcl``
     - 3.3
   * - GDS
     - ``stream.py``
     - 16.4
   * - views
     - ``views.tcl``, ``view_corner.tcl``
     - 8.0

Figures per stage
-----------------

Setup slack is at SS and hold slack the worse of SS and FF, both with 5% derates and the SDC's
uncertainty. Placement is timed on ideal clocks, the later stages on the built trees. Cells
exclude taps, fill and the tiles, as sign-off counts them. The top was estimated at 13,000 cells.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Cells
     - Cell area (um2)
     - SLVT cells
   * - placement
     - +128.6
     - 0
     - +8.2
     - 9,057
     - 1,300.8
     - 0.2%
   * - repair after the tree
     - +85.9
     - 0
     - +7.1
     - 11,608
     - 1,558.4
     - 0.4%
   * - global route
     - +99.2
     - 0
     - -2.0
     - 11,608
     - 1,558.4
     - 0.4%
   * - final (extracted)
     - +99.2
     - 0
     - +9.9
     - 12,440
     - 1,628.8
     - 0.6%

Global routing ends with no overflow on M2 to M7, at 3.9% of the tracks. The tightest spot lies on
the north edge of the keep-out, at 80% of what detailed routing can fill. The hold misses of the
global route (2 ps at FF) are mended by the repair on the routed wires. Detailed routing ends with
no violation, and the final check of the router's rules finds none.

Scan
----

The floorplan swaps 2,004 functional flops for their scan twins. The 49 flops with asynchronous
reset (four reset synchronizers and the power controller's outputs) stay as they are. Chain 2 holds
the 1,952 fab_clk flops and chain 3 the 52 apb_clk flops. Each chain follows a tour from its
``scan_in`` port on the west edge round the spine and the bands and back, and every synchronizer's
second stage follows its first stage. The chain's end reaches ``scan_out`` through an AND gate with
``test_mode``, so that ``scan_out[3:2]`` stay low in functional operation as the RTL ties them.
``scan_en`` is buffered by repair as a tree 17 buffers deep.

Clock trees and boundary skew
-----------------------------

The fab_clk tree is built from the west port with a skew bound of 20 ps, and the tree builder
balances the top's registers against the tiles' registers through the clock tree delay of the tile
views. That leaves the band registers level with the tiles' registers or up to 50 to 60 ps later at
SS, so a chain of BUFx2 cells ahead of each tile clock gate delays the tile. At the tree each chain
takes the length (one to five) that gives the most margin, in LVT cells, and on the routed wires
each chain is sized again among RVT, LVT and SLVT cells of the same footprint, which needs no new
routing.

The check compares the late clock arrival at the outgoing registers of each band segment with the
tile that feeds it: the segment's latest register must come no later than the tile's earliest
register, and its earliest register no more than the limit before the tile's latest, both taken
from the tile's pin and its min and max clock tree path at the pin's slew.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS lag (ps)
     - SS lead (ps), limit 100
     - FF lag (ps)
     - FF lead (ps), limit 50
   * - repair after the tree
     - -20.2
     - 81.7
     - -9.7
     - 42.1
   * - global route
     - -22.7
     - 90.0
     - -9.9
     - 46.7
   * - final (extracted)
     - -24.1
     - 82.6
     - -14.7
     - 46.6

On the routed wires most chains end in SLVT cells, the fast end of their range, with margins of
3.4 to 13.8 ps. The tree stage picks the lengths (three cells, four for ``u_tile_1_2``) by LVT
estimates, and the routed layout wants the tiles a little earlier than those.

The apb_clk tree is built from the same port side and stays in the west part of the spine, where
placement puts the APB slave.

Hold
----

Hold repair adds 2,657 buffers after the tree and 832 on the routed wires, 3,489 in all. Of these,
2,597 sit on the 768 incoming track paths, three to four a bit. A track input has a minimum input
delay of 0 from the mean clock arrival, and the band registers are clocked as late as the tiles'
registers (a mean of 240 ps at FF), so the 5% derates alone open some 25 ps between the port's
reference and the capturing register.

Sign-off
--------

Between layouts the timing checks (slack, electrical, clocks, sdc, constrained, exceptions) ran
alone. The first of them failed ``electrical`` on a port without a buffer:

.. code-block:: text

    fail port_buffers: 1 ports meet logic with no buffer or pad between: apb_pwrite

Global placement had buffered ``apb_pwrite``, so ``buffer_ports`` passed it by, and setup repair
then took that buffer out. Placement now buffers the inputs a second time after repair, and marks
every port's buffer so that later repairs keep it, since the repair after the tree took out the
buffer of ``pwr_fab_ack`` in the same way in a later run.

The first whole run failed ``lvs``, ``drc``, ``parasitics``, ``gatesim``, ``power`` and ``ir`` on
the layout as well:

.. code-block:: text

    fail gds/cells: 8 cells differ between the GDS and the database: u_tile_1_0 (tile) is not at its
      place in the GDS, ... only the GDS has a tile at 78.732 10.008 um and 3 more
    fail SS: 768 of 15197 loaded nets have no or partial parasitics (unrouted or open?): ...
    fail final/test=workload: ... MISMATCH scan_out[2] dut ...0001 model ...0000

The DEF reader had flipped each tile of the mirrored row about its origin instead of its outline,
a tile height below its place, so the GDS merge now places every tile again from the DEF. The 768
nets between abutted tiles have no wire, since their pins meet, and now get one from pin to pin,
inside both pins. The stitched chains drove ``scan_out[3:2]`` in functional operation, where the
RTL ties them low, and now reach the ports through an AND gate with ``test_mode``.

The last whole run, on the layout of the tables above, which includes the edit of
``rtl/cluster/apb_slave.sv`` that was in the work tree at the time:

.. code-block:: text

    SIGNOFF FAIL cluster (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim,
      levels, record; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS
     - +110.2 ps
   * - hold slack, FF
     - +9.0 ps
   * - clock skew, port skew
     - 17.3 ps, 8.9 ps
   * - fab_clk latency at SS
     - 420.8 ps
   * - clock slew
     - 24.8 ps
   * - placed cells, cell area
     - 12,440, 1,628.8 um2
   * - utilization with the tiles
     - 71.4%
   * - signal wire
     - 77,307 um
   * - router violations, DRC markers
     - 0, 0
   * - power of the top (tiles not counted)
     - 6.28 mW
   * - static drop
     - 0.31% (2.2 mV)

The failing checks:

.. code-block:: text

    fail run/test=stoprun: BENCH FAIL, after: 0.000 ns cycle 0: FAIL unknown test stoprun
    fail run/test=resets: BENCH FAIL, after: 3919.699 ns cycle 4311: MISMATCH cfg_ready
      dut ...0001 model ...0000
    fail run/test=errors: BENCH FAIL, ... (the log: FAIL unknown test errors)
    error run: with no mutant on, run test=stoprun of cluster_tb does not pass on the RTL as Yosys
      reads it
    fail synth/test=stoprun, synth/test=resets, synth/test=errors, and the same three on final
    fail tile: no run of its own has judged this GDS; see 'signoff help levels'
    error run: runs/signoff.csv has no row for cluster: run once with --record, and commit it

``bench``, ``coverage``, ``mutants`` and ``gatesim`` fail on the same three tests, on the RTL as on
the synthesized and the final netlist, so they are no fault of the layout. Two of them are unknown
to the bench that was in the work tree during the run, and ``resets`` failed on the RTL in every
run. The other tests pass on the final netlist. ``levels`` fails because the tile's GDS was streamed
again after the tile's last whole run, so the GDS that this top includes has not
been judged at its own level. ``record`` needs a row of ``runs/signoff.csv``.

Open items
----------

* The tile's whole run on its current GDS, for ``levels``.
* The bench's tests ``resets``, ``stoprun`` and ``errors``, on the RTL.
* The hold buffers on the track inputs, over a quarter of the top's cells, follow from the minimum
  input delay of 0. A minimum input delay of the sending cluster's clock to output would spare most.
* The tile delay chains end at their fast end on the routed wires. Lengths picked at the tree by
  RVT estimates would leave room on both sides.
* ``scan_en`` has a deep repair tree rather than a balanced one. Sign-off holds it constant in every
  mode, so only its slew is judged.
