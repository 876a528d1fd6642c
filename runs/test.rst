Release 2.4: manufacturing test of release 2.3
==============================================

Release 2.4 adds stuck-at patterns, chain descriptions, the protocol and their checks to release 2.3,
whose final netlists and parasitics are the inputs of every run below: ``tile_spares`` (12,521 cells)
and ``cluster_recovery`` (9,828 cells at the top, 109,996 with the eight tiles). The figures come from
the release run ``release-2.4`` (runs/release.rst, section Release 2.4), which gave the same coverage,
pattern counts, vectors and margins as the working runs on the same views (``test-dev``) that chose the
settings.

Generator
---------

The packaged ATPG tool that crates.io serves, quaigh 0.0.6, was installed first with ``cargo install
quaigh``. Its build stopped in its SAT dependency (``rustsat-kissat 0.1.6``), whose build script clones
the solver's sources from a host that this machine cannot reach::

    error: failed to run custom build command for `rustsat-kissat v0.1.6`
      Could not clone repository https://github.com/arminbiere/kissat.git: failed to resolve address for
      github.com: Name or service not known; class=Net (12)

The project therefore generates and grades its patterns with its own program, ``dft/engine`` (C++17,
standard library only): three-valued bit-parallel fault simulation with fault dropping, random patterns
64 at a time, PODEM on each remaining fault, tests merged into one cube before random fill, and
reverse-order compaction. ``make dft-engine-test`` checks it against an independent brute-force
evaluator on 300 seeded random models (every detection confirmed on its pattern and output, every
proof of untestability by enumeration, the same files at 1 and 3 threads) and on hand-written cases,
and fails on a wrong expected file, a planted fault in its multiplexer rule and a planted unsound
pruning rule (seen once each). Before merging, the cluster's fab_clk set had 1,696 patterns; with it
649, with every fault in the same state.

Model and its check
-------------------

``dft/model.py`` writes each level's model from the final netlist and the kit's Liberty functions, with
a node on every cell pin. The cluster's fab_clk model has 982,390 nodes, 40,874 inputs and 40,879
observed points; the tile's 108,161 nodes. The model is checked by simulating its patterns on the
routed netlist, whose expected values come from the model:

.. list-table::
   :header-rows: 1

   * - Run (zero delay, random functional inputs, seed 1)
     - Patterns
     - Vectors
     - Strobes compared
     - Result
     - Time
   * - tile, fab_clk set
     - 312
     - 1,483,001
     - 1,451,153
     - pass
     - 1.5 min
   * - cluster, fab_clk set
     - 649
     - 3,079,798
     - 25,778,751
     - pass
     - 6.7 min
   * - cluster, apb_clk set
     - 17
     - 85,382
     -
     - pass
     -
   * - cluster, clamp pattern
     - 1
     - 9,676
     - 1,544
     - pass
     -

