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

Release 1.1
-----------

Release 1.1 is commit 60e1a05. ``make eco-release`` was run on a clean checkout of it, with an empty
home folder: release 1.0's tile and cluster were built from the committed files, the tile was signed
off with the release bars, the patches were applied to a copy of the sources, the ECO was run on the
cluster's final database, the cluster was signed off with ``signoff/cluster_eco.toml`` and the release
bars, and the ECO's hand-off and own checks ran on the result.

.. code-block:: text

    SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cluster_eco: 31 passed; not applicable: antenna, rebuilt, faults
    16 passed, 0 failed
    real    33m12.924s

Nothing is open. The record checks passed (17 of 17 and 18 of 18), the ECO's final DEF is identical to
that of the record run, and so is release 1.0's cluster DEF under it.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (the slowest check of a sign-off run gives its length)
   * - tile and cluster of release 1.0, from synthesis to GDS and views, and release 1.0's hand-off
     - built
     - not timed alone
   * - tile sign-off with the release bars
     - SIGNOFF PASS, 28 checks, record check 17 of 17
     - 414 s
   * - ECO: patched sources, synthesis, patch, route, timing, final, GDS and views
     - built, 17 cells added, 23 removed
     - under a minute
   * - cluster sign-off with ``signoff/cluster_eco.toml`` and the release bars
     - SIGNOFF PASS, 31 checks, frozen 7 of 7, goals 6 of 6, record check 18 of 18
     - 723 s
   * - ``apb_held`` on four planted faults and on release 1.0's RTL
     - 5 of 5 fail as they must
     - 36 s
   * - scan, reset and standby simulations, and their planted faults
     - pass, 13 of 13 caught
     - 404 s
   * - flat timing of every hop class
     - pass
     - 33 s
   * - hand-off: LEF and GDS, bumps, netlist equivalence with the patched RTL, supplies against the
       UPF, Liberty views, boundary check, each with its planted faults
     - pass
     - 157 s
   * - cluster LEF against release 1.0's, with four planted faults
     - pass
     - 1 s
   * - SLVT and IR at 1.25 times the peak power
     - pass, VDD_FAB 0.71%, VDD_AON 0.39%, VSS 0.76%
     - 11 s

A first clean-checkout run, on commit db8faac, failed one own check: the hand-off's Liberty check
took every sign-off input ending in ``cluster/final.def`` as the signed layout, and release 1.1's
report also lists release 1.0's final DEF, the start of its frozen check. Commit 60e1a05 matches the
layout by its path, and the run above is the second, on that commit.

Release 2.0
-----------

Release 2.0, the 1.2 GHz grade, is commit c7421b7. ``make release-2.0`` was run on a clean checkout of
it, with an empty home folder (run ``release-2.0``): both levels of the grade were built from synthesis,
each was signed off with the release bars, the grade's hand-off was written, release 1.0's layouts and
hand-off were built for the abstract check, and the grade's own checks ran on the result.

.. code-block:: text

    SIGNOFF PASS tile_1200: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cluster_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    pass flow/cluster/west_pins.csv: 145 ports as build/cluster/final.def places them
    21 passed, 0 failed
    real    43m29.813s

Nothing is open. The record checks passed (17 of 17 and 18 of 18), and both final DEFs are identical to
those of the record runs ``grade-tile-record`` and ``grade-cluster-record``.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (the slowest check of a sign-off run gives its length)
   * - grade's sources, synthesis, tile to GDS and views
     - built
     - about a minute
   * - ``tile_1200`` sign-off with the release bars
     - SIGNOFF PASS, 28 checks, record check 17 of 17
     - 644 s
   * - grade's cluster to GDS and views
     - built
     - about a minute and a half
   * - ``cluster_1200`` sign-off with the release bars
     - SIGNOFF PASS, 30 checks, levels on the tile's run, record check 18 of 18
     - 765 s
   * - hand-off views of the grade, and release 1.0's layouts and hand-off
     - 25 views copied; release 1.0 built
     - not timed alone
   * - pin table against release 1.0's cluster DEF
     - 145 ports as release 1.0 places them
     - under a second
   * - floorplan and scan targets, flat timing and its faults
     - pass
     - 44 s
   * - scan, reset and standby simulations, and their 14 planted faults
     - pass
     - 525 s
   * - boundary check at 160 and 65 ps, its planted skew, and on the hand-off views
     - pass
     - 10 s
   * - SLVT and IR at 1.25 times the peak power, and the planted report
     - pass, VDD_FAB 0.71%, VDD_AON 0.33%, VSS 0.75%
     - 22 s
   * - hand-off: supplies, LEF and GDS, bumps, netlist equivalence, Liberty, each with planted faults
     - pass
     - 157 s
   * - each level's LEF against release 1.0's, with five planted faults a level
     - pass, 0 differences
     - 1 s

