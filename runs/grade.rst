The 1.2 GHz grade
=================

Release 2.0 is the cluster with fab_clk at 0.833 ns. It starts from release 1.1's sources, takes two
patches (``grade/1200/``), and is laid out afresh at both levels with the flow of releases 1.0 and 1.1,
run with ``GRADE=1200`` into ``build/tile_1200`` and ``build/cluster_1200``. The figures below come from
the whole sign-off runs with ``--record`` (runs ``grade-tile-record`` on the tree of a0ef3ab and
``grade-cluster-record`` on the tree of 0c76681, both commits of the grade's flow), and from the flow's
own extraction of the same layouts where a class is named, unless another run is named. Release 1.0's
figures are those of its release run (``release-1.0``) at 0.909 ns.

Sources and constraints
-----------------------

.. list-table::
   :header-rows: 1

   * - Patch
     - Change
     - Asked for by
   * - ``grade/1200/rtl/01-quiet-wait.patch``
     - The power controller's quiet wait after a fab_clk reset becomes the parameter ``QUIET_CYCLES``
       (1,024 by default), and the cluster sets 1,117. The timer grows from 10 to 11 bits.
     - The regulator's 0.91 us answer, 1,092 cycles at 0.833 ns (design review G-4). No timing report.
   * - ``grade/1200/tb.patch``
     - The bench's quiet wait as ``+quiet_cycles``, the regulator model's answer in ns, and a request cut
       by a fab_clk reset answered at 0.91 us (Verification, Release 2.0).
     - G-4

No timing report of the grade asked for another change of the RTL: every path class is positive on
the grade's placed and routed layouts (below). The constraints of every mode are written from the
1.1 GHz grade's by ``scripts/grade_constraints.py`` and differ in the period (833 ps, and every bound of
one period) and the hop split (receiver 606 ps, tile scan output 506 ps).

First pass
----------

The tile reached GDS in under a minute. A sign-off run of its timing groups failed one item::

    FAIL  electrical   12 of 13 items passed, 75 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: trk_w_in[49], trk_w_in[59]

Placement's setup repair had taken out the port buffers of the two inputs and hung a repair buffer and
a select gate on each port. The flow now runs ``buffer_ports -inputs`` after that repair, which buffers
exactly the ports left bare (two here, none in release 1.0's tile, whose final DEF stayed the same).
The tile's next run passed every timing check, and its whole run with ``--record`` gave
``SIGNOFF PASS tile_1200: 27 passed``.

The cluster's first layout passed its whole sign-off run (29 checks, setup +69.4 ps at
``cfg_data[26]``, hold +5.9 ps), but the grade's own abstract check found 145 west-edge ports at other
places than in release 1.0: the pin placer chooses their places from the netlist, which the grade
changes. The flow now places these ports from a table of release 1.0's places (``flow/cluster/west_pins.csv``,
written from its final DEF by ``scripts/pin_table.py``) when the grade is not 1.1 GHz. The second
layout keeps every pin and passed its whole run with ``--record``:
``SIGNOFF PASS cluster_1200: 29 passed``. Its worst path moved back into the power controller.

Path classes
------------

Setup at SS in functional mode. Sign-off figures are from the record runs (release 1.0's from
``release-1.0``); placed and routed figures from the flow's extraction of each layout. Release 1.1 has
release 1.0's tile, and its cluster differs by the ECO's 17 cells in the command crossing: its worst
path is the same, ``timer[6]`` to ``timer[3]`` at +63.2 ps (``release-1.1``), and its other classes are
release 1.0's.

.. list-table::
   :header-rows: 1

   * - Class
     - Releases 1.0 and 1.1, 0.909 ns
     - Grade, 0.833 ns
   * - tile, track output (sender, 200 ps), worst of the tile
     - +36.2 (sign-off)
     - +33.8 (sign-off)
   * - tile, side-group resets through the select (G-1), placed / routed
     - +184.1 / +142.1
     - +129.1 / +105.6
   * - tile, write-port reset, placed / routed
     - +263.7 / +184.3
     - +170.5 / +149.6
   * - tile, hold
     - +13.4
     - +12.2
   * - top, power controller next-state logic to the timer (G-2), worst of the top
     - +63.4, +63.2 in release 1.1 (sign-off, ``timer[6]`` to ``timer[3]``)
     - +33.5 (sign-off, ``timer[6]`` to ``timer[10]``)
   * - top, power controller registers to tile resets / band clock-gate enables / clamps, routed
     - above +63.4 (sign-off)
     - +378.8 / +255.2 / +245.3
   * - top, configuration stream input (455 ps), routed
     - above +63.4 (sign-off)
     - +72.5
   * - top, track inputs behind their delay cells (360 ps), routed
     - +191.7
     - +128.7
   * - top, hold
     - +9.4
     - +11.2

The top's worst path is the same logic in both grades::

    release 1.0   u_power.timer[6]/CLK 0.4562   D 1.1942   capture CLK 1.3089   CRPR 0.0123   slack 0.0634
    grade         u_power.timer[6]/CLK 0.4424   D 1.1743   capture CLK 1.2230   CRPR 0.0458   slack 0.0335