After ``test_setup`` the 21 non-scan flip-flops with a constant in the model hold it on the netlist,
and the other 41 (the power controller's output registers) are unknown in the model and not checked.
A model with one cell pin read inverted (``dft/model_fault.py``, the first pin node of a detected
fault) gives expected values that the netlist contradicts (``make dft-model-fault-tile``,
``dft-model-fault-cluster``).

ATPG runs
---------

.. list-table::
   :header-rows: 1

   * - Set
     - Seed
     - Backtracks
     - Faults targeted
     - Detected
     - Untestable
     - Aborted
     - Patterns
     - Time (4 threads)
   * - tile alone, fab_clk
     - 1
     - 2,000
     - 85,887
     - 51,541
     - 34,346
     - 0
     - 312 (183 random, 167 generated, before compaction)
     - 17 s
   * - cluster, fab_clk
     - 1
     - 2,000
     - 712,201
     - 513,825
     - 198,327
     - 49
     - 649 (320 random, 331 generated, 11,377 faults merged)
     - 173 s
   * - cluster, apb_clk
     - 2
     - 2,000
     - 1,237
     - 719
     - 518
     - 0
     - 17
     - 1 s

The faults left are then classed by the same search with 20,000 backtracks (external, non-scan,
blocked), each step in 10 to 15 s. The 49 aborted faults of the fab_clk set are the enables and test
enables of 17 band clock gates: given 200,000 backtracks, 9 were proved untestable and 40 still aborted.

Coverage
--------

.. list-table::
   :header-rows: 1

   * - Class (collapsed faults)
     - Tiles
     - Top
     - Cluster
   * - detected by a capture pattern
     - 423,498
     - 11,660
     - 435,158
   * - detected by the chain test
     - 291,440
     - 15,650
     - 307,090
   * - detected by the clamp pattern
     - 0
     - 843
     - 843
   * - undetectable: unused, tied, redundant, blocked
     - 6,272, 4,096, 65,760, 40
     - 1,060, 813, 615, 63
     - 7,332, 4,909, 66,375, 103
   * - external
     - 8
     - 5,504
     - 5,512
   * - ATPG untestable: aborted, behind a non-scan register
     - 0, 0
     - 50, 553
     - 50, 553
   * - not detected (behind the clamp and band reset overrides)
     - 0
     - 854
     - 854
   * - total (uncollapsed)
     - 791,114 (957,792)
     - 37,665 (60,122)
     - 828,779 (1,017,914)
   * - test coverage (target)
     - 100.00% (98%)
     - 95.08% (97%)
     - 99.80% (98%)
   * - fault coverage
     - 90.37%
     - 74.75%
     - 89.66%

Each level's classes add up to two faults a cell pin of its netlist, counted again from the netlist
(``make dft-class-sums``; a class one short fails it). The 65,760 redundant faults of the tiles (8,220 a
tile) are the second and third inputs of the OA332 and AO332 cells of the track multiplexers, which
synthesis tied to one net: 1,145 and 1,131 OA332 cells and 871 and 835 AO332 cells have A2 and A3, or B2
and B3, on the same net, so a stuck-at on one of them cannot change the output. Mapping those
multiplexers to OA222 and AO222 cells would remove them; they do not count against test coverage. The
tile alone, with its ports unknown, reaches 100.00% test coverage and 78.84% fault coverage, with 11,558
external faults.

The top misses its 97% target. Three attempts were made, each on the whole cluster:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Top
     - Cluster
   * - 1
     - first classes, 200 backtracks, the clamp pattern loaded with ones throughout and observed at every
       band flip-flop
     - 94.97%
     - 99.80%
   * - 2
     - 2,000 backtracks in generation and 20,000 in the class steps (aborted 54 to 50)
     - 94.99%
     - 99.80%
   * - 3
     - the clamp pattern graded exactly as the STIL applies it (its load from its description, the 1,536
       band registers observed, the clocks stopped after the pulse), and graded again with every track
       input at 1, which is reported and not credited
     - 95.08% (97.80% with the track inputs at 1)
     - 99.80%

The classes that limit the top are the faults behind the overrides that the clamp pattern does not
show (854) and those behind the non-scan registers (553):

* 768 of the 854 are the band reset input of the incoming registers' data gates (``port_in &
  !reset[s]``) stuck inactive. In the clamp pattern the band reset holds the gate's output at 0 only if
  the track input is known. Applying the clamp pattern to every cluster of the chip at once, with the
  chip's edge track inputs held at 1, would show 806 of the 854 (attempt 3). Without that condition, a
  design change is needed: a test point that gives the data gate a known input in test mode.
* The 553 are the power controller's 41 output registers (clamps, band resets, tile resets, tile clock
  enables, the request) with their next-state logic and their reset pins. They have asynchronous resets,
  for which the kit has no scan flip-flop. Observing their data inputs through a scan flip-flop (an XOR
  tree into one spare scan flip-flop) would recover most of them.

Chain test
----------

The chain test class counts only because the chain flush passes on the routed netlists:

.. list-table::
   :header-rows: 1

   * - Flush
     - Zero delay
     - SDF at SS (late values)
     - SDF at FF (early values)
   * - tile
     - pass
     - pass, 0 timing-check violations
     - pass, 0 timing-check violations
   * - cluster
     - pass
     - pass, 0 timing-check violations
     - pass, 0 timing-check violations

