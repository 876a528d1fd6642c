Release 1.0
===========

Release 1.0 is commit 8124c22. ``make release`` was run on a clean checkout of it, with an empty home
folder: both levels were built from the committed files to GDS and their views, each level was judged
by a whole sign-off run with the release bars, and the project's own checks and the hand-off's checks
ran on the same layouts.

.. code-block:: text

    SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    20 passed, 0 failed
    real    35m13.152s

Both verdicts are SIGNOFF PASS with nothing open. The release bars compare each level's figures with
the record in runs/signoff.csv, written by the closure runs on the tree of commit b8c1ddb, and every
figure agreed, since the flow rebuilt the same layouts: setup +36.2 and +63.4 ps, hold +13.4 and
+9.4 ps, 2,687.5 and 1,514.2 um2 of cells, 3.22 and 31.0 mW.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (the slowest check of a sign-off run gives its length)
   * - tile from synthesis to GDS and views
     - built
     - not timed alone
   * - tile sign-off with the release bars
     - SIGNOFF PASS, 28 checks, record check 17 of 17
     - 490 s
   * - cluster from synthesis to GDS and views
     - built
     - not timed alone
   * - cluster sign-off with the release bars
     - SIGNOFF PASS, 30 checks, record check 18 of 18
     - 743 s
   * - floorplan and scan checks, with planted faults
     - pass
     - 14 s
   * - flat timing, with planted faults
     - pass
     - 45 s
   * - two-cluster boundary check, with a planted skew
     - pass
     - 8 s
   * - scan, reset and standby simulations
     - pass
     - 26 s
   * - their planted faults
     - 13 of 13 caught
     - 395 s
   * - SLVT and IR at 1.25 times the peak power, with a planted drop
     - pass
     - 27 s
   * - hand-off: LEF and GDS, bumps, with planted faults
     - pass
     - 32 s
   * - hand-off: netlist equivalence, with planted faults
     - pass
     - 28 s
   * - hand-off: supplies against the UPF, with planted faults
     - pass
     - 65 s
   * - hand-off: Liberty views, with planted faults
     - pass
     - 49 s
   * - hand-off: boundary check on the hand-off views
     - pass
     - 4 s

The whole run took 35 minutes on this machine.