Release 1.1 rebuilt
~~~~~~~~~~~~~~~~~~~

On the same tree, ``make eco-release`` on a clean checkout of c7421b7 (run ``release-1.1-rebuild``)
rebuilt release 1.0's layouts and release 1.1's ECO with final DEFs identical byte for byte to those of
release 1.1's runs, gave SIGNOFF PASS for the tile (28 checks) and ``cluster_eco`` (31), and passed all
16 own and hand-off checks of release 1.1, in 41 minutes.

Release 2.1
-----------

Release 2.1, the grade with spare cells, is commit 2497890. ``make release-2.1`` was run on a clean
checkout of it, with an empty home folder (run ``release-2.1``): both levels were built from synthesis
with ``VARIANT=spares``, each was signed off with the release bars, the hand-off with the spare tables was
written, release 1.0's layouts and hand-off were built for the abstract check, and the grade's own checks
and the spare check ran on the result.

.. code-block:: text

    SIGNOFF PASS tile_spares: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cluster_spares: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    pass flow/cluster/west_pins.csv: 145 ports as build/cluster/final.def places them
    21 passed, 0 failed
    PASS spare check tile: 7 of 7 items pass
    PASS spare check cluster: 7 of 7 items pass
    PASS spare check tile faults: 12 of 12 planted faults fail exactly their items
    PASS spare check cluster faults: 12 of 12 planted faults fail exactly their items
    real    45m9.519s

In the spare check's lines the 12 planted cases a level are 11 faults and one negative control (a spare
flip-flop resized within its kind), which must fail nothing.

Nothing is open. The record checks passed (17 of 17 and 18 of 18), and both final DEFs are identical to
those of the record runs ``spares-tile-record`` and ``spares-cluster-record`` (md5 d565e29e and
c9487121).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (the slowest check of a sign-off run gives its length)
   * - grade's sources, synthesis, tile with its spares to GDS and views
     - built
     - a few minutes
   * - ``tile_spares`` sign-off with the release bars
     - SIGNOFF PASS, 28 checks, record check 17 of 17
     - 480 s
   * - cluster with its spares to GDS and views
     - built
     - a few minutes
   * - ``cluster_spares`` sign-off with the release bars
     - SIGNOFF PASS, 30 checks, levels on the tile's run, record check 18 of 18
     - 832 s
   * - hand-off views, and release 1.0's layouts and hand-off
     - 25 views copied; release 1.0 built, its final DEFs identical to release 1.0's
     - not timed alone
   * - the grade's 21 own and hand-off checks, with their planted faults
     - pass
     - 868 s
   * - spare check and its 24 planted cases (22 faults, 2 negative controls), spare tables into the hand-off
     - pass
     - under a minute

A first release run on commit 1d30e53 passed every step alike, with the same final DEFs of both levels,
in 48 minutes while other runs shared the machine. Its release 1.0 cluster, built for the abstract
check, differed from release 1.0's DEF in the status of the 145 west-edge pins (FIXED instead of PLACED,
at the same places): the grade's make had passed its pin table on to the make that builds release 1.0.
Commit 2497890 stops that, and the run above was made on it.

Releases 2.0, 1.1 and 1.0 rebuilt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On a clean checkout of 2497890, ``make GRADE=1200 tile-gds cluster-gds`` and then
``make build/eco/cluster/final.def`` (run ``spares-rebuild-2.0``) rebuilt release 2.0's, release 1.0's and
release 1.1's final DEFs identical byte for byte to those of their release runs: tile_1200 df4434ef,
cluster_1200 17c2579f, tile c330140d, cluster ba655a36, ECO 1eabca75 (md5), in 3.5 and 4.1 minutes.
The same check on 1d30e53 gave the same five DEFs.