A stuck SI pin in tile (0, 1)'s chain fails chain 1 at zero delay, SS and FF, and a stuck-at-0 test
enable of ``u_band_north.g_segment[1].u_incoming_clock_gate.u_icg``, whose enable is low at 2,299 of the
flush's 4,745 shift edges, fails chain 8 (1,413 wrong bits at zero delay, every bit unknown with SDF).
Every leaf cell of both netlists has its SDF entry except the tie cells, whose models have no paths,
and the simulator annotates every path, wire and timing check. The shift margins, from static timing
with the shift mode's derates and uncertainty and the tester's 2 ns at the ports:

.. list-table::
   :header-rows: 1

   * - Level, corner
     - scan_in setup / hold (ps)
     - chain links setup / hold (ps)
     - scan_out setup / hold (ps)
   * - tile, SS
     - +8,021.7 / +1,863.1
     - +9,552.8 / +44.8
     - +7,597.5 / +2,305.0
   * - tile, FF
     - +8,006.8 / +1,912.9
     - +9,778.9 / +12.0
     - +7,782.4 / +2,150.1
   * - cluster, SS
     - +8,001.3 / +1,649.1
     - +9,552.8 / +10.4
     - +7,145.3 / +2,325.1
   * - cluster, FF
     - +7,990.3 / +1,805.9
     - +9,778.8 / +5.6
     - +7,524.7 / +2,156.8

The worst link hold, +5.6 ps at FF, runs from ``u_band_north.g_segment[0].g_track[7].incoming[7]`` to
``u_band_north.g_segment[0].load``.

Timed pattern runs
------------------

The first 3 patterns of the tile's set and the first pattern of each of the cluster's sets run with SDF
at SS (late values) and at FF (early values), shift at 100 MHz with the clock tree's arrivals from the
SDF (``make dft-timed``). The cluster's runs take about 20 vectors a second, so one pattern (9,574
vectors with setup and unload) is what fits a release run.

In the release run (runs/release.rst, section Release 2.4) on 6a21b62, four of the six runs passed and
both runs of the cluster's apb_clk set failed. At SS two setup violations on ``u_power.state[0]``, 26
and 3 ps inside limits of 37.6 and 25.4 ps, made the flip-flop unknown during the load, and the unload
read it and chain 8's bit 112 as unknown. At FF 23 violations made five bits of chain 8 unknown. The
limits were those of the kit model's unconditional check on D. Its D cone holds
``u_command_crossing.standby_held``, which apb_clk clocks, and in shift both clocks pulse together, so
the apb_clk edge's new value reaches D just before fab_clk's edge. With ``scan_en`` high the flip-flop
takes SI and D cannot change it; the model checks D a second time under ``scan_en`` low, and that
check did not fire. 498fe17 gives the timed runs a copy of the SDF without the unconditional checks on
D, SI and SE of the scan flip-flops, wherever the same cell has conditional checks for that pin, edge
and kind (``dft/sdf_scan_checks.py``: 479,376 entries of 39,948 flip-flops in the cluster, 56,844 of
4,737 in the tile); the flush keeps them all. Eighteen of the 23 violations at FF fell on seven of the
power controller's non-scan registers (``band_reset_on[4,5,9]``, ``clamp_on[0,8]``, ``reset_on[4,5]``),
which the test model holds unknown after ``test_setup``; since 498fe17 violations on those registers are
counted and named apart, and any other fails the run. The new rule, applied to the two failed runs'
reports of 6a21b62, still fails them (2 and 5 violations on scan flip-flops). The six runs were
repeated on 498fe17 in the same checkout:

.. list-table::
   :header-rows: 1

   * - Run
     - Vectors
     - Strobes
     - Timing checks annotated
     - Violations
     - Result
     - Time
   * - tile, fab_clk, 3 patterns, SS
     - 18,959
     - 14,066
     - 154,206
     - 0
     - pass
     - 451 s
   * - tile, fab_clk, 3 patterns, FF
     - 18,959
     - 14,066
     - 154,206
     - 0
     - pass
     - 443 s
   * - cluster, fab_clk, 1 pattern, SS
     - 9,574
     - 39,659
     - 1,299,380
     - 0
     - pass
     - 1,789 s
   * - cluster, fab_clk, 1 pattern, FF
     - 9,574
     - 39,659
     - 1,299,380
     - 0
     - pass
     - 1,684 s
   * - cluster, apb_clk, 1 pattern, SS
     - 9,574
     - 39,942
     - 1,299,380
     - 0
     - pass
     - 1,745 s
   * - cluster, apb_clk, 1 pattern, FF
     - 9,574
     - 39,942
     - 1,299,380
     - 18, all on the seven registers held unknown
     - pass
     - 1,670 s

Every run annotated every cell, path and wire, and every strobe of the scan outputs matched, the 21
non-scan flip-flops with a constant in the model included. The SDF files rebuilt on 498fe17 (its
``dft/flush.py`` is an input of theirs) gave filtered copies identical to the one made from 6a21b62's SDF
for a trial run, and the same shift margins.

Injected faults
---------------

``dft/inject_select.py`` draws 300 faults that a capture pattern detects, at random with seed 2024, and
one for each cell master, pin and stuck value that has such a fault: for the tile from the tile's own
set (609 faults), and in the cluster one sample of the top's faults (845) and one of the tiles' faults
inside the cluster (627), both from the cluster's sets. The cluster's runs inject both samples, 1,437
faults with the fab_clk set and 35 with the apb_clk set; the assignment in ``dft/dft.mk`` that names the
top's sample alone comes after the rules are written and has no effect. Each is forced on its pin in the routed netlist, its
pattern is loaded by force, one capture pulse is simulated, and at least one observed flip-flop must
differ from the good response. A fault that no pattern can detect, planted in the list, fails the run.
Cell masters, pins and stuck values without any fault that a capture pattern detects (clock pins, SI,
tie outputs and the like) are listed beside the list (``inject.txt.unmatched``).

A planted stuck-at on a D input in a copy of each netlist fails the pattern run at exactly the pattern
and flip-flop where the generator's fault simulation first detects it.

The first injected-fault run of the tile (``test-dev``, on 6a21b62's parent) missed 4 of 609 faults:
``rebuffer1477/Y`` stuck at 0 and at 1, ``rebuffer1475/A`` stuck at 0 and ``rebuffer1468/A`` stuck at 1.
Each is an inverter between a track output register's QN and both its output port and the next
flip-flop's SI, collapsed with that register's QN fault. The model credited them to a capture pattern
because a register that holds its load shows its QN node in the unload, but the injected-fault runs read
each flip-flop's own QN, where the fault does not appear. On the tester every unload passes through the
faulty inverter, so these are chain-test faults. Since 6a21b62 every fault on the scan path is counted
in the chain test class, whether or not a capture pattern also shows it, and the injection draws from
the capture class alone; the tile's 609 faults then all failed their patterns.

Unchecked
---------

* The SDF runs use SS with the late values and FF with the early values, without the sign-off's 5%
  derate or clock uncertainty, which only the static shift margins above include.
* The simulator reports, for every scan flip-flop, negative setup and hold limits that cannot all hold
  at once, and resolves them in a way that was not examined; it does so with the unconditional checks
  dropped too.
* The timed runs drop the scan flip-flops' unconditional checks on D, SI and SE, and count violations
  on the seven power controller registers apart. A race into D while ``scan_en`` is high, or into one of
  those registers, then shows only where it changes an observed value; the conditional checks still
  judge D while ``scan_en`` is low.
* No check compares the kit model's conditions with the cell's Liberty; the filter takes them as the
  model gives them.
* With SDF the stuck test enable makes chain 8 unknown rather than wrong; why was not traced.
* The timed runs cover the first patterns of each set, not all of them.
* The chain test class is credited from the flush alone: a fault in it is taken as detected because it
  breaks the shift path, not by a simulation of each fault.
* The test model's three-valued simulation is pessimistic where a cell's sum-of-products function
  reconverges, which can only leave faults undetected, never credit one falsely.