Its data path takes 738 and 732 ps through 15 cells: the timer's compare with its last values, the next
state, the timer's clear and its multiplexer, all in the power controller's corner of the spine. Its
16 nets are 18 um long in all, on M1 to M4 (the longest, 5.5 um, is the clear's fan-out to 12 loads),
so the path is cell delay and not wire. The
grade loses 30 ps rather than the 76 ps of the period because its launch and capture leaves share
more of the tree (reconvergence credit 46 ps against 12). The plan's estimate of -13 ps took the
whole 76 ps off. The path meets and is not retimed; it is the grade's smallest setup margin at the top.

Cells, area and power
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Grade
   * - tile cells, cell area
     - 12,193, 2,687.5 um2
     - 12,220, 2,692.5 um2
   * - tile utilization of its 5,080.8 um2 (50% planned at the floorplan), placed / final
     - 50.5% / 52.9%
     - 50.5% / 53.0%
   * - top cells, cell area
     - 11,139, 1,514.2 um2
     - 10,675, 1,477.7 um2
   * - SLVT share, tile / top
     - 1.1% / 1.1%
     - 0.9% / 1.5%
   * - hold buffers, tile: scan links, write port and pointer inputs, in all
     - 144, 55, 199
     - 135, 58, 193
   * - hold buffers, top: track inputs, stream inputs, scan links, spine to tile, other, in all
     - 1,378, 5, 74, 4, 2, 1,463
     - 1,515, 32, 52, 3, 6, 1,608
   * - power, workload run at TT, tile / cluster with eight tiles
     - 3.22 / 31.0 mW
     - 3.47 / 33.4 mW
   * - coverage, lines and branches, tile / cluster
     - 100, 100 / 99.4, 99.4%
     - 100, 100 / 99.5, 99.4%
   * - mutants caught, all and control, both levels
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

Power grows with the clock, 8% at both levels. The top's hold buffers grow by 145, nearly all on the
track inputs: at the grade's layout the track inputs' minimum of 0 ps counts from a mean arrival over a
different tree, and repair gives each input between one and three buffers behind its delay cell. The
survivor of the mutants is the select decoder's reset term at both levels, as in release 1.0.

Own checks
----------

``make GRADE=1200 grade-handoff grade-pin-table-check grade-checks`` ran on the record runs' layouts
(run ``grade-checks``): 21 steps and the pin table's check, 21 passed, 0 failed, in about 14 minutes.
Each check is the project's own check of releases 1.0 and 1.1, taking the grade's views, constraints and
figures, and each was seen to fail on its planted faults in the same run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the grade
   * - floorplan and scan targets, both levels
     - pass
   * - flat timing, every hop class and the ports, every mode, SS and FF
     - pass; func SS setup: register +21.3, abutment +185.6, spine +209.4, band to tile +275.7, tile to band
       +471.0, inputs +72.5, outputs +78.8 ps; func FF hold: register +11.3, abutment +90.2, spine +109.3,
       band to tile +62.9, tile to band +50.1, inputs +20.0, outputs +28.8 ps; both planted faults caught
   * - scan shift and capture through all ten chains from standby, four-state reset of both levels,
       standby simulation, on the routed netlists at 833 ps
     - pass (67 checks in the cluster's scan test; VDD_FAB on 1,093 cycles after ``test_mode`` rises);
       14 planted faults caught, among them a first shift 1,092 cycles after ``test_mode``
   * - two-cluster boundary check at 160 ps (SS) and 65 ps (FF), from the grade's views and from its
       hand-off
     - pass, worst hold +58.5 ps (SS) and +31.0 ps (FF), worst setup +132.4 ps; a planted skew fails
   * - SLVT and IR at 1.25 times the peak run, levels added
     - SLVT 0.9% (tile), 1.5% (top); VDD_FAB 0.71%, VDD_AON 0.33%, VSS 0.75%
   * - supplies against the UPF
     - pass, with three planted faults caught
   * - hand-off LEF and GDS, bumps
     - pass, with 15 planted faults caught
   * - netlist equivalence of both final netlists with the grade's RTL
     - pass, with planted faults caught
   * - Liberty views against sign-off
     - pass (95 items), with two planted faults caught
   * - each level's abstract against release 1.0's: outline, pins and pin order
     - tile and cluster 0 differences; five planted faults caught at each level
   * - west-edge pin table against release 1.0's final DEF
     - 145 ports as release 1.0 places them

The flat hold figure on the track inputs at FF, +20.0 ps, is the grade's smallest margin of that kind
(release 1.0: +9.6 ps). The register-to-register setup figure of flat timing, +21.3 ps, is the power
controller's timer path with the flow's extraction, which the sign-off gives as +33.5 ps.

Release 1.1 from the same tree
------------------------------

``make eco-release`` ran on a clean checkout of c7421b7, which holds the grade's flow, constraints and
own-check scripts, with an empty home folder (run ``release-1.1-rebuild``). Release 1.0's tile and
cluster and release 1.1's ECO were rebuilt, and their final DEFs are identical byte for byte to those of
release 1.1's record and release runs (tile c330140d, cluster ba655a36, ECO 1eabca75 by MD5). Both
sign-off runs gave SIGNOFF PASS with the release bars (tile 28 checks, ``cluster_eco`` 31, record checks
17 of 17 and 18 of 18), and the 16 own and hand-off checks of release 1.1 passed, in 41 minutes with the
grade's release run beside it on the machine.

Not checked, or weaker than it looks
------------------------------------

* The top's smallest setup margin is +33.5 ps in the power controller's next-state logic, 30 ps less
  than release 1.0's, and it follows the clock tree's sharing of the timer's leaves rather than the
  logic. It was not retimed.
* The top carries 1,608 hold buffers, 145 more than release 1.0.
* The gate-level benches of the own checks run release 1.0's model with the grade's quiet wait written
  into a copy, not the grade's patched model.
