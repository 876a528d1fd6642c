Runs
====

Slacks are in ps, setup at SS and hold at FF (placement: SS with ideal clocks). Overflow is that of
the final global route in tracks, DRC the count of violations left by the router or found by the
sign-off deck, and area the cell area without taps and fill in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC count
     - Area
     - Commit, notes
   * - tile-synthesis
     - tile
     - placement
     - +35.4
     - 0
     - +18.2
     -
     -
     - 2,074.7
     - 716677a, 8 contexts, 58.32 um side
   * - tile-first-pass
     - tile
     - placement
     - +42.9
     - 0
     - +20.2
     -
     -
     - 2,568.7
     - 24a44d5 and the tile's flow past placement, 12 contexts, 71.28 um side
   * - tile-first-pass
     - tile
     - global route
     - +10.4
     - 0
     - +10.5
     - 2
     -
     - 2,766.3
     - after the tree, repair and 1,356 hold buffers
   * - tile-first-pass
     - tile
     - GDS
     - +13.1
     - 0
     - +10.8
     - 2
     - 0
     - 2,766.3
     - routed and extracted, by the flow's own timing
   * - tile-first-pass
     - tile
     - sign-off
     - +32.7
     - 0
     - +9.8
     - 2
     - 0
     - 2,766.3
     - SIGNOFF FAIL: bench, coverage, mutants, gatesim, power, ir, goals and record, all from the bench's build
   * - cluster-first-pass
     - cluster
     - placement
     - +128.6
     - 0
     - +8.2
     -
     -
     - 1,300.8
     - 6a8416c with the apb slave's later edit and the cluster's flow past placement, scan stitched
   * - cluster-first-pass
     - cluster
     - global route
     - +99.2
     - 0
     - -2.0
     - 0
     -
     - 1,558.4
     - after the trees, the tile delay chains, repair and 2,657 hold buffers
   * - cluster-first-pass
     - cluster
     - GDS
     - +99.2
     - 0
     - +9.9
     - 0
     - 0
     - 1,628.8
     - routed and extracted, 832 more hold buffers, by the flow's own timing
   * - cluster-first-pass
     - cluster
     - sign-off
     - +110.2
     - 0
     - +9.0
     - 0
     - 0
     - 1,628.8
     - SIGNOFF FAIL: bench, coverage, mutants and gatesim (three tests, on the RTL), levels and record
   * - signoff-pass
     - tile
     - sign-off
     - +32.7
     - 0
     - +9.8
     - 2
     - 0
     - 2,766.3
     - 3d71066, SIGNOFF PASS, 27 checks
   * - signoff-pass
     - cluster
     - sign-off
     - +119.6
     - 0
     - +10.3
     - 0
     - 0
     - 1,621.7
     - 3d71066, SIGNOFF PASS, 29 checks, levels on the tile's PASS
   * - closure-trial-tile
     - tile
     - GDS
     - +6.6
     - 0
     - +6.9
     - 0
     - 0
     - 2,687.5
     - 70f16df, chain in clock-gate groups, 199 hold buffers (1,356 before), by the flow's own timing
   * - closure-trial-cluster
     - cluster
     - GDS
     - +193.3
     - 0
     - +73.6
     - 0
     - 0
     -
     - 5d13519 on the earlier tile, delay cells as port buffers, 711 hold buffers (3,546 before)
   * - closure-first
     - tile, cluster
     - sign-off
     - +36.2, +104.6
     - 0
     - +13.4, +12.6
     - 0
     - 0
     - 2,687.5, 1,500.7
     - b8b96cd, SIGNOFF PASS at both levels; loads below those the boundary check measured, run again
   * - closure-tile
     - tile
     - sign-off
     - +36.2
     - 0
     - +13.4
     - 0
     - 0
     - 2,687.5
     - b8c1ddb, SIGNOFF PASS, 27 checks with the outline goal, 199 hold buffers (runs/closure.rst)
   * - closure-cluster
     - cluster
     - sign-off
     - +63.4
     - 0
     - +9.4
     - 0
     - 0
     - 1,514.2
     - b8c1ddb, SIGNOFF PASS, 29 checks with the outline goal, 1,463 hold buffers (runs/closure.rst)
   * - release-1.0
     - tile, cluster
     - sign-off
     - +36.2, +63.4
     - 0
     - +13.4, +9.4
     - 0
     - 0
     - 2,687.5, 1,514.2
     - 8124c22 from a clean checkout, release bars, SIGNOFF PASS (28 and 30 checks), every own and hand-off check (runs/release.rst)
   * - eco-trial
     - cluster
     - GDS
     - +38.2
     - 0
     - +10.1
     -
     - 0
     - 1,514.7
     - 8e70358, the ECO's stages on release 1.0's database, by the flow's own timing (runs/eco.rst)
   * - eco-record
     - cluster
     - sign-off
     - +63.2
     - 0
     - +9.6
     -
     - 0
     - 1,514.7
     - 57486a1 with signoff/cluster_eco.toml and --record, SIGNOFF PASS, 30 checks, 17 cells added, 82 nets rerouted (runs/eco.rst)
   * - release-1.1
     - tile, cluster
     - sign-off
     - +36.2, +63.2
     - 0
     - +13.4, +9.6
     -
     - 0
     - 2,687.5, 1,514.7
     - 60e1a05 from a clean checkout, make eco-release, release bars, SIGNOFF PASS (28 and 31 checks), every own and hand-off check on the ECO (runs/release.rst, Release 1.1)
   * - grade-tile-first
     - tile_1200
     - sign-off, timing groups
     - +32.0
     - 0
     - +12.8
     -
     - 0
     - 2,701.7
     - 3fe34af's flow before the port buffers were restored, --only timing groups: electrical failed, trk_w_in[49] and trk_w_in[59] with no port buffer (runs/grade.rst)
   * - grade-tile-record
     - tile_1200
     - sign-off
     - +33.8
     - 0
     - +12.2
     - 1
     - 0
     - 2,692.5
     - a0ef3ab with signoff/tile_1200.toml and --record, SIGNOFF PASS, 27 checks (runs/grade.rst)
   * - grade-cluster-first
     - cluster_1200
     - sign-off
     - +69.4
     - 0
     - +5.9
     -
     - 0
     - 1,490.3
     - 3fe34af, whole run SIGNOFF PASS, 29 checks, but 145 west-edge pins away from release 1.0's places; not kept (runs/grade.rst)
   * - grade-cluster-record
     - cluster_1200
     - sign-off
     - +33.5
     - 0
     - +11.2
     - 2
     - 0
     - 1,477.7
     - 0c76681 with signoff/cluster_1200.toml and --record, SIGNOFF PASS, 29 checks, pins from release 1.0's table (runs/grade.rst)
   * - grade-checks
     - tile_1200, cluster_1200
     - own checks
     -
     -
     -
     -
     -
     -
     - make GRADE=1200 grade-handoff grade-pin-table-check grade-checks on the record runs' layouts, 21 of 21 passed (runs/grade.rst)
   * - release-2.0
     - tile_1200, cluster_1200
     - sign-off
     - +33.8, +33.5
     - 0
     - +12.2, +11.2
     -
     - 0
     - 2,692.5, 1,477.7
     - c7421b7 from a clean checkout, make release-2.0, release bars, SIGNOFF PASS (28 and 30 checks), 21 own and hand-off checks on the grade, 43 min (runs/release.rst, Release 2.0)
   * - release-1.1-rebuild
     - tile, cluster
     - sign-off
     - +36.2, +63.2
     - 0
     - +13.4, +9.6
     -
     - 0
     - 2,687.5, 1,514.7
     - c7421b7 from a clean checkout, make eco-release, final DEFs identical to release 1.1's, SIGNOFF PASS (28 and 31 checks), 16 own checks (runs/release.rst)
   * - ci-2.0
     - tile, cluster, tile_1200, cluster_1200
     - CI
     -
     -
     -
     -
     -
     -
     - 7ae48c3 from a clean clone, .ci/run with an empty home: 14 steps passed (the grade's constraints check and bench included), 14 min 30 s
   * - spares-tile-record
     - tile_spares
     - sign-off
     - +32.8
     - 0
     - +11.2
     - 1
     - 0
     - 2,729.5
     - layouts of 3a7837a's flow with signoff/tile_spares.toml and --record, SIGNOFF PASS, 27 checks, 16 spare groups (runs/spares.rst)
   * - spares-cluster-record
     - cluster_spares
     - sign-off
     - +64.4
     - 0
     - +7.1
     - 0
     - 0
     - 1,521.9
     - layouts of 3a7837a's flow with signoff/cluster_spares.toml and --record, SIGNOFF PASS, 29 checks, 29 spare groups (runs/spares.rst)
   * - spares-rebuild-2.0
     - tile_1200, cluster_1200
     - GDS
     -
     -
     -
     -
     -
     -
     - 2497890 (and 1d30e53) from clean checkouts, make GRADE=1200 tile-gds cluster-gds and the ECO: final DEFs of releases 2.0, 1.0 and 1.1 identical to their release runs (runs/release.rst)
   * - spares-checks
     - tile_spares, cluster_spares
     - own checks
     -
     -
     -
     -
     -
     -
     - make VARIANT=spares grade-pin-table-check grade-checks spares-checks on the record runs' layouts, 21 of 21 passed and the spare check with 24 planted cases (22 faults, 2 negative controls), 15 min (runs/spares.rst)
   * - spares-trial
     - tile_spares, cluster_spares
     - frozen check
     -
     -
     -
     -
     - 0
     -
     - make VARIANT=spares spare-trial-frozen on the record runs' layouts, and again on a clean checkout of 2497890 after its release run: one spare inverter a level on a real net, 2 nets rerouted a level, frozen PASS (10 and 14 items); scratch layouts (runs/spares.rst)
   * - release-2.1
     - tile_spares, cluster_spares
     - sign-off
     - +32.8, +64.4
     - 0
     - +11.2, +7.1
     -
     - 0
     - 2,729.5, 1,521.9
     - 2497890 from a clean checkout, make release-2.1, release bars, SIGNOFF PASS (28 and 30 checks), 21 own and hand-off checks and the spare check, final DEFs identical to the record runs', 45 min (runs/release.rst, Release 2.1); a first run on 1d30e53 passed alike
   * - ci-2.1
     - tile, cluster, tile_1200, cluster_1200, tile_spares
     - CI
     -
     -
     -
     -
     -
     -
     - ca81e74 from a clean clone, .ci/run with an empty home: 15 steps passed (the spares variant's placed tile and its spare check included), 15 min 8 s
   * - metal-cluster-first
     - cluster_metal
     - sign-off
     - +63.8
     - 0
     - +7.1
     - 0
     - 0
     - 1,521.9
     - the change of f0ca27f's stages on release 2.1's routed cluster, first whole run of signoff/cluster_metal.toml before the bench's new cases: FAIL on record alone (no row yet), 30 passed, frozen 11 of 11, goals 8 of 8 (runs/metal.rst)
   * - metal-cluster-record-wrapper
     - cluster_metal
     - sign-off
     - +63.8
     - 0
     - +7.1
     - 0
     - 0
     - 1,521.9
     - the same layout with the bench's cases (275c93b), --record, SIGNOFF PASS, 30 checks; its RTL instanced the synchronizer through a wrapper of sync_2ff, replaced after the own equivalence check gave no answer (runs/metal.rst)
   * - metal-cluster-record
     - cluster_metal
     - sign-off
     - +63.8
     - 0
     - +7.1
     - 0
     - 0
     - 1,521.9
     - the same layout with the synchronizer module of 6df72f6, --record, SIGNOFF PASS, 30 checks, the same 16 figures (runs/metal.rst)
   * - metal-checks
     - cluster_metal
     - own checks
     -
     -
     -
     -
     -
     -
     - make VARIANT=metal grade-pin-table-check grade-checks on the record runs' layout, 21 passed after the patch of 6df72f6 (the equivalence check gave no answer before it), and metal-checks, 9 of 9 passed, 12 min (runs/metal.rst)
   * - release-2.2-stopped
     - tile_spares, cluster_metal
     - sign-off
     -
     -
     -
     -
     -
     -
     - 275c93b from a clean checkout, make release-2.2: the cluster's sign-off failed on a missing synthesis (nothing in the release built it); fixed in e0427d1. A second run on e0427d1 was stopped after the tile's SIGNOFF PASS, when the patch changed
   * - rebuild-2.2
     - tile_1200, cluster_1200, eco, tile, cluster
     - GDS
     -
     -
     -
     -
     -
     -
     - 6df72f6 from a clean checkout, make GRADE=1200 tile-final cluster-final and make eco-final: final DEFs of releases 2.0, 1.0 and 1.1 identical to their release runs' (df4434ef, 17c2579f, c330140d, ba655a36, 1eabca75); e0427d1 and 275c93b gave the same
   * - release-2.2
     - tile_spares, cluster_metal
     - sign-off
     - +32.8, +63.8
     - 0
     - +11.2, +7.1
     -
     - 0
     - 2,729.5, 1,521.9
     - 6df72f6 from a clean checkout, make release-2.2, release bars, SIGNOFF PASS (28 and 31 checks, frozen and goals included), 21 own and hand-off checks and 9 of release 2.2, final DEFs identical to the record runs' and release 2.1's, 61 min (runs/release.rst, Release 2.2)
   * - ci-2.2
     - tile, cluster, tile_1200, cluster_1200, tile_spares, cluster_metal
     - CI
     -
     -
     -
     -
     -
     -
     - e5ab29e from a clean clone, .ci/run with an empty home: 16 steps passed (release 2.2's apb_held run and R11-5's case on release 2.1's RTL included), 11 min 37 s; 343fe30 passed alike in 14 min 4 s beside a release run, and 539d06c, with the whole sign-off bench of release 2.2, in 21 min 30 s beside one
   * - recovery-cause
     - cluster_spares, cluster_1200
     - analysis
     -
     -
     -
     -
     -
     -
     - make recovery-cause on release 2.1's and 2.0's routed tops: track inputs without their buffers at -2.6 ps at worst (FF), 319 under the 5 ps margin against 1,234 buffers placed; the 42 ps of insertion delay and the +7.5 ps flat hold explained (runs/recovery.rst)
   * - recovery-layouts
     - cluster_recovery
     - final
     -
     -
     -
     -
     -
     -
     - about twenty layouts from the placement of 67b4c94 with the offset aimed at 0 to 22 ps, with and without the repair's padding and the tiles' hold uncertainty, 49 to 2,553 hold buffers (runs/recovery.rst, Layouts tried)
   * - recovery-cluster-first
     - cluster_recovery
     - sign-off
     - +76.5
     - 0
     - +3.8
     - 8
     - 0
     - 1,445.3
     - layout of 9e25eed (offset 8 ps ahead of the outgoing registers), SIGNOFF PASS, 29 checks, goals 5 of 5, power 34.20 mW, 117 hold buffers
   * - recovery-cluster-second
     - cluster_recovery
     - sign-off
     - +86.0
     - 0
     - +0.7
     - 8
     - 0
     - 1,435.3
     - layout of 361c395 (offset 12 ps ahead of the mean), SIGNOFF PASS, 29 checks, power 34.17 mW, 49 hold buffers; flat hold of a tile's scan input -5.6 ps at FF
   * - recovery-record
     - cluster_recovery
     - sign-off
     - +88.9
     - 0
     - +3.9
     - 8
     - 0
     - 1,438.1
     - layout of 32cb992, signoff/cluster_recovery.toml with --record (230cd34), SIGNOFF PASS, 29 checks, goals 5 of 5, power 34.17 mW, 87 hold buffers (runs/recovery.rst)
   * - recovery-checks
     - tile_spares, cluster_recovery
     - own checks
     -
     -
     -
     -
     -
     -
     - make VARIANT=recovery grade-checks recovery-checks in the working tree on the record run's layout: 18 and 17 passed after the fix of 4365e32 (the hand-off equivalence's plant); recovery-views-check-before fails 42 of 52 items on release 2.2's views as it must
   * - release-2.3
     - tile_spares, cluster_recovery
     - sign-off
     - +32.8, +88.9
     - 0
     - +11.2, +3.9
     - 8
     - 0
     - 2,729.5, 1,438.1
     - 4365e32 from a clean checkout, make release-2.3, release bars, SIGNOFF PASS (28 and 30 checks, goals included), 18 own and hand-off checks and 17 of release 2.3, final DEFs identical to the record runs', 45 min (runs/release.rst, Release 2.3)
   * - rebuild-2.3
     - tile, cluster, eco, tile_1200, cluster_1200, tile_spares, cluster_spares, cluster_metal
     - final
     -
     -
     -
     -
     -
     -
     - in the clean checkout of 4365e32: final DEFs of releases 1.0 to 2.2 identical to their release runs', hand-offs identical to those of 6df72f6 but for the GDS files' dates (no layer differs) (runs/release.rst, Release 2.3)
   * - ci-2.3
     - tile, cluster, tile_1200, cluster_1200, tile_spares, cluster_metal, cluster_recovery
     - CI
     -
     -
     -
     -
     -
     -
     - 4365e32 from a clean clone, .ci/run with an empty home: 17 steps passed (ci-recovery among them), 18 min 7 s beside the release run; b403550 passed alike in 15 min 44 s alone; the landing run of cfa07b9 failed from its second step on a full disk (No space left on device: the machine's cache held old build folders), and cfa07b9 passed alike from a clean clone in 14 min 40 s once they were removed
   * - test-dev
     - tile_spares, cluster_recovery
     - test
     -
     -
     -
     -
     -
     -
     - ca19c51 to 6a21b62 in the working tree, on release 2.3's final views: test models, generator, coverage (cluster 99.80%, tiles 100.00%, top 95.08% after three attempts), STIL, zero-delay runs, flush, the tile's timed run at SS, injected faults (605 of 609 in the tile before 6a21b62, 609 of 609 after) (runs/test.rst)
   * - release-2.4-cut
     - tile_spares, cluster_recovery
     - final
     -
     -
     -
     -
     -
     -
     - clean checkout of ca19c51, moved to 6a21b62 before the test part, make release-2.4 with an empty home: SIGNOFF PASS (27 and 29 checks; lock not applicable outside the project's folder), goals 5 of 5, 18 and 17 own checks, final DEFs identical; test steps passed up to the injected-fault lists, then the machine was shut down (runs/release.rst, Release 2.4)
   * - release-2.4
     - tile_spares, cluster_recovery
     - final
     -
     -
     -
     -
     -
     -
     - 6a21b62 from a clean checkout, make release-2.4 with an empty home: SIGNOFF PASS (28 and 30 checks, goals 5 of 5), 18 and 17 own checks, final DEFs identical to release 2.3's (d565e29e, 2d1d20cc), 1 h 47 min; test part 10 of 11 steps passed in 2 h 26 min, dft-timed-all failed (apb_clk set at SS and FF, unconditional D checks in shift); on 498fe17 in the same checkout the six timed runs passed in 31 min and the test hand-off was written (runs/release.rst, Release 2.4; runs/test.rst)
   * - rebuild-2.4
     - tile_spares, cluster_spares, cluster_metal
     - final
     -
     -
     -
     -
     -
     -
     - 6a21b62 from a clean checkout, make release-2.2 with an empty home: SIGNOFF PASS (28 and 31 checks, goals 8 of 8), 21 and 10 own checks, final DEFs identical to their release runs' (d565e29e, c9487121, 3679be6d), 1 h 47 min beside release-2.4 (runs/release.rst, Release 2.4)
   * - ci-2.4
     - tile, cluster, tile_1200, cluster_1200, tile_spares, cluster_metal, cluster_recovery
     - CI
     -
     -
     -
     -
     -
     -
     - clean clones, .ci/run with an empty home: 76b27d3 passed 18 steps (ci-dft among them) in 67 min 55 s beside two release runs (ci-dft 1,587 s); 498fe17 passed 18 steps in 28 min 35 s beside the six timed runs (ci-dft 524 s); 15ea36b passed 18 steps in 24 min 59 s alone (ci-dft 456 s)
   * - atspeed-dev
     - tile_spares, cluster_recovery (release 2.4's views)
     - at-speed test
     -
     -
     -
     -
     -
     -
     - working tree at 67363be and c43bdaf on release 2.4's views: transition test coverage cluster 93.42%, tiles 94.90%, top 59.53% (missed), tile alone 90.04%; 5,665 + 12 patterns, 4,474 for the tile alone; zero delay, injection (550, 1,221, 48), plants, timed runs pass; early capture passes in the tile and fails at the cluster; capture mode meets timing, no path beyond func; capture power 6.21 / 52.34 mW within the IR shares (runs/test.rst, Release 2.5)
   * - ci-2.5
     - tile, cluster, tile_1200, cluster_1200, tile_spares, cluster_metal, cluster_recovery
     - CI
     -
     -
     -
     -
     -
     -
     - clean clone of f3edbc0, .ci/run with an empty home: 18 steps passed in 54 min 26 s beside the at-speed runs (ci-dft 1,186 s); clean clone of 4052cf5, make ci-dft alone with an empty home: 12 steps passed in 13 min 48 s
   * - crossing-new-top
     - cluster_crossing
     - final
     - +47.6
     - 0
     - +5.1
     -
     - 0
     -
     - working tree on 918df0c with release 2.6's RTL, a new top with release 2.3's flow from synthesis (about a minute); release 2.3's band arrivals and spare reach fail, not kept (runs/crossing.rst)
   * - crossing-region
     - cluster_crossing
     - final
     - +2.1
     - 0
     - +5.1
     -
     - 0
     -
     - the same with the power controller held in the spine by a region; worse, not kept (runs/crossing.rst)
   * - crossing-record
     - cluster_crossing
     - sign-off
     - +89.1
     - 0
     - +3.9
     -
     - 0
     - 1,438.1
     - release 2.3's routed top changed by crossing/status.map (be30222), bench of 8c01525, signoff/cluster_crossing.toml with --record (1c8e61e), SIGNOFF PASS, 30 checks, frozen 11 of 11, goals 10 of 10, 54 nets routed again (runs/crossing.rst)
   * - crossing-checks
     - cluster_crossing
     - checks
     -
     -
     -
     -
     -
     -
     - layout of be30222, release 2.6's spare, connection, GDS, abstract, hold, band, boundary checks with their faults, 13 passed (runs/crossing.rst)
   * - ci-2.6-first
     - tile, cluster, tile_1200, cluster_1200, tile_spares, cluster_metal, cluster_recovery
     - CI
     -
     -
     -
     -
     -
     -
     - clean clone of 1c8e61e, .ci/run with an empty home: 19 steps passed in 25 min 27 s beside the first release run (ci-crossing 207 s)
   * - release-2.6-first
     - tile_spares, cluster_crossing
     - release
     - +89.1
     - 0
     - +3.9
     -
     - 0
     - 1,438.1
     - clean clone of 1c8e61e, make release-2.6 with an empty home: SIGNOFF PASS tile_spares 28 and cluster_crossing 31 checks, 17 of 18 grade checks (handoff-equiv without an answer), stopped before the release's own checks, rc 2 in 36 min; then make VARIANT=crossing crossing-checks in the same checkout: 21 passed in 7 min (runs/release.rst, Release 2.6)
   * - release-2.6
     - tile_spares, cluster_crossing
     - release
     - +89.1
     - 0
     - +3.9
     -
     - 0
     - 1,438.1
     - clean clone of 4cd5c8a, make release-2.6 with an empty home: SIGNOFF PASS tile_spares 28 and cluster_crossing 31 checks, 18 grade and 21 own checks passed, final DEFs identical to the record runs', rc 0 in 40 min 35 s (runs/release.rst, Release 2.6)
   * - ci-2.6
     - tile, cluster, tile_1200, cluster_1200, tile_spares, cluster_metal, cluster_recovery, cluster_crossing
     - CI
     -
     -
     -
     -
     -
     -
     - clean clone of 4cd5c8a, .ci/run with an empty home: 19 steps passed in 23 min 44 s beside the release run (ci-crossing 170 s)
   * - handshake-try
     - cluster_handshake
     - sign-off, without the bench
     - +89.3
     - 0
     - +3.9
     -
     - 0
     - 1,438.1
     - release 2.6's routed top changed by handshake/ready.map (working tree on bc04b5d, before the bench's model): equiv, rtl, frozen, slack, routing, lvs, drc pass; crossings fails on the readiness view's second stage into the command request's synchronizer, which had no entry; power and ir fail on the old model's ID (runs/handshake.rst)
   * - handshake-record
     - cluster_handshake
     - sign-off
     - +89.3
     - 0
     - +3.9
     -
     - 0
     - 1,438.1
     - layout of 304adee, bench of 496763d, signoff/cluster_handshake.toml with --record (c23cb7b), SIGNOFF PASS, 30 checks, frozen 11 of 11, crossings 15 of 15, goals 10 of 10, 18 nets routed again (runs/handshake.rst)
   * - ci-2.7-first
     - tile, cluster, tile_1200, cluster_1200, tile_spares, cluster_metal, cluster_recovery, cluster_crossing, cluster_handshake
     - CI
     -
     -
     -
     -
     -
     -
     - clean clone of c23cb7b, .ci/run with an empty home: 20 steps passed in 26 min 51 s beside the first release run (ci-handshake 126 s)
   * - release-2.7-first
     - tile_spares, cluster_handshake
     - release
     - +89.3
     - 0
     - +3.9
     -
     - 0
     - 1,438.1
     - clean clone of c23cb7b in a folder without the locked copies, make release-2.7 with an empty home: SIGNOFF PASS tile_spares 27 and cluster_handshake 30 checks (lock not applicable), 18 grade checks and 21 of 22 own checks passed, handshake-gds-compare failed for want of release 2.6's GDS, rc 2 in 44 min 48 s; the comparison then passed in the same checkout (runs/release.rst, Release 2.7)
   * - release-2.7
     - tile_spares, cluster_handshake
     - release
     - +89.3
     - 0
     - +3.9
     -
     - 0
     - 1,438.1
     - clean clone of 0aa4cc9, make release-2.7 with an empty home: SIGNOFF PASS tile_spares 28 and cluster_handshake 31 checks, 18 grade and 22 own checks passed, final DEFs identical to the record runs', rc 0 in 39 min 1 s (runs/release.rst, Release 2.7)
   * - ci-2.7
     - tile, cluster, tile_1200, cluster_1200, tile_spares, cluster_metal, cluster_recovery, cluster_crossing, cluster_handshake
     - CI
     -
     -
     -
     -
     -
     -
     - clean clone of 3cba1a3, .ci/run with an empty home: 20 steps passed in 21 min 55 s (ci-handshake 114 s)
   * - hold-layout
     - cluster_hold
     - sign-off
     - +90.9
     - 0
     - +3.9
     -
     - 0
     - 1,438.1
     - release 2.7's routed top changed by the third map (working tree before b3fd8a5, before the bench's model), 25 checks run with --only: crossings fails on the readiness view's entry, which lacks the hold among its gates, equiv and rtl on ``u_command_crossing.unanswered``, whose next state the map changed, and power, ir and goals on the old model's ID; the same 13 logic, layout and timing checks then passed on the working map (runs/hold.rst)
   * - hold-record
     - cluster_hold
     - sign-off
     - +90.9
     - 0
     - +3.9
     -
     - 0
     - 1,438.1
     - layout of 886a05b, bench of cf94269, signoff/cluster_hold.toml with --record (4bb6c2a), SIGNOFF PASS, 30 checks, frozen 11 of 11, crossings 17 of 17, goals 10 of 10, 30 nets routed again (runs/hold.rst)
   * - ci-2.8-pre
     - tile, cluster, tile_1200, cluster_1200, tile_spares, cluster_metal, cluster_recovery, cluster_crossing, cluster_handshake, cluster_hold
     - CI
     -
     -
     -
     -
     -
     -
     - clean clone of 4e25f37, .ci/run: 21 steps passed in 30 min 3 s beside the release run (ci-hold 137 s)
   * - release-2.8
     - tile_spares, cluster_hold
     - release
     - +90.9
     - 0
     - +3.9
     -
     - 0
     - 1,438.1
     - clean clone of 4bb6c2a, make release-2.8 with an empty home: SIGNOFF PASS tile_spares 28 and cluster_hold 31 checks, 18 grade and 22 own checks passed, final DEFs identical to the record runs', rc 0 in 48 min 15 s (runs/release.rst, Release 2.8)
   * - ci-2.8
     - tile, cluster, tile_1200, cluster_1200, tile_spares, cluster_metal, cluster_recovery, cluster_crossing, cluster_handshake, cluster_hold
     - CI
     -
     -
     -
     -
     -
     -
     - clean clone of 9d30c37, .ci/run: 21 steps passed in 24 min 9 s (ci-hold 126 s)
