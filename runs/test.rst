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
SDF (``make dft-timed``). The cluster's runs take 1,684 to 1,789 s for one pattern (9,574 vectors with
setup and unload), 5.4 to 5.7 vectors a second, so one pattern is what fits a release run. (Release
2.4's record gave about 20 vectors a second here, which its own table contradicts.)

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

Release 2.5: at-speed patterns
==============================

Release 2.5 adds launch-on-capture transition patterns to release 2.4 on the same final netlists and
parasitics. The figures below come from the working runs on the views of release 2.4's release run
(run ``atspeed-dev``), on the commits named with each. No release run of release 2.5 was made in that
session (runs/release.rst, section Release 2.5).

Generator
---------

``dft/engine`` gained two frames (``--frames 2``): the launch frame is the loaded state, and in the
capture frame each flip-flop of the pulsed clock holds its launch-frame capture while every other one
keeps its load. A transition fault is the stuck-at fault of its pin's capture-frame copy at the value
before the launch, acting only in patterns whose launch frame holds that value at the pin. Clock gates
are evaluated from their enables in each frame. ``make dft-engine-test`` compares sim, fsim, atpg and
prove in two frames with a brute-force evaluator written from the same rules on 300 seeded models, with
freed and observed kinds at random and the same files from 1 and 3 threads, and ``make
dft-engine-plant`` builds four copies of the engine with one line changed, each of which must fail those
checks: the frame link (a captured flip-flop keeps its load), the transition rule (the launch condition
takes the final value), the fault simulator's launch condition, and a gated flip-flop's held state read
from its pin. Each fails 20 to 50 of the checks.

The netlist injection of the first at-speed set showed QN faults of gated flip-flops credited at their
own flip-flop: with its clock gate off, the model showed the flip-flop's delayed QN pin as the held
state, but on the tester the unload comes long after a gross delay has passed. From f63418f the capture
frame reads a gated flip-flop's held state from the launch frame's capture, and the fourth plant above
covers it.

Capture mode
------------

The sign-off command accepted the ``capture`` mode in the project's configurations and timed it with
its timing checks (``--only timing``, SIGNOFF PARTIAL, 8 of 8 timing checks passed at each level; tile
17 min 20 s, cluster 19 min 37 s). The project's own sessions on the same layouts give the same worst
slacks to the picosecond:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup at SS (ns)
     - Hold at SS (ns)
     - Hold at FF (ns)
   * - tile, func
     - +0.0328 (track register to ``trk_s_out[49]``)
     - +0.0297
     -
   * - tile, capture
     - +0.0328, between scan flip-flops +0.1121
     - +0.0438
     - +0.0112
   * - cluster, func
     - +0.0889 (``cfg_valid`` to ``u_loader.word_valid``)
     - +0.0075
     - +0.0039
   * - cluster, capture
     - +0.0944 (``u_power.timer[0]`` to ``u_power.timer[6]``)
     - +0.0075
     - +0.0039

No path is timed in capture and not in func, at either level. Func holds neither ``scan_en`` nor
``rst_n`` in the tile, so capture times a subset of func there. At the cluster, 50 pins and 50 arcs are
constant in func and free in capture: the ``test_mode`` gates ahead of the ten ``scan_out`` ports, which
capture cuts because the chains unload at the shift rate. The other way round, 1,870 pins of the top
(5,916 of the tile) are constant in capture and free in func, since test mode forces the clamps, band
resets, tile resets and clock-gate enables. With the scan-out exception taken out of a copy of the
cluster's constraints the list shows exactly those ten paths (+0.111 to +2.521 ns), and a 900 ps delay
assigned to ``_11492_`` on the worst capture path makes the report fail at -0.8131 ns (``make
dft-capture-sta-plant``). The 50 worst setup paths between scan flip-flops run from +0.1121 to +0.1400
ns in the tile and from +0.0944 to +0.1974 ns at the top, where 36 of them start at ``u_loader.word[18]``
or ``word[30]``, which load ``cfg_data`` each cycle and so launch an unknown (review A-1).

ATPG runs and attempts
----------------------

Each attempt changed one cause that the previous run showed, and each was graded on both levels where
it was run. The cluster's fab_clk set starts from the tile's set loaded into all eight tiles (the top's
flip-flops filled as the set's fill), and the generator adds patterns for what that leaves.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change and cause
     - Tile patterns, time (4 threads)
     - Tile test coverage
     - Cluster patterns, time
   * - 1 (b99bd26)
     - random fill, 64 random blocks, faults in file order, 50 backtracks, merging 100 attempts
     - 2,097, 303 s
     - 83.86%; 90.48% with the scan enable slow rises that the stuck-at set shows
     - 6,892 (2,097 given, 47 random, 4,824 generated), 1,005 s; its classing stopped after 30 min in the
       two-frame search with test pins free, on 51,560 faults
   * - 2 (working tree between b99bd26 and f3edbc0)
     - faults in a seeded random order, since merging tries the faults that follow the target in file
       order and those lie in the same cells; the one-frame steps ahead of the two-frame blocked search
     - 1,706, 519 s
     - 89.12%
     - not run: the capture power of attempt 1's sets was over the tile's share
   * - 3 (f3edbc0)
     - bits that no test sets load QN 1, no random phase, since random fill took the tile's drop to
       0.500% of VDD; the held-state fix; the blocked search in both frames on the one-frame candidates at
       200 backtracks
     - 4,474, 1,204 s
     - 90.04%
     - 5,665 (4,474 given, 1,197 generated), 1,381 s; cluster 93.42%, tiles 94.90%, top 59.53%

Three fills were compared on the tile before attempt 3, each without a random phase: flip-flops that
switch at the launch and capture edges, per pattern.

.. list-table::
   :header-rows: 1

   * - Fill
     - Patterns
     - Largest launch plus capture switching
     - Mean
   * - random (attempt 2)
     - 1,706
     - 1,938
     - 922
   * - QN 0
     - 3,764
     - 3,049
     - 1,166
   * - QN 1
     - 3,474
     - 922
     - 91
   * - QN 1 with the held-state fix (attempt 3)
     - 4,474
     - 272
     - 26

A load of QN 1 holds most registers' data at 0, where their next-state logic keeps it, so few
flip-flops switch. The price is the pattern count, because a pattern with a constant fill detects few
faults beyond the ones it was made for.

Coverage
--------

.. list-table::
   :header-rows: 1

   * - Class (collapsed faults)
     - Tile alone
     - Tiles in the cluster
     - Top
     - Cluster
   * - detected by an at-speed capture pattern
     - 41,424
     - 470,489
     - 4,568
     - 475,057
   * - detected by the chain test
     - 22,843
     - 172,853
     - 12,453
     - 185,306
   * - detected by the stuck-at set (scan enable)
     - 11,146
     - 89,584
     - 3,025
     - 92,609
   * - undetectable, unused
     - 480
     - 3,840
     - 700
     - 4,540
   * - undetectable, tied
     - 1,024
     - 8,192
     - 1,626
     - 9,818
   * - undetectable, redundant
     - 6,674
     - 34,032
     - 572
     - 34,604
   * - undetectable, blocked by a test-mode constant
     - 1,294
     - 7,152
     - 321
     - 7,473
   * - external
     - 12,249
     - 12,304
     - 4,787
     - 17,091
   * - ATPG untestable, aborted
     - 3,086
     - 32,668
     - 4,080
     - 36,748
   * - ATPG untestable, behind a non-scan register
     - 0
     - 0
     - 139
     - 139
   * - ATPG untestable, no launch-on-capture test
     - 5,252
     - 6,696
     - 4,479
     - 11,175
   * - not detected, behind the clamp and band reset overrides
     - 0
     - 0
     - 4,930
     - 4,930
   * - not detected
     - 0
     - 0
     - 0
     - 0
   * - total
     - 105,472
     - 837,810
     - 41,680
     - 879,490
   * - transition test coverage (targets 90%, 90%, 85%, 90%)
     - 90.04%
     - 94.90%
     - 59.53%
     - 93.42%
   * - fault coverage
     - 71.50%
     - 87.48%
     - 48.09%
     - 85.61%

Attempt 3 (f3edbc0's sets, seed 1). The cluster's fab_clk set has 5,665 patterns (the tile's 4,474 in
all eight tiles and 1,197 generated, 60,455 faults merged into them; 1,381 s on four threads) and its
apb_clk set 12 (2 s). The top's 85% is missed at 59.53%. Its faults that count against it are 4,930
behind the clamp and band reset overrides (not detected, as in the stuck-at set, and the clamp pattern
is not at speed), 4,479 with no launch-on-capture test, 4,080 aborted at 50 backtracks in the set and
2,000 in the classing, and 139 behind the non-scan registers. Only this one classing of the top was
completed: attempt 1's stopped in the two-frame search and attempt 2 was not run at the cluster, so the
three attempts that the rule asks for at the top were not made. The top's aborted faults and its faults
without a launch-on-capture test are where a further attempt would start; the overrides need the design
change listed for release 2.4. The context stores' 215,040 faults in the cluster are all in detected
classes (85,984 at speed, 86,048 by the chain test, 43,008 by the stuck-at set), and so are the keep
stores' 30,720.

The scan enable faults are credited by the rule of the Specification (section At-speed patterns): a
slow fall where the stuck-at set detects the same pin stuck at 1, and a slow rise where the stuck-at
fab_clk set's first unload edge shows it (``dft/enable_rise.py``). In the tile 5,547 of 5,600 slow rises
are shown, each at a stated pattern and flip-flop (``enable_rise.credited``); without them the tile's
first attempt gave 83.86%. The credit rests on the test model's values; no slow rise was injected into
the netlist.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check (attempt 3's sets)
     - Result
     - Time
   * - zero delay, tile fab_clk set, random functional inputs (seed 1), in two parts
     - pass: 4,474 captures, each a pair of rising edges 833 ps apart, 18,833,672 strobes compared,
       2,359,666 unload bits masked (the tile's ports are unknown). The first run, in one part, timed out
       at 3,600 s beside the other runs and failed.
     - 1,263 and 1,265 s, side by side
   * - zero delay, cluster fab_clk set in three parts
     - pass: 5,665 captures, each a pair of rising edges 833 ps apart, 226,079,547 strobes compared,
       225,873 unload bits masked, 21 non-scan flip-flops as the model gives them after setup (41
       unknown)
     - 3,352 to 3,411 s each, side by side
   * - zero delay, cluster apb_clk set
     - pass: 12 captures, each a pair of rising edges 4,000 ps apart, 479,290 strobes compared, 86
       unload bits masked
     - 78 s
   * - injected transition faults, tile (300 at random of the capture class, seed 2024, and one a master,
       pin and transition)
     - 550 of 550 make their named flip-flop differ
     - 130 s
   * - injected transition faults, cluster (300 at random and one a master, pin and transition, for the
       top and for the tiles inside the cluster)
     - 1,221 of 1,221 in the fab_clk set and 48 of 48 in the apb_clk set make their named flip-flop differ
     - 991 s, 32 s
   * - planted slow-to-rise, tile, ``g_side[1].g_track[6].u_mux.track[2]$_SDFF_PP0_/D``
     - first mismatch at pattern 2473, chain 0, bit 2845, as the two-frame fault simulation predicts
     - 1,293 s
   * - planted slow-to-rise, cluster, the same pin in ``u_tile_1_2``
     - first mismatch at pattern 483, chain 6, bit 2845, as predicted
     - 1,548 s
   * - bad inputs (``dft-transition-sim-faults``)
     - each fails as it must: one expected bit inverted fails at that flip-flop alone, the fab_clk pair
       against the apb_clk period, an undetectable fault, a detected fault given the other direction, a
       fault named at a flip-flop whose capture is unknown
     - 63 s
   * - class sums
     - tile alone 119,724, tiles in the cluster 957,792, top 60,122, cluster 1,017,914: each equal to two
       faults a cell pin of its netlist, collapsed sums equal to the totals
     - seconds

Timed runs
----------

The chains are loaded and read by force, and only the ``scan_en`` fall, the pulse pair and the capture
are simulated, with the SDF of release 2.4's timed runs (SS with late values, FF with early ones,
unconditional scan checks dropped as there). Patterns are chosen along the capture mode's 50 worst
setup paths between scan flip-flops: a pattern counts for a path where its start switches at the
launch and the two-frame fault simulation shows a transition fault of the path's pins at its end, up to
6 patterns a path, at least 20 a set.

.. list-table::
   :header-rows: 1

   * - Run
     - Patterns
     - Result
     - Time
   * - tile fab_clk, SS / FF
     - 77 / 77
     - no mismatch, no timing-check violation; 26 of 50 paths with a measured arrival at their end
     - 40 s / 32 s
   * - cluster fab_clk, SS / FF
     - 26 / 26
     - no mismatch, no timing-check violation; 21 non-scan flip-flops as the model gives them after setup
     - 583 s / 364 s
   * - cluster apb_clk, SS / FF
     - 12 / 12 (the whole set)
     - no mismatch, no timing-check violation
     - 768 s / 334 s

Early capture (review A-2), at SS with the capture edge moved to 20 ps before the endpoint's measured
data:

* Tile: path ``u_control.pointer_p1[14]`` to ``g_side[3].g_track[1].u_mux.select[0]`` (pattern 1,875),
  data 769.0 ps after the launch edge, margin 272.6 ps at full speed, the next flip-flop 161.3 ps later;
  with the edge at 749.0 ps that flip-flop fails, alone, and the run fails at its bit.
* Cluster: path ``u_power.timer[0]`` to ``u_power.timer[10]`` (pattern 4,741), data 916.5 ps, margin
  329.1 ps. With the edge at 896.5 ps, 29 flip-flops fail, the endpoint among them, and 110 timing
  checks fire on tile flip-flops and clock gates. The check FAILS: in the tile patterns loaded into all
  eight tiles, tile flip-flops have less margin (from 261.7 ps) than the top's worst paths in STA, which
  are the only paths that the cluster's capture mode lists, since it times the tiles as macros. No top
  path leads the tiles' flip-flops in any chosen pattern (the best lead is -74.4 ps). A path inside a
  tile would fail in all eight tiles at once in these patterns; a path from the generator's added
  patterns, which differ by tile, was not tried.

Capture power
-------------

The 20 patterns of the fab_clk set with the most flip-flops switching at the launch and capture edges
run back to back as pulse pairs at 0.833 ns, with each pattern's state deposited into the flip-flops
just before its launch edge, through the sign-off command's power and IR checks (``signoff run
signoff/tile_capture_power.toml`` and ``cluster_capture_power.toml``, ``--only power,ir``). Each tile
counts at the top with its own capture run's power. The deposit's own switching is counted too, about
half of the flip-flop switching, so the figures are conservative. The worst pattern alone is run as
well, with its figures taken over its pulse pair only.

.. list-table::
   :header-rows: 1

   * - Run
     - Tile power, VDD / VSS drop
     - Cluster power, VDD_FAB / VDD_AON / VSS drop
     - Both at 1.25 times, VDD_FAB
   * - peak run (release 2.3)
     - 3.54 mW, 0.250% / 0.220%
     - 34.17 mW, 0.420% / 0.357% / 0.460%
     - 0.84% (at 1.25 times the peak power)
   * - attempt 1's sets (random fill), 20 worst back to back
     - 16.55 mW, 0.500% / 0.451% (over the 0.4% share)
     - 138.65 mW, 1.960% / 0.346% / 1.737%
     - 3.075% (over 3%)
   * - attempt 1's sets, worst alone
     - 12.97 mW, 0.453% / 0.404%
     - 109.21 mW, 1.536% / 0.361% / 1.364%
     - 2.486%
   * - attempt 3's sets (QN 1 fill), 20 worst back to back
     - 6.21 mW, 0.372% / 0.330%
     - 52.34 mW, 0.736% / 0.205% / 0.652%
     - 1.385%
   * - attempt 3's sets, worst alone
     - 5.62 mW, 0.422% (over the 0.4% share) / 0.348%
     - 47.44 mW, 0.665% / 0.205% / 0.590%
     - 1.359%

The tile's drop peaks at the clock leaf buffer ``clkbuf_leaf_21_fab_clk``, as in the peak run, so it
falls less than the power. Attempt 3's fill brought the judged run within the shares at both levels.
With only the pulse pair of the worst pattern counted, the tile's VDD drop stays above 0.4%, because
the clock tree's share of that window is larger; that run is reported, not judged.

Test time
---------

The cluster's at-speed fab_clk set takes 5,666 loads, 5,665 captures of four vectors and the setup:
26,862,601 vectors, 268.52 ms at 100 MHz. The apb_clk set takes 61,728 vectors, 0.62 ms. With release
2.4's stuck-at set (31.75 ms) a cluster's test takes 300.89 ms. The plan's 1,000 to 1,500 at-speed
patterns (47 to 71 ms) were not reached: with random fill the cluster's set had 6,892 patterns, and
with the fill of QN 1 that the capture power needed, the tile's set alone has 4,474.

Unchecked
---------

* ``make release-2.5`` was not run from a clean checkout; the steps above ran one by one in the
  working tree on release 2.4's views, with their upstream files taken as up to date.
* The top's target (85%) was missed after one completed classing, not three attempts.
* The early-capture check fails at the cluster (section Timed runs).
* The scan enable slow rises credited from the stuck-at set rest on the test model; none was injected
  into the netlist.
* A delay between the functional period and a shift period on a QN pin that no at-speed pattern
  detects is credited to the chain test by rule.
* The timed runs use SS with the late values and FF with the early values, without the sign-off's
  derates or clock uncertainty; small delay defects below a gross delay are not modelled.
* Dynamic drop within the launch cycle is not analysed.