Metal-only trial
~~~~~~~~~~~~~~~~

After the release run, ``make VARIANT=spares spare-trial-frozen`` in the same checkout (run
``spares-trial``) gave ``PASS frozen 10 of 10 items passed`` for the tile and ``14 of 14`` for the
cluster, with 2 nets rerouted at each level, in 3 min 21 s. Its layouts are scratch.


Release 2.2
-----------

Release 2.2, R11-5 fixed in the metal layers of release 2.1's cluster, is commit 6df72f6.
``make release-2.2`` was run on a clean checkout of it, with an empty home folder (run ``release-2.2``):
release 2.1's cluster was laid out from synthesis, the change was made on a copy of its routed database,
the tile (release 2.1's level) and the changed cluster were signed off with the release bars, the
hand-offs of release 2.2, release 2.1 and release 1.0 were written, and release 2.1's own checks and
release 2.2's ran on the result.

.. code-block:: text

    SIGNOFF PASS tile_spares: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  frozen       11 of 11 items passed
    PASS  goals        8 of 8 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS cluster_metal: 31 passed; not applicable: antenna, rebuilt, faults
    pass flow/cluster/west_pins.csv: 145 ports as build/cluster/final.def places them
    21 passed, 0 failed
    pass release-2.1: FAIL R11-5, fab_clk stopped with the acknowledge high: CMD write of 1 in the first access cycle after apb_rst_n, pslverr 0, expected 1
    pass release-2.2: run apb_held seed 5: 1739 cycles, 66 directed checks, 0 failures, 0 mismatches
    PASS spare check cluster: 8 of 8 items pass
    PASS spare check cluster faults: 12 of 12 planted faults fail exactly their items, 1 of 1 controls add no problem
    PASS: 9 layers differ, all in the routing stack
    PASS: 6 of 6 faults, 3 of 3 controls as expected
    9 passed, 0 failed
    real    61m24.981s

Nothing is open. The final DEFs are identical to those of the record runs: release 2.1's tile and cluster
(md5 d565e29e, c9487121), release 2.2's cluster (3679be6d, run ``metal-cluster-record``), and release
1.0's tile and cluster built for the abstract check (c330140d, ba655a36). The GDS files differ from the
record run's in their bytes (the stream writes its date), and the layer comparison lists the same nine
layers.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (the slowest check of a sign-off run gives its length)
   * - release 2.1's cluster, synthesis to routed database
     - built, final DEF identical to release 2.1's
     - not timed alone
   * - tile with its spares to GDS and views
     - built, final DEF identical to release 2.1's
     - not timed alone
   * - ``tile_spares`` sign-off with the release bars
     - SIGNOFF PASS, 28 checks, record check 17 of 17
     - 918 s
   * - the change, its synthesis, GDS and views
     - built
     - not timed alone
   * - ``cluster_metal`` sign-off with the release bars
     - SIGNOFF PASS, 31 checks, frozen 11 of 11, goals 8 of 8, record 18 of 18, levels on the tile's run
     - 1,054 s
   * - hand-off views of release 2.2 and release 1.0's layouts and hand-off
     - 25 views copied; release 1.0 built
     - not timed alone
   * - release 2.1's 21 own and hand-off checks on the change, with their planted faults
     - pass
     - 886 s
   * - release 2.1's hand-off, and release 2.2's 9 checks (bench cases, spare check, GDS layers,
       abstract against release 2.1's, spare tables into the hand-off)
     - pass
     - 355 s for the 9 checks

Two earlier runs of the target did not reach the end. On 275c93b the cluster's sign-off failed at once,
because nothing in the release built the patched synthesis that ``files.synth`` names (release 2.2's
layout comes from release 2.1's, not from its own synthesis); e0427d1 builds it. A second run on e0427d1
was stopped after the tile's SIGNOFF PASS, when the own equivalence check in the working tree showed that
the synchronizer's module had to change (runs/metal.rst).

Releases 2.0, 1.1 and 1.0 rebuilt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On a clean checkout of 6df72f6, ``make GRADE=1200 tile-final cluster-final`` and then ``make eco-final``
(run ``rebuild-2.2``) rebuilt release 2.0's, release 1.0's and release 1.1's final DEFs identical byte for
byte to those of their release runs: tile_1200 df4434ef, cluster_1200 17c2579f, tile c330140d, cluster
ba655a36, ECO 1eabca75 (md5), in 6 minutes. Release 2.1's two DEFs were rebuilt identical by the release
run itself.

Release 2.3
-----------

Release 2.3, release 2.2's function on a new layout of the top over release 2.1's tile, is commit
4365e32. ``make release-2.3`` was run on a clean checkout of it, with an empty home folder (run
``release-2.3``): release 2.1's tile and release 2.3's cluster were laid out from synthesis, both were
signed off with the release bars, the hand-offs of release 2.3, release 2.2 and release 1.0 were written,
and release 2.2's own checks and release 2.3's ran on the result.

.. code-block:: text

    SIGNOFF PASS tile_spares: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cluster_recovery: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    pass flow/cluster/west_pins.csv: 145 ports as build/cluster/final.def places them
    18 passed, 0 failed
    PASS bench-recovery-id (17 s)
    PASS recovery-hold-count (7 s)
    PASS recovery-band-arrivals (4 s)
    PASS recovery-views-check (8 s)
    PASS recovery-boundary-check (3 s)
    PASS recovery-equiv (14 s)
    17 passed, 0 failed
    real    45m17.693s

Nothing is open. The final DEFs are identical to those of the record runs: release 2.1's tile (md5
d565e29e), release 2.3's cluster (2d1d20cc, run ``recovery-record``), release 1.0's tile and cluster
(c330140d, ba655a36) and release 2.2's cluster (3679be6d), both built for the abstract checks.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (the slowest check of a sign-off run gives its length)
   * - tile with its spares to GDS and views
     - built, final DEF identical to release 2.1's
     - not timed alone
   * - ``tile_spares`` sign-off with the release bars
     - SIGNOFF PASS, 28 checks, record check 17 of 17
     - about 510 s
   * - release 2.3's synthesis, layout, GDS and views
     - built, final DEF identical to the record run's
     - not timed alone
   * - ``cluster_recovery`` sign-off with the release bars
     - SIGNOFF PASS, 30 checks, goals 5 of 5, record 18 of 18, levels on the tile's run
     - about 760 s
   * - hand-off views of release 2.3, and release 1.0's layouts and hand-off
     - 25 views copied; release 1.0 built
     - not timed alone
   * - release 2.2's 18 own and hand-off checks on the new layout, with their planted faults (the two
       boundary checks with the earlier reserve left out)
     - pass
     - 732 s for the 18 checks
   * - release 2.2's hand-off, and release 2.3's 17 checks
     - pass
     - 214 s for the 17 checks

Two earlier runs of the target were stopped by hand in their first minutes. On 230cd34 the power check
was seen to need release 2.2's sign-off run, which a clean release run does not have (5db0ab4 checks
release 2.3's own and keeps the comparison as a target of its own). On 5db0ab4 the working tree's own
checks showed the hand-off equivalence's planted fault passing on release 2.3's netlist (fixed in
4365e32).

Releases 2.2, 2.1, 2.0, 1.1 and 1.0 rebuilt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the same clean checkout of 4365e32, after the release run, ``make eco-handoff``, ``make GRADE=1200
grade-handoff`` and ``make VARIANT=spares grade-handoff`` (run ``rebuild-2.3``, 4 min) built the rest
of the earlier releases' layouts and hand-offs. ``scripts/compare_builds.py`` compared them with a clean
checkout of 6df72f6, release 2.2's commit, on which the same targets and ``make handoff`` and ``make
VARIANT=metal grade-handoff`` had been run (12 min):

.. code-block:: text

    PASS tile/final.def: 1 files identical c330140d
    PASS cluster/final.def: 1 files identical ba655a36
    PASS eco/cluster/final.def: 1 files identical 1eabca75
    PASS tile_1200/final.def: 1 files identical df4434ef
    PASS cluster_1200/final.def: 1 files identical 17c2579f
    PASS tile_spares/final.def: 1 files identical d565e29e
    PASS cluster_spares/final.def: 1 files identical c9487121
    PASS cluster_metal/final.def: 1 files identical 3679be6d
    FAIL handoff: 2 of 25 files differ
           handoff/cluster/cluster.gds: fa27ca3d32b4f1ba12f287fcf8147749 -> f020ef12548f086dc97cfc479440de6a
           handoff/tile/tile.gds: 354b67c264dd8726ca30d252d9b5eac1 -> 766044dc6d91304524d50de09fc2dc72

Every final DEF is that of its release run. In each of the five hand-offs every view but the two GDS
files is identical byte for byte (LEF, Liberty and SPEF at three corners, netlist, SDC by mode, UPF, bump
map and spare tables). The GDS files differ in their bytes because the stream writes its date; the layer
comparison (``scripts/gds_layers.py``) of each against its counterpart reports ``PASS: no layer
differs`` for all eight distinct files. The comparison is against release 2.2's commit, on which
releases 1.0 to 2.1 had been rebuilt with their release runs' DEFs (section Release 2.2); their views
were not compared with those of their own release commits.

Release 2.4
-----------

A first run of ``make release-2.4`` (run ``release-2.4-cut``) was started on a clean checkout of
ca19c51 with an empty home folder. Its first injected-fault check, run beside it in the working tree,
found four faults on the scan path counted in the capture class (runs/test.rst), and the checkout was
moved to 6a21b62, which changes ``dft/coverage.py`` alone, while release 2.3's part was still laying out
the cluster and before the test part began. Release 2.3's part built both levels from synthesis, signed
them off with the release bars, wrote the hand-offs and ran release 2.2's and release 2.3's own checks:

.. code-block:: text

    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tile_spares: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cluster_recovery: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    18 passed, 0 failed
    17 passed, 0 failed

Its lock check had nothing to judge in that checkout, which sat outside the project's usual folder. The
final DEFs were identical to release 2.3's release run: the tile d565e29e and the cluster 2d1d20cc. The
test part passed its steps up to the injected-fault lists; the machine was then shut down, and its
simulations did not finish. The run is therefore not the release run.

The release run (run ``release-2.4``) is ``make release-2.4`` on a clean checkout of 6a21b62 with an
empty home folder, placed in the project's usual folder so that the lock check runs, beside a clean
checkout of the same commit running ``make release-2.2`` and a clean-clone CI run. Release 2.3's part
took 1 h 47 min:

.. code-block:: text

    SIGNOFF PASS tile_spares: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cluster_recovery: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    18 passed, 0 failed
    17 passed, 0 failed

The final DEFs are identical to release 2.3's release run (md5): the tile d565e29e and the cluster
2d1d20cc; release 2.1's cluster (c9487121) and release 2.2's (3679be6d), built for release 2.3's own
checks, are identical to theirs too. The test part, ``make dft-release``, took 2 h 26 min:

.. code-block:: text

    PASS dft-engine-test (60 s)
    PASS dft-coverage (592 s)
    PASS dft-class-sums (12 s)
    PASS dft-class-sums-fault (5 s)
    PASS dft-stil (126 s)
    PASS dft-inject-lists (14 s)
    PASS dft-zero-delay (1352 s)
    PASS dft-planted (940 s)
    PASS dft-flush-all (2388 s)
    FAIL dft-timed-all (3290 s)
    PASS dft-handoff (0 s)
    10 passed, 1 failed

Coverage, pattern counts, vectors and shift margins equal the working runs' (runs/test.rst). The
injected faults: 609 of 609 in the tile's set and 1,472 of 1,472 in the cluster's sets (1,437 fab_clk,
35 apb_clk) failed their patterns. The planted stuck-at fails the tile's set first at pattern 4, chain 0
bit 326 (``u_control.pointer_p0[2]``), and the cluster's at pattern 0, chain 6 bit 326, each where the
fault simulation predicts; the open clamp fails at chain 8 bit 542, its own band register.

``dft-timed-all`` failed in the cluster's apb_clk set at SS and FF, on the kit model's unconditional
check of a scan flip-flop's D during shift (runs/test.rst, section Timed pattern runs). 498fe17 changes
the timed runs alone (``dft/sdf_scan_checks.py``, the timed rule in ``dft/dft.mk``, the check of the
violations in ``dft/flush.py`` and ``dft/patsim_timed.py``). The same checkout was moved to 498fe17,
and ``make dft-timed-all`` and ``make dft-handoff`` were run there: it rebuilt the four SDF files, since
``dft/flush.py`` is their input, with filtered copies identical to one made before from 6a21b62's SDF,
ran the six timed runs in 31 min, all passing, and wrote the test hand-off. No file that release 2.3's
part or the other test steps build from differs between 6a21b62 and 498fe17 except ``dft/flush.py``,
whose change the flush does not use (its violations are judged with no register set apart); the flush
and the other steps were not repeated on 498fe17, and no full release run was made on 498fe17.

On a second clean checkout of 6a21b62 (run ``rebuild-2.4``), ``make release-2.2`` gave SIGNOFF PASS
at tile_spares (28 checks) and cluster_metal (31 checks, goals 8 of 8), 21 and 10 own checks passing,
and the final DEFs of release 2.1's tile and cluster and release 2.2's cluster identical to their release
runs' (d565e29e, c9487121, 3679be6d), in 1 h 47 min. The files that releases 1.0 to 2.1 build from are
unchanged since 4365e32: between 4365e32 and 498fe17, outside ``dft/``, ``tests/dft/``, ``tests/cases/dft/``
(52 files, all new), ``doc/``, ``runs/`` and the README, ``Makefile`` gains only ``include dft/dft.mk`` and ``ci-dft``
in the ``ci`` target, and ``flow/dft/sdf.tcl`` and ``tools/sdf.mk``, ``tools/sdf_messages.txt`` and
``tools/README.rst`` are added or extended for the test (``git diff --stat 4365e32 498fe17``).

Release 2.5
-----------

No release run of release 2.5 was made. ``make release-2.5`` (release 2.3's build and sign-off, about
1 h 47 min in release 2.4's run, then ``make dft-release-2.5``) was written but not run from a clean
checkout, since the at-speed sets were settled too late in the session for a run of about four hours.
The at-speed steps ran one by one in the working tree on the views of release 2.4's release run, with
their upstream files taken as up to date (run ``atspeed-dev``, runs/test.rst, section Release 2.5).
Release 2.4's stuck-at steps up to the STIL files were rerun there in a folder of their own
(``DFT_WORK=build/dft-regen``): the models, coverage and patterns of both levels from the new
generator, and the six STIL files, which equal release 2.4's release run's byte for byte (``make
dft-stil-identity``). Release 2.4's simulations were not rerun.

.. list-table::
   :header-rows: 1

   * - Step (working tree)
     - Result
     - Time
   * - ``dft-engine-test``, ``dft-engine-plant``
     - 60 of 60 checks; the four planted engines fail 20 to 50 checks each
     - 75 s, 60 s
   * - stuck-at models, coverage and STIL, ``dft-stil-identity``
     - 6 of 6 files identical to release 2.4's
     - about 25 min
   * - ``dft-transition-coverage``, tile then cluster (attempt 3)
     - tile alone 90.04%; cluster 93.42%, tiles 94.90%, top 59.53%
     - about 22 min and about 55 min
   * - ``dft-transition-class-sums``
     - pass at every level
     - seconds
   * - ``dft-transition-patsim`` (zero delay), tile / cluster fab_clk in three parts / cluster apb_clk
     - tile 4,474 patterns pass (in two parts, after one run in one part timed out); cluster 5,665 and 12
       patterns pass
     - 1,263 and 1,265 s; 3,352 to 3,411 s each, side by side; 78 s
   * - ``dft-transition-inject``, tile / cluster
     - 550 of 550; 1,221 of 1,221 and 48 of 48
     - 130 s; 991 s and 32 s
   * - ``dft-transition-plant``, tile / cluster; ``dft-transition-sim-faults``
     - each fails where predicted; five bad inputs fail
     - 1,293 s, 1,548 s; 63 s
   * - ``dft-atspeed-timed``, tile SS and FF, cluster fab_clk and apb_clk SS and FF
     - 77, 77, 26, 26, 12, 12 patterns, no mismatch, no violation
     - 40 s, 32 s, 583 s, 364 s, 768 s, 334 s
   * - ``dft-atspeed-early``, tile / cluster
     - pass / FAIL (runs/test.rst, section Timed runs)
     - 12 s / 352 s
   * - ``dft-capture-sta``, ``dft-capture-sta-plant``
     - pass, no path beyond func; the plants fail as they must
     - 37 min of sign-off runs, 4 min 45 s; 1 min 27 s
   * - ``dft-capture-power``
     - pass: tile VDD 0.372%, top VDD_FAB 0.736%
     - about 36 min
   * - ``dft-atspeed-handoff``
     - the at-speed STIL files (tile 43.3 MB, cluster fab_clk 542.9 MB, apb_clk), both coverage reports
       and the capture power summary under ``build/grade_recovery/handoff``
     - about 10 min, most of it writing the cluster's STIL

The steps ran beside each other and beside a clean-clone CI run, with a load of 10 to 25 on 15 cores,
so their times are longer than alone. The first zero-delay run of the tile's set, in one part, timed
out at the patsim limit of 3,600 s; c43bdaf raises the limit to two hours and runs the tile's set in
two parts.

Release 2.6
-----------

The first release run was made on a clean checkout of 1c8e61e with an empty home folder (run
``release-2.6-first``): release 2.1's tile and release 2.3's cluster were laid out from synthesis, the
change made on the cluster, both levels signed off with the release bars, and the hand-offs of release
2.6 and release 1.0 written.

.. code-block:: text

    SIGNOFF PASS tile_spares: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cluster_crossing: 31 passed; not applicable: antenna, rebuilt, faults
    FAIL build/grade_crossing/handoff/cluster/cluster.v: exit 2, INCONCLUSIVE, 805 outputs and 2320 box pins
      compared, 0 differences
      why: no proof and no difference was found: no relation between the registers was found
    17 passed, 1 failed

The grade's other 17 own and hand-off checks passed. The failing check stopped the run before the
release's own checks (rc 2 after 36 min). The final DEFs are identical to the record runs': release
2.1's tile (d565e29e), release 2.3's cluster (2d1d20cc) and release 2.6's (2679408d). In the same
checkout ``make VARIANT=crossing crossing-checks`` then ran the release's own checks: 21 passed in 7
min, with ``bench-crossing``, ``bench-crossing-before``, ``upf-clamp-check`` and its faults among them.

The equivalence search had been given synthesis's inner stages as hints, which describe the
resynthesized netlist and not the change. Without them the same job proves the changed netlist equal to
the RTL (exit 0). 4cd5c8a runs the check without them for release 2.6, and runs the own checks of a
release run with ``make -k``, so that one failing check no longer keeps the others from running.

Release 2.6 is commit 4cd5c8a. ``make release-2.6`` was run on a clean checkout of it with an empty
home folder (run ``release-2.6``), beside a clean-clone CI run of the same commit:

.. code-block:: text

    SIGNOFF PASS tile_spares: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cluster_crossing: 31 passed; not applicable: antenna, rebuilt, faults
    pass build/grade_crossing/handoff/cluster/cluster.v: exit 0, EQUIVALENT, 805 outputs and 2320 box pins
      compared, 0 differences
    18 passed, 0 failed
    PASS bench-crossing (25 s)
    PASS bench-crossing-before (26 s)
    PASS upf-clamp-check (1 s)
    PASS crossing-spare-check (15 s)
    PASS crossing-gds-compare (17 s)
    21 passed, 0 failed
    rc=0 elapsed=2435

Nothing is open: both levels are signed off with the release bars, and the grade's 18 own and hand-off
checks and the release's 21 own checks pass, in 40 min 35 s. The final DEFs are identical to the first
run's and the record runs': release 2.1's tile (d565e29e), release 2.3's cluster (2d1d20cc), release
2.6's (2679408d), and release 1.0's tile and cluster (c330140d, ba655a36), built for the abstract
checks. The hand-off holds 25 views.

Release 2.7
-----------

The first release run was made on a clean checkout of c23cb7b with an empty home folder, in a folder
where the sign-off command had no locked copies to compare, so its ``lock`` check was not applicable
(run ``release-2.7-first``). Release 2.1's tile and release 2.3's cluster were laid out from synthesis,
release 2.6's change and release 2.7's made on the cluster, both levels signed off with the release
bars, and the hand-offs of release 2.7, release 2.3 and release 1.0 written.

.. code-block:: text

    SIGNOFF PASS tile_spares: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cluster_handshake: 30 passed; not applicable: lock, antenna, rebuilt, faults
    18 passed, 0 failed
    FAIL: no GDS build/cluster_crossing/final.gds
    21 passed, 1 failed

The grade's 18 own and hand-off checks passed, with the hand-off equivalence proved without synthesis's
inner stages. Of the release's 22 own checks, ``handshake-gds-compare`` failed: the run had brought
release 2.6's cluster up to date only to its final DEF, and the comparison needs its GDS (rc 2 after 44
min 48 s). In the same checkout, with release 2.6's GDS built, the comparison passed:

.. code-block:: text

    PASS: 9 layers differ, all in the routing stack

M1 to M5 and V1 to V4 differ from release 2.6's. 0aa4cc9 builds release 2.6's GDS before the release's
own checks.

Release 2.7 is commit 0aa4cc9. ``make release-2.7`` was run on a clean checkout of it with an empty
home folder (run ``release-2.7``):

.. code-block:: text

    SIGNOFF PASS tile_spares: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cluster_handshake: 31 passed; not applicable: antenna, rebuilt, faults
    18 passed, 0 failed
    PASS bench-handshake (10 s)
    PASS bench-handshake-before (11 s)
    PASS bench-crossing-monitor (26 s)
    PASS handshake-spare-check (14 s)
    PASS handshake-gds-compare (16 s)
    22 passed, 0 failed
    rc=0 seconds=2341

Nothing is open: both levels are signed off with the release bars, and the grade's 18 own and hand-off
checks and the release's 22 own checks pass, in 39 min 1 s. The final DEFs are identical to the first
run's and the record runs': release 2.1's tile (d565e29e), release 2.3's cluster (2d1d20cc), release
2.6's (2679408d), release 2.7's (9a760739), and release 1.0's tile and cluster (c330140d, ba655a36),
built for the abstract checks.

Release 2.8
-----------

``make release-2.8`` was run on a clean checkout of 4bb6c2a under the project's folder, with an empty
home folder (run ``release-2.8``). Release 2.1's tile and release 2.3's cluster were laid out from
synthesis, release 2.6's, 2.7's and 2.8's changes made on the cluster, both levels signed off with the
release bars, and the hand-offs of release 2.8, release 2.3 and release 1.0 written.

.. code-block:: text

    SIGNOFF PASS tile_spares: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cluster_hold: 31 passed; not applicable: antenna, rebuilt, faults
    18 passed, 0 failed
    PASS bench-hold (6 s)
    PASS bench-hold-before (6 s)
    PASS bench-hold-monitor (29 s)
    PASS hold-spare-check (16 s)
    PASS hold-spare-check-faults (27 s)
    PASS hold-gds-compare (22 s)
    22 passed, 0 failed
    real	48m14.722s
    rc=0

Nothing is open: both levels are signed off with the release bars, the ``record`` check finds the
figures within 2% of runs/signoff.csv, and the grade's 18 own and hand-off checks and the release's 22
own checks pass, in 48 min 15 s beside a CI run. The GDS differs from release 2.7's in M1 to M6 and V1
to V5 (11 layers). The final DEFs are identical to the record runs' and release 2.7's release run's:
release 2.1's tile (d565e29e), release 2.3's cluster (2d1d20cc), release 2.6's (2679408d), release
2.7's (9a760739), release 2.8's (70167d16), and release 1.0's tile and cluster (c330140d, ba655a36),
built for the abstract checks.
