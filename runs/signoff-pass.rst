Sign-off pass
=============

Both levels were judged again by whole sign-off runs on the tree of commit 3d71066, the tile first and
then the cluster, each with ``--record``. The layouts are those of the first passes, with the cluster
rebuilt after the row chains' scan outputs were gated with ``test_mode``. Both runs end in SIGNOFF PASS.

What changed since the first passes
-----------------------------------

The first passes failed only in the checks that run the testbench. Three causes were found and fixed.

The bench's model still applied a power command after an apb_clk reset once the fab_clk side had seen
its request, while the RTL drops every command it has not yet applied. The interface was settled on
the RTL's rule, which leaves the fab_clk side with no hidden copy of a command, and the model followed.

Gate simulation from random starts failed the quiet-wait check in two of four starts:

.. code-block:: text

    fail synth/test=workload: fails from seed2, seed3, ones: BENCH FAIL, after: 952.268 ns cycle 1047:
    FAIL pwr_fab_req at the end of the quiet wait is 0, expected 1

Before the first clock edge, a random start can leave the request flip-flop high, since the
synchronized reset shows no falling edge when it starts low. The regulator model took that as a
request, acknowledged 20 cycles later and so restarted the controller's 1,024-cycle quiet wait. The
bench now drives both resets with a falling edge at 100 ps and steps the regulator from the second cycle
on. The RTL was not changed: in silicon the asynchronous reset acts on the level.

The first whole tile run could not build the bench (an earlier version compiled to one very large
function). The present bench builds in about a minute and runs its five runs in 11.4 s.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Cluster
   * - verdict
     - PASS, 27 checks
     - PASS, 29 checks
   * - setup, func, SS (ps)
     - +32.7
     - +119.6
   * - hold, func, FF (ps)
     - +9.8
     - +10.3
   * - clock skew, latency at SS (ps)
     - 14, 207
     - 22, 425
   * - power, workload at TT (mW)
     - 3.26
     - 32.3 (26.1 of it in the tiles)
   * - worst static drop at 1 x (%)
     - 0.21 (VSS)
     - 0.40 (VSS)
   * - coverage, lines and branches (%)
     - 100, 100
     - 99.4, 99.4
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 19 of 20
   * - placed cells, cell area (um2)
     - 13,296, 2,766.3
     - 12,288, 1,621.7
   * - sign-off run time
     - 9 min
     - 12 min

The cluster's two uncovered lines are the default item of the power controller's state decode, which
no input reaches. The project's own checks pass on the same layouts: ``make flat-timing`` (register to
register setup +127.6 ps at SS, hold +10.2 ps at FF), ``make sim-gates``, ``make sim-faults`` (11 of 11
planted faults caught), ``make measure-targets`` (VDD_FAB 0.73%, VDD_AON 0.36%, VSS 0.77% at 1.25
times the peak run's power, levels added) and both floorplan checks.

RTL changes after the first synthesis
-------------------------------------

Each change below was asked for by a report or a failing run, and each is in the frozen RTL.

.. list-table::
   :header-rows: 1

   * - Change
     - Asked for by
   * - The APB decode loads on every setup cycle and has no reset, so a transfer whose setup cycle
       falls in the last cycle of an apb_clk reset completes after it.
     - Bench run ``resets``: "a CMD write that completes in the first apb_clk cycle after apb_rst_n is
       released gets pslverr 0 but is never applied".
   * - The row chains' ``scan_out`` bits are gated with ``test_mode``, as the always-on chains' are.
     - The cluster's first pass: the stitched chains drove ``scan_out`` ports that the RTL ties low,
       which failed gatesim, power and ir.
   * - A run word accepted on the edge at which the power state leaves on is dropped.
     - The RTL's own review of the interface: the run request would otherwise be set again after
       standby had cleared it.

Repeat from a clean checkout
----------------------------

``make signoff`` was run in a fresh clone of commit 97b4f38 with an empty build folder. It rebuilt both
levels from the RTL to GDS and views, gave SIGNOFF PASS at both levels with the ``record`` check
holding every figure within 2% of runs/signoff.csv, and passed all nine of the project's own checks,
in 25 minutes on this machine. The same clone ran ``make ci`` in 11 minutes, 12 steps passed.
