Verification
============

The cluster is checked by one testbench, ``cluster_tb``, which drives ``cluster`` and a reference model,
``cluster_model``, with the same inputs and compares every output of the two. The model is written from the
interface alone. It keeps the stores of every multiplexer in arrays and follows the tile pipeline, the loader,
the sequencer, the boundary registers and clamps, the power controller and the APB slave cycle by cycle,
with the two-stage synchronizers of both crossings on both clocks. Its number of contexts is
``rtc_pkg::CONTEXTS``.

fab_clk runs at the period given by ``+period_ns``. apb_clk runs at 4.0 ns with a phase set by the seed, and
an edge of it that would come within 15 ps of a fab_clk edge is delayed by 30 ps. Every output is sampled in
the instant before each rising edge of its clock and compared with the model. These are the tracks,
``cfg_ready``, ``cfg_reload`` and ``pwr_fab_req`` on fab_clk, and ``apb_pready``, ``apb_prdata`` and
``apb_pslverr`` on apb_clk. ``scan_out`` is
compared on fab_clk in every cycle, and must be 0 on all ten chains because ``test_mode`` stays low in
every run. Inputs change on the falling edge of their clock, and the resets away from the edges of both
clocks.

Each run also makes directed checks whose expected values are worked out from the interface by hand, for
example the cycle of the wake request after a fab_clk reset, the cycle at which ``cfg_ready`` rises after the
acknowledge, or the value that a known program puts on a track in a given D stage. A run prints
``BENCH PASS`` only when no output differed from the model and no directed check failed. A watchdog ends
every run.

Bench models
------------

.. list-table::
   :header-rows: 1

   * - Module
     - Role
   * - ``regulator_model``
     - Answers ``pwr_fab_req`` after a set delay (about 20 cycles fast, 850 to 950 slow). It finishes a
       power-up once started, so a request cut short by a reset still gets its late acknowledge. It can
       also glitch (pulses of one to five cycles against the level), stay silent, or drop the acknowledge
       while on and hold it low until the request falls.
   * - ``stream_source``
     - The chip's configuration source. It sends its program from the first word at each rise of
       ``cfg_reload`` and drops it when ``cfg_reload`` falls. Other words are sent when no program is being
       loaded.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Contents
     - Findings
   * - ``+test=workload``
     - Wake after the fab_clk reset, full reload without multicast, then the peak traffic: random data on
       every input track in every cycle, a new context in every cycle with no keep, every slot written and
       read, for 1,000 microcycles. Register reads at the end.
     - reload request
   * - ``+test=config +seed=1``
     - Multicast by row and column masks and empty masks. A pair write accepted at every phase of the user
       cycle, with the first D stage that uses it checked. Keep on context 0 after another program, once
       without a reset and once after a reset of the tiles. Stream errors of each kind counted exactly, the
       upper word of the last pair at an odd count, counters read while they count, failed transfers.
       Twice a program with every context kept and a last word to tile (0,0) alone, then a standby, a wake
       and a reload of every other pair, so that the pairs left out must read as reset, and the first
       running D stage must send the track registers' reset values. A program in which every context after
       the fourth reads the slot that the one before it names, and one in which the first half of the
       contexts reads the slots that the second half wrote, across a stop and a run. A program that
       alternates select 0 and keep (with select 12 stored) across the contexts and then swaps them, so
       that every track passes straight through the cluster and a keep bit read as 0 lets a zero through.
     - DR-5, DR-7, torn counters
   * - ``+test=sync +seed=2``
     - Outputs looped back to the inputs as a neighbouring cluster would take them, through six stops and
       runs (three stopping in the last three contexts), checked value by value against a model that never
       stops. A run at every phase of ``cfg_sync``. A sync pulse off the wrap while idle (relock) and while
       running (sync error). Standby and wake while the neighbours' data and ``cfg_sync`` go on.
     - DR-1, DR-6, R2-1
   * - ``+test=resets +seed=3``
     - ``fab_rst_n`` alone and ``apb_rst_n`` alone in mid-traffic, after an even and an odd number of
       commands, with an access in the first cycle after each reset. Commands during the fab_clk reset and
       while one is pending. Three apb_clk resets during a pending command: one while a standby waits for
       the wake sequence after a fab_clk reset (dropped, and the cluster stays on), one after the fab_clk
       side has applied a standby (applied once), and one before the fab_clk side has seen the request
       (dropped). Power commands written in the first apb_clk cycles after ``fab_rst_n`` rises, once while
       the fab_clk reset synchronizer is still releasing: the writes while the apb_clk side sees the
       reset fail, exactly one is taken, the 1,026-cycle quiet wait is not shortened, and the command is
       applied when the wake ends.
     - DR-4, R3-5
   * - ``+test=power +seed=4``
     - Regulator glitching through the quiet wait, a standby and a wake. A wake waiting for the acknowledge
       to fall. A reload cut short by standby, then a wake and a full reload. The acknowledge dropped while
       on, then a standby in off, which does nothing, and the acknowledge dropped in wake reset and in wake
       clamp. A silent regulator with a standby waiting behind the wake, dropped by a fab_clk reset shorter
       than an apb_clk cycle. Then a slow regulator (850 to 950 cycles): a fab_clk reset while waiting for
       the acknowledge to fall, another during the wake that follows, whose late acknowledge must be
       waited out, and a slow wake.
     - DR-2, DR-4, R2-2, R2-3, R2-5

Every run reloads the tiles on ``cfg_reload`` after each wake, and the counters are read while they count
in ``config``. The five runs took 11.4 s together in Verilator in the sign-off command's bench check, most of it
in the 1,024-cycle quiet waits after each fab_clk reset and in the tiles' clock gates.

Findings
--------

The design review's findings are checked as follows. DR-6 was replaced by R2-1, so the loop-back run
checks the behaviour of R2-1: every boundary register loads on the edges of the tiles' track registers, and
after every stop and run the outputs carry the same values, in the same order, as those of a cluster that
never stopped.

.. list-table::
   :header-rows: 1

   * - Finding
     - What the testbench checks
   * - DR-1
     - Runs at every phase of ``cfg_sync``, relock while idle, the sync error while running, and a wake while
       the neighbours run on (``sync``).
   * - DR-2
     - Glitches filtered through the quiet wait, standby and wake. The request held low after a fab_clk
       reset until the acknowledge has been low for 1,024 cycles, a wake waiting for the acknowledge low,
       and faults in wake reset, wake clamp and on (``power``).
   * - DR-4
     - Each reset alone after an even and an odd number of commands, with an access in the first cycle
       after it. Commands refused during the fab_clk reset and while pending. A pending command dropped by a
       fab_clk reset and by an apb_clk reset, and one applied before an apb_clk reset kept, applied once
       (``resets``, ``power``).
   * - DR-5
     - Keep on context 0 after another program, with and without a reset of the tiles, and a pair write at
       every phase of the user cycle (``config``).
   * - DR-7
     - Pairs at and above ``ceil(C/2)`` counted as one error each, and the upper word of the last pair
       ignored without an error at an odd count (``config``, and every run at 7 contexts).
   * - R2-1
     - Loop-back stop and run against the cluster that never stops, east and west in both directions and
       north into south (``sync``).
   * - R2-2
     - A reload cut by standby, then the wake's reload from the first word (``power``).
   * - R2-3
     - The acknowledge dropped while on: request, clamps and ``cfg_ready`` on the fault's edge, the ack
       error flag, and a wake afterwards that reaches on again, so no deadlock (``power``).
   * - R2-5
     - A fab_clk reset during a wake with the slow regulator, whose late acknowledge is seen and waited out
       for 1,024 cycles before the next request (``power``).
   * - torn counters
     - ``LOAD_WORDS`` and ``LOAD_ERRORS`` read while they count never step back or past the final count
       (``config``).
   * - reload request
     - ``cfg_reload`` after every wake, and the source's reload from the first word (every run).

DR-3 and R2-4 concern test mode and scan, DR-8 to DR-11 and R2-6 the floorplan, power grid and timing, and
the lesser finding on the hop's budget the tile's timing. None of these is checked by this testbench.

Coverage and mutants
--------------------

The sign-off command measures both at each level with the five runs. The tile is measured where it
stands, as instance ``u_tile_0_0`` of the cluster. The figures are those of the release run
``release-1.0`` on commit 8124c22, and the same as those of the runs ``closure-tile`` and
``closure-cluster`` on the tree of commit b8c1ddb (runs table).

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Mutants caught, all modules
     - Mutants caught, control logic
   * - cluster
     - 354 of 356 (99.4%)
     - 165 of 166 (99.4%)
     - 29 of 30
     - 20 of 20
   * - tile
     - 78 of 78 (100%)
     - 18 of 18 (100%)
     - 29 of 30 (one more proved equivalent)
     - 20 of 20

The lines and branches not reached are the ``default`` item of the power controller's state decoder, which
no input reaches because the state register only takes the ten listed codes.

The survivor at both levels is the reset term of the tile's select decoder held inactive. That term
changes only the value that the track registers and slots take at the first edge of a tile reset, which
the next edge overwrites with 0. The power controller holds the tile reset for at least three clocked
edges and keeps the clamps closed throughout, so no test at the cluster's ports can see it. A bench
with the tile as its own top could, since the tile's interface gives its outputs in the second cycle of
a reset, but the sign-off bench drives the cluster alone. The keep section of ``config`` was added for
the one control survivor of the cluster before it, a keep bit stuck at 0, which it now catches.

Not covered
-----------

* ``test_mode`` and ``scan_en`` stay low in every run, so the test-mode overrides of the power controller,
  the clock gates' test enables and the scan chains are left to the scan simulations, and ``scan_out`` is
  only compared at 0.
* The load error counter's saturation at 65535 and the word counter's wrap are not reached.
* An apb_clk reset that meets a command within a synchronizer stage of the fab_clk side, where the
  interface leaves the outcome free, is avoided. Each reset is placed at least 100 ps from the edges of
  both clocks, and each seed gives one phase of apb_clk.
* The fab_clk side's rule to ignore a request left high across a fab_clk reset cannot be reached with
  apb_clk running. The command crossing's ``armed`` register is cleared by the fab_clk reset together
  with the request synchronizer, and on the first edge after the reset the synchronized request is
  still 0, so ``armed`` rises at once. A request still high across the reset is lowered by the apb_clk
  side on its next edge, well inside the quiet wait. The run ``resets`` writes commands in that wait,
  and ``armed`` is seen low on every reset and high after it, but never low with the request high.
  With apb_clk stopped, the rule fails (Known misses).
* A rail that is switched off is not modelled. The tiles keep their state in the RTL, and the four-state
  standby and scan simulations are left to cover the unknown values.

Known misses
------------

This miss is release 1.0's. Release 1.1 fixes it, and its bench runs ``apb_held`` as a sign-off run
(section Release 1.1); release 1.0's bench and its make target are kept as they were.

``make bench-apb-held`` runs ``+test=apb_held``, which stops apb_clk from the access edge of a standby
write through a fab_clk reset, the quiet wait and the wake. The interface drops a command pending when
the fab_clk reset is asserted, and the model does so. The RTL applies the standby in the first cycle in
on, because the request synchronizer leaves reset at 0 and ``armed`` rises before the request, which
the stopped apb_clk side never lowers, is seen. The run fails (first at cycle 2,315 with seed 1, 99
directed failures) and is kept out of the sign-off bench. The Integration notes require apb_clk to run
while ``fab_rst_n`` is low.

Release 1.1
-----------

Release 1.1 keeps this bench and model and patches them, as it patches the RTL (``eco/tb.patch``,
applied to a copy under ``build/eco/src``). The model reads version 0x02 in ``ID``, gives ``STATUS``
bit 10 as the Interface defines it, and gives bit 3 as the request or a raised acknowledge out of the
synchronizer. Its bench adds the run below to the five, and the sign-off configuration of release 1.1
runs all six.

.. list-table::
   :header-rows: 1

   * - Run
     - Contents
     - Findings
   * - ``+test=apb_held +seed=5``
     - A standby written in on, then the orders of the Interface's table, one fab_clk reset each: the
       reset with apb_clk running; apb_clk stopped from the write's access edge and restarting before
       ``fab_rst_n`` rises, before the wake ends and after it; an apb_clk reset after the fab_clk reset
       with apb_clk running and stopped, and before it with apb_clk stopped and running; a standby
       applied before the reset with its acknowledge on its way (counted as dropped) and a wake whose
       acknowledge had passed back (not counted); writes 20 to 60 ps either side of the reset's fall;
       and writes on the edges where bit 4 is released, of which exactly the first in which it reads 0
       is taken. In each case the dropped standby is never applied, bit 3 falls, bit 10 reads 0 up to
       the first apb_clk edge and its stated value from the second, and a later standby and wake are
       taken. ``ID`` reads 0x02. About 14,400 cycles.
     - R3-5, R11-1, R11-3, R11-6, R11-7

The run passes on the patched RTL, with the seed of the sign-off bench and with seeds 1 to 4 and 6 to
13. It fails on release 1.0 (304 directed failures and 131 mismatches with seed 5) and on four planted
faults in copies of the patched crossing: the flag never set (10 failures), never cleared (8), set on
the edge on which the request falls instead of the next (8), and the request synchronizer left reset
at 0 again (293, all where apb_clk restarts after the wake). ``make bench-eco-faults`` plants the four
faults (tests/cases/eco_faults) and takes release 1.0's RTL, and passes only if every run fails.

Not covered by release 1.1's bench:

* A write whose access edge falls inside the setup window of the reset view's assertion, which can
  complete without error while its request never rises (R11-1). The RTL asserts the view without delay
  in simulation, so the outcome was only seen in a copy of the RTL with an 80 ps delay on the view, on
  which the run passes, and the model accepts it.
* fab_clk stopped within 8 cycles after the fab_clk domain leaves reset (R11-2), or stopped while an
  acknowledge is high before an apb_clk reset (R11-5). fab_clk never stops in release 1.1's bench;
  release 2.2's bench stops it for R11-5's case (section Release 2.2).
* The bound of 12 apb_clk cycles on the status copy after bit 4 falls (R11-4) is checked once, in the
  first case, where the copy was fresh two edges after bit 4 fell.

Release 2.0
-----------

Release 2.0, the 1.2 GHz grade, runs release 1.1's bench with one more patch (``grade/1200/tb.patch``,
applied after ``eco/tb.patch`` to a copy under ``build/grade_1200/src``). The patch changes two things:

* The quiet wait after a fab_clk reset is ``+quiet_cycles`` (default 1,024) in the bench and the model,
  and every check and bound that followed from 1,024 cycles counts from it. The grade's sign-off runs
  give ``+quiet_cycles=1117``.
* The regulator model answers in ns, not in cycles. Its ack moves on the falling edge before the first
  rising edge at or after the response time, counted from the edge that moved the request, and the bench
  sets its period from ``+period_ns``. The fast answer is 15 to 25 ns, the slow draws are 780 to 910 ns,
  and one directed case in run ``power`` answers at exactly 0.91 us: a request cut by a one-cycle
  fab_clk reset just after the regulator has taken it. The case checks that the late answer is first
  sampled within one period after 0.91 us, that ``pwr_fab_req`` stays low until it has been filtered, and
  that the next request rises exactly one quiet wait after the acknowledge falls.

Two further changes came with the longer wait. Run ``power`` turned the regulator's glitches off only
after the wake request, so a glitch begun on that step could pass for the answer; with 1,117 cycles it
did at seed 4, and the bench now waits for a glitch under way to end. The run's watchdog rises from
14,000 to 20,000 cycles for the new case.

The six runs pass on the grade's RTL at ``+period_ns=0.833 +quiet_cycles=1117`` and on release 1.1's
RTL at 0.909 ns with the default wait, and seeds 6 to 15 of every run pass on both. ``make GRADE=1200
bench-grade-faults`` checks the two faults that the patch must see: release 1.1's RTL at 0.833 ns fails
run ``power`` on the 0.91 us case ("pwr_fab_req rose before the late acknowledge at 0.91 us was
filtered", the new request 1,029 cycles after the cut), and the grade's RTL run with a wait of 1,024
cycles fails at the end of the first quiet wait.

The gate-level benches of the own checks take the grade's period (833 ps), the regulator's answer in
the grade's cycles (910 ns rounded up, 1,093 cycles) and its quiet wait (``scripts/simcheck.py``
options, set by ``flow/grade/checks.mk``). In release 2.0 their model was release 1.0's, with its quiet
wait written into a copy for the grade. From release 2.1 on they take the grade's own patched models and
package from its copy of the sources (``SIM_SOURCES``), with the quiet wait as ``+quiet_cycles``, and a
grade's model that cannot take its quiet wait fails the standby check (planted case
``quiet_wait_fixed_1200``). Release 2.0's layouts pass them so too (the same 5 checks and 15 planted
faults). A scan test whose first shift comes 1,092 cycles after ``test_mode`` rises is
a planted fault that fails (``tests/cases/sim_faults_1200.json``). ``make GRADE=1200 grade-checks`` runs
every own check of the table below on the grade's layouts, with the grade's planted faults where the
figures differ (runs/grade.rst, section Own checks).

On the grade's RTL the sign-off runs gave the same coverage and mutant figures as release 1.1: lines and
branches 100% at the tile and 99.5% and 99.4% at the cluster (the power controller's unused state code
is the line and branch not reached), and 29 of 30 mutants and 20 of 20 control mutants caught at both
levels. The survivor is again the reset term of the tile's select decoder.

Release 2.1
-----------

Release 2.1, the grade with spare cells, runs release 2.0's bench and sources unchanged, so its bench,
coverage and mutant figures are release 2.0's, and the sign-off runs of ``tile_spares`` and
``cluster_spares`` gave them again. The spares are checked on the layouts: the spare check
(``scripts/spare_check.py``, ``make VARIANT=spares spare-check spare-check-faults``) reads each final DEF
and holds every group to its specified cells, every unused input to its group's tie cells, every spare
output to no load, every scan spare to its chain and every asynchronously reset spare off the chains,
each spare flip-flop to its clock, and every unit to its reach bound. Each level has 12 planted cases:
11 faults, among them an untied input, a loaded output, a missing cell, a scan spare off its chain, an
asynchronously reset spare on one, a spare flip-flop behind a clock gate or on the wrong clock, and a
group moved out of reach, each of which fails exactly its item, and one negative control (a spare
flip-flop resized within its kind) that must fail nothing. Release 2.1's runs of the check counted that
control among "12 planted faults"; the case files now mark it, and the check counts it apart
("11 of 11 planted faults ..., 1 of 1 controls add no problem"). CI runs the same check on the placed tile of
the variant. The scan simulation shifts through the spares in every chain.

No bench exercises a spare, since none is connected. The first change that uses them (release 2.2)
brings its own bench case.

Release 2.2
-----------

Release 2.2's bench is the grade's with one more patch (``metal/tb.patch``). The run ``apb_held`` (seed 5)
ends with two directed cases, and ``+acknowledge_only`` runs them alone straight after power-up. The
bench can now stop fab_clk low and restart it on its own grid of edges.

.. list-table::
   :header-rows: 1
   :widths: 14 54 32

   * - Case
     - Steps
     - Checked
   * - R11-5
     - A STANDBY is written and applied, and fab_clk stops with the acknowledge high. ``apb_rst_n``
       pulses for 4, 8 or 12 ns. A WAKE is written in the first access cycle after the reset, and two
       more ``CMD`` writes follow. fab_clk restarts during eight back-to-back ``STATUS`` reads, then a
       WAKE is written again.
     - The first WAKE and the next two writes end with PSLVERR; ``STATUS`` reads bit 3 at 1 and bits 4
       and 10 at 0. Bit 3 reads 0 in every read that ends on the third apb_clk edge after the third
       fab_clk edge of the restart, or later (10.5 ns). The last WAKE is accepted, standby runs to off
       and the wake to on, and ``STATUS`` reads bit 10 at 0.
   * - M-1
     - A WAKE is written with the cluster on, and once its acknowledge has passed the synchronizer a
       4 ns ``apb_rst_n`` pulse starts 200 to 600 ps before an apb_clk edge, so the reset-free first
       stage samples the acknowledge still high. A STANDBY is written in the first access cycle after
       the reset.
     - The STANDBY is accepted and applied: the cluster goes to off and wakes to on again.

R11-5's case fails on release 2.1's RTL at the first WAKE, which is accepted (``make VARIANT=metal
bench-metal-faults``), and two planted faults of the crossing fail the cases: a flip-flop after the
synchronizer, which makes bit 3 fall one edge late, fails the bound, and a synchronizer that holds its
value through the reset fails M-1's case. On the routed netlists, with the kit's cell models at zero
delay (``bench-metal-gates``), both cases pass on release 2.2's cluster, and R11-5's case fails on
release 2.1's with the same first failure. The checks that an acknowledge is high or has passed back
before the reset read the reference model, not the netlist.

The four-state reset simulation (``tests/sim/reset_cluster_tb.sv``) reads ``STATUS`` in the first access
cycle after each reset: power-up with both resets released together, ``apb_rst_n`` alone for 3 apb_clk
periods, over a raised acknowledge for 3 periods and for one (4 ns), and ``fab_rst_n`` alone. Bit 3 is
known, and 0, after each of them on releases 2.0, 2.1 and 2.2. With fab_clk stopped it checks an
``apb_rst_n`` pulse with no acknowledge high (bit 3 reads 0) and one over an acknowledge held by the
stopped clock (1 on release 2.2, 0 on earlier releases, whose synchronizer resets; the expected value is
an option of the check), then restarts fab_clk and sees bit 3 fall. Power-up with fab_clk stopped is
outside the contract and is printed as notes only: bit 3 reads 0 in the first access cycle on releases
2.0 and 2.1 and is unknown on release 2.2, and unknown on every release eight apb_clk cycles later, once
the synchronizer has sampled the acknowledge that no fab_clk edge has reset. Two planted faults
(``tests/cases/sim_faults_metal.json``) fail the new checks.

The sign-off runs' coverage and mutant figures on release 2.2's RTL are in runs/metal.rst.

Release 2.3
-----------

Release 2.3's bench is release 2.2's with one more patch (``recovery/tb.patch``), which changes the
expected ``ID`` in the bench and its reference model to version 0x03 and nothing else. The grade's and
release 2.2's bench patches are locked. ``make VARIANT=recovery bench-recovery-id`` runs ``apb_held``
(seed 5) on release 2.3's RTL and bench, and the same RTL under release 2.2's bench, which must fail on
``ID`` alone.

Every register but ``ID`` has release 2.2's next state. ``make VARIANT=recovery recovery-equiv``
synthesizes release 2.2's RTL and the same RTL with ``recovery/rtl.patch`` alone, proves each netlist
equal to its RTL, and then compares the two netlists register by register, with the clock gates read as
the enables of their flip-flops, so that an incoming register on its new gate pairs with its old self
and the new gate's enable is compared. A second paired run against release 2.3's full RTL must differ
at ``apb_prdata[8]`` alone, and ``recovery/id.patch`` must change one line, ID's version field. Two
planted faults (a segment's incoming gate with another enable, an incoming register without its reset
mask) must end in a difference. The equivalence of the routed netlist with release 2.3's RTL is the
hand-off check, as for every release.

Release 2.3's own checks of its layout and views, each seen to fail on release 2.2's and on planted
faults:

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Check
     - What it holds
     - Fails on
   * - ``recovery-hold-count``
     - The top's hold buffers by path group, at most 300 in all.
     - release 2.2's top (1,400); one planted buffer over the layout's own count; a cut or missing DEF
   * - ``recovery-band-arrivals``
     - Each band segment's clock arrival at its incoming, outgoing and tile registers at SS, TT and FF
       against the Specification's offset and window (section Release 2.3), with the routed
       parasitics of each corner.
     - release 2.2's layout (mean offset 0 at every corner); incoming registers of one segment 30 ps
       late, one unclocked, one segment's registers renamed
   * - ``recovery-views-check``
     - No setup or hold arc of a track or stream input in the views, as the chip times them, is
       optimistic against the cluster's sign-off at SS, TT or FF.
     - release 2.2's views; a hold arc at SS and a setup arc at FF made optimistic
   * - ``recovery-boundary-check``
     - Two copies of the views at 160 ps (SS) and 65 ps (FF) of skew with no reserve for the views.
     - a planted skew beyond the bound
   * - ``recovery-power``
     - The workload power at TT by part, before and after, adding up to each sign-off's total.
     - a planted table whose parts do not add up

Release 2.4
-----------

Release 2.4 changes no RTL, bench, constraint or layout. ``make dft-release``, which ``make
release-2.4`` runs after release 2.3's sign-off, generates the patterns on release 2.3's final views and
runs these checks, each seen to fail on its planted fault:

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Check
     - What it holds
     - Fails on
   * - ``dft-engine-test``
     - The generator and fault simulator against an independent brute-force evaluator on 300 seeded
       random models and on hand-written cases, and its rejection of 18 malformed inputs.
     - a wrong expected state (seen when written)
   * - ``dft-patsim-tile-fab_clk``, ``-cluster-fab_clk``, ``-cluster-apb_clk``
     - Every pattern of each set on the routed netlist at zero delay, read from its STIL file, with the
       functional inputs random at every vector, and the non-scan flip-flops after the setup against the
       test model. This is the check of the model's translation (review T-2).
     - ``dft-model-fault-tile``, ``-cluster``: a model with one cell pin read inverted;
       ``dft-patsim-faults``: a wrong value in the non-scan list, one flipped parity in the chain
       description
   * - ``dft-flush``, ``dft-patsim-flush-tile``, ``-cluster``
     - The chain flush of both levels at zero delay and with SDF at SS and FF, with no timing-check
       violation and every cell annotated, and the shift margins by path class (review T-1).
     - ``dft-flush-faults``: a stuck SI pin, a stuck-at-0 clock-gate test enable, a missing SDF entry,
       unannotated wrapper cells, a raised setup limit, 9.9 ns of setup uncertainty
   * - ``dft-timed``
     - The first 3 patterns of the tile's set and the first pattern of each cluster set with SDF at SS
       and FF, no mismatch and no timing-check violation but on the seven power controller registers
       that the test model holds unknown. The SDF drops the scan flip-flops' unconditional checks on
       D, SI and SE where conditional ones stand (runs/test.rst, section Timed pattern runs).
     - the apb_clk set's runs on the unfiltered SDF (2 and 5 violations on scan flip-flops, seen in
       the release run of 6a21b62); the flush's plants run with the full SDF
   * - ``dft-patsim-clamp``
     - The clamp pattern on the routed cluster (review T-3).
     - ``dft-patsim-clamp-open``: one clamp gate tied open, which must fail at its own band register
   * - ``dft-patsim-inject-tile-fab_clk``, ``-cluster-fab_clk``, ``-cluster-apb_clk``
     - 300 detected faults at random (seed 2024) and one a cell master, pin and stuck value, for the
       tile in its own set, and for the top and for the tiles inside the cluster in the cluster's sets,
       each forced into the routed netlist, loaded by force, one capture: each must make an observed
       flip-flop differ (review T-4).
     - ``dft-patsim-faults``: an undetectable fault in the list
   * - ``dft-patsim-plant-tile``, ``-cluster``
     - A stuck-at on a D input in a copy of the netlist fails the pattern run first at the pattern and
       flip-flop that the fault simulation predicts.
     - (the check is itself a planted fault)
   * - ``dft-class-sums``
     - Each level's classes add up to two faults a cell pin of its netlist, counted from the netlist.
     - ``dft-class-sums-fault``: one class one short

``make ci`` runs the tile's part on release 2.1's placed tile (``ci-dft``): the generator's tests, the
tile's model, patterns and coverage, the class sums, the zero-delay run of every pattern, the injected
faults, the planted stuck-at and the planted model error, and the flush at zero delay. The placed tile
has its scan chain but no clock tree or hold buffers, and CI builds no routed netlist. The run record is
runs/test.rst.

Release 2.5
-----------

Release 2.5 changes no RTL, bench, constraint of a signed-off mode or layout. ``make dft-release-2.5``,
which ``make release-2.5`` runs after release 2.3's sign-off, runs release 2.4's checks above, compares
the stuck-at STIL files with those of release 2.4's release run (``dft-stil-identity``), and runs these,
each seen to fail on its planted fault or bad input:

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Check
     - What it holds
     - Fails on
   * - ``dft-engine-test``
     - Also the generator's two frames (sim, switching counts, probed nodes, fsim, atpg with each fill,
       prove) against a brute-force evaluator of two frames on 300 seeded random models, some of whose
       flip-flops sit behind a clock gate.
     - ``dft-engine-plant``: copies of the engine with a fault in the frame link, the transition rule, the
       fault simulator's launch condition or a gated flip-flop's held state
   * - ``dft-transition-patsim-tile-fab_clk``, ``-cluster-fab_clk``, ``-cluster-apb_clk``
     - Every at-speed pattern on the routed netlist at zero delay, read from its STIL file, with random
       functional inputs held through each pulse pair, every pulse pair at the set's period, and no
       expected bit contradicted (review A-1). The cluster's fab_clk set runs in three parts.
     - ``dft-transition-sim-faults``: one expected bit inverted, a pulse pair checked against another
       period
   * - ``dft-transition-inject-tile-fab_clk``, ``-cluster-fab_clk``, ``-cluster-apb_clk``
     - 300 detected transition faults at random (seed 2024) and one a cell master, pin and transition,
       for the tile in its own set and for the top and the tiles inside the cluster in the cluster's sets:
       each pin holds its value from before the launch edge until after the capture edge, and each must
       make the named flip-flop differ.
     - ``dft-transition-sim-faults``: an undetectable fault, a detected one given the other direction,
       one named at a flip-flop whose capture is unknown
   * - ``dft-transition-plant-tile``, ``-cluster``
     - A slow-to-rise on a D input in a copy of the netlist fails the run first at the pattern and chain
       bit that the two-frame fault simulation predicts.
     - (the check is itself a planted fault)
   * - ``dft-transition-class-sums``
     - Each level's transition classes add up to two faults a cell pin of its netlist.
     - ``dft-class-sums-fault`` (the same script)
   * - ``dft-atspeed-timed``
     - At least 20 patterns of each set, chosen along the capture mode's worst paths between scan
       flip-flops, with SDF at SS and FF: chains loaded and read by force, the ``scan_en`` fall, the pulse
       pair and the capture simulated, no mismatch and no timing-check violation but on the power
       controller's registers that the model holds unknown (review A-4).
     - a run given the responses of one pulse instead of two (seen when written)
   * - ``dft-atspeed-early``
     - On one chosen path of each level, the capture edge moved to 20 ps before its endpoint's data, which
       must fail at that endpoint's bit, and every other failing flip-flop only where its own data comes
       later than the moved edge (review A-2).
     - (the check is itself a planted fault)
   * - ``dft-capture-sta``
     - The ``capture`` mode's setup and hold at both levels by the sign-off command, and the list of
       paths that it times and func does not.
     - ``dft-capture-sta-plant``: 900 ps on one cell of the worst capture path; the scan-out exception
       taken out
   * - ``dft-capture-power``
     - The 20 at-speed patterns with the most switching at both edges, back to back at 0.833 ns, through
       the sign-off's power and IR checks at both levels: the static drop within 0.4% in the tile and 2.0%
       at the top, both added at 1.25 times within 3%.
     - a mapping of the deposited states altered by hand (seen when written)

Release 2.6
-----------

Release 2.6's bench is release 2.3's with one more patch (``crossing/tb.patch``). The reference model's
status crossing follows the Interface's three rules for resets (section APB slave, Status crossing):
the acknowledge synchronizer without reset, the low acknowledge that must be sampled on or after the
request's rise before a high one answers it, the request held low by ``STATUS`` bit 4 through two
flip-flops, and the fab_clk side's flag that a low request has been sampled since its reset. ``ID``
reads version 0x04. The run ``crossing`` (seed 6) keeps the cluster on and running with a word
accepted on every fab_clk cycle, one in 16 of them an error word, so that ``LOAD_WORDS`` and
``LOAD_ERRORS`` change on every edge, and then runs these cases:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Checks
   * - fab_clk stopped 0 to 8 cycles after the status acknowledge rises, ``apb_rst_n`` low for 4 and for
       8 ns, fab_clk restarted 2, 6, 10, 20 and 48 ns and at three random phases after the apb_clk
       domain leaves reset (16 cases)
     - ``STATUS``, ``LOAD_WORDS`` and ``LOAD_ERRORS`` read back to back from the first access cycle after
       the reset: every copied field 0 while fab_clk stands still; after the restart ``LOAD_WORDS``
       reads 0 until the first count above the one at the stop, never a count from before the reset,
       and a fresh count within 80 ns; every read against the model
   * - fab_clk stopped two edges after the request falls, with the acknowledge still high, and the same
       resets and restarts (16 cases)
     - the same
   * - both clocks running, ``fab_rst_n`` low for 1, 3 and 5 fab_clk cycles from each of the 29 fab_clk
       edges of one handshake (87 cases; ``+all_lengths`` adds 2 and 4)
     - every read against the model
   * - every case, with ``tb/crossing_monitor.sv`` beside the bench
     - no snapshot load (a rise of the fab_clk side's acknowledge or a change of the snapshot) from the
       apb_clk edge on which the high samples that a copy uses began to enter the synchronizer to the
       edge after the copy; after each fab_clk reset, the first snapshot taken after it copied within 12
       apb_clk cycles of bit 4 falling

The monitor reads signals inside ``u_status_crossing`` (``acknowledge``, ``request``, ``snapshot``,
``copy``, the first synchronizer stage and the reset inputs), which both releases have, and times the
stops on the design's own acknowledge and request. The sign-off command's bench keeps to the design's
ports, so it runs ``crossing`` without the monitor, with the stops timed on the model's handshake and
the first two kinds of case checked at the ports alone. ``make VARIANT=crossing bench-crossing`` runs
it with the monitor on release 2.6's RTL, where it passes, and ``bench-crossing-before`` runs the same
bench on release 2.3's RTL, where it must fail on the status crossing's own checks and not on ``ID``
alone.

.. code-block:: text

    release 2.6: run crossing seed 6: 112989 cycles, 4367 directed checks, 0 failures, 0 mismatches
    release 2.3: 1190.425 ns cycle 1412: FAIL fab_clk stopped with the acknowledge high, apb_rst_n for 4 ns,
      fab_clk restarted 2000 ps after the reset: snapshot loaded 5897 ps before the copy edge at 1186425 ps
    release 2.3: ... restarted 6000 ps after the reset: copy read LOAD_WORDS 415 after an apb_clk reset and
      the restart, a count from before the reset (423 at the stop)
    release 2.3: FAIL fab_rst_n for 1 fab_clk cycle from edge 4 of the handshake: snapshot loaded 3219 ps
      before the copy edge
    release 2.3: run crossing seed 6: 113263 cycles, 5045 directed checks, 45 failures, 2270 mismatches

With the monitor, release 2.3 fails 29 of the 32 stopped cases, 15 of the 87 fab_clk reset cases and
``ID``. Without the monitor, it fails 12 stopped cases at the ports, and ``ID``.

The change itself is checked as release 2.2's was. The sign-off command's ``equiv`` and ``rtl`` checks
prove the changed netlist equal to release 2.6's RTL register by register, with the spare flip-flops
paired with the new registers, and its ``frozen`` check holds every cell, place and base layer to
release 2.3's layout. The hand-off equivalence (``handoff-equiv``) proves the changed netlist equal to
the RTL without synthesis's inner stages as hints, since the change does not follow the resynthesized
netlist's status crossing: with them the search ends without an answer. The project's own checks on
the changed layout:

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Check
     - What it holds
     - Fails on
   * - ``crossing-spare-check``
     - Every spare tied or chained as release 2.1's plan gives it, except the pins that
       ``crossing/status.map`` connects; the map's connections, used spares and freed gates as the
       layout has them, against release 2.3's layout.
     - eight planted faults (a used flip-flop's input left on its tie, a used gate's output open, a
       tie-high on a gate that the map leaves, a freed input on its old net, a freed output driving a
       synchronizer stage, a map without a used or a freed line, a map naming an unknown net)
   * - ``crossing-connect-fault``
     - The connection stage checks every pin's net before the change and stops on a mismatch.
     - a map with one wrong net before the change
   * - ``crossing-gds-compare``
     - Only metal and via layers differ from release 2.3's GDS.
     - release 2.2's planted shapes, added to release 2.6's GDS
   * - ``upf-clamp-check``
     - Every tile output that enters the top has one isolation strategy in the UPF, with the RTL's clamp
       bit, sense, clamp value, domain, location and supply; no strategy names an output that stays in
       PD_FAB.
     - the UPF before release 2.6 (six scan outputs without a strategy), a wrong east enable, a scan
       clamp value of 1

Release 2.3's checks of the top's layout (hold buffer count, band arrivals, views against sign-off,
two-cluster boundary, power by part, abstract) run again on the changed top, since its rerouted nets
can move them. Release 2.3's and release 2.2's layouts, which the band arrival check must fail on, are
not rebuilt for release 2.6.

Not covered: resets of 2 and 4 fab_clk cycles unless ``+all_lengths`` is given; fab_clk restarts on
its own grid, so a restart "2 ns" after the reset comes 1.4 to 2.7 ns later; no apb_clk reset with
fab_clk running inside ``crossing`` (``resets`` and ``apb_held`` cover it against the model), no fab_clk
reset while fab_clk is stopped, no apb_clk stop and no reset of both domains together; one seed; the
ack error bit is 0 before every apb_clk reset; after a fab_clk reset the fields stay constant, so the
monitor finds copies there only by the request's fall; zero-delay RTL, with no metastability; and
fab_clk stopping again within three cycles of a restart, which the Interface excludes, is not run.

Release 2.7
-----------

Release 2.7's bench is release 2.6's with one more patch (``handshake/tb.patch``). The reference model
follows the Interface's readiness rule (section APB slave, Status crossing): a fab_clk register that
rises one edge after both crossings' fab_clk sides have sampled their request low since the reset, an
apb_clk view of bit 4 or its 0 through two flip-flops without reset, neither request raised while the
view reads not ready, and a command kept stored and pending until its request can rise. ``ID`` reads
version 0x05. The run ``handshake`` (seed 7) stops fab_clk after a fab_clk reset in these cases:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Checks
   * - status, apb_clk running: the cluster on and loading, ``fab_rst_n`` falling 0.35 ns after the
       fab_clk edge that raises the status acknowledge, low for 0.5, 0.8, 1.1, 1.4, 1.7 and 2.0 ns,
       fab_clk stopped on the 8th, 9th or 10th cycle after the domain leaves reset and restarted 17 ns
       later (18 cases), and stops on the 3rd, 5th and 7th cycle (3 cases)
     - 300 fab_clk cycles after the restart ``STATUS``, ``LOAD_WORDS`` and ``LOAD_ERRORS`` read the state
       after a fab_clk reset (code 1, counts and flags 0, bits 3 and 4 at 0); then two reads of
       ``LOAD_WORDS``, each 16 apb_clk cycles after the count has moved, show the new count; every
       read against the model
   * - status, apb_clk stopped: ``fab_rst_n`` low for 2 to 5 fab_clk cycles at four phases, fab_clk
       running 10 to 39 cycles after the domain leaves reset, apb_clk restarted for 8 to 16 cycles
       while fab_clk stands still, then both running (8 cases, 6 with the request high at the apb_clk
       stop)
     - the same
   * - command: a standby written and apb_clk stopped after its access cycle, ``fab_rst_n`` within one
       fab_clk cycle of the write (2 cases) or 20 cycles after it once applied (2 cases), low for 3 to 6
       cycles, fab_clk running 10 to 39 cycles and stopping, apb_clk restarted, a new standby written,
       fab_clk restarted
     - bits 3 and 4 read 0 and bit 10 reads 1 once bit 4 has fallen; the new standby is accepted and
       reads pending through the quiet wait; ``cfg_ready`` rises after the wake and falls exactly once,
       the controller reaches off, bit 3 falls, and a wake is accepted and applied

``make VARIANT=handshake bench-handshake`` runs it on release 2.7's RTL, where it passes, and
``bench-handshake-before`` runs the same bench on release 2.6's RTL, where it must fail in both kinds
of status case and in both kinds of command case:

.. code-block:: text

    release 2.7: run handshake seed 7: 50682 cycles, 974 directed checks, 0 failures, 0 mismatches
    release 2.6: FAIL handshake status A: fab_rst_n 0.5 ns, fab_clk stopped on cycle 8: LOAD_WORDS 300
      fab_clk cycles after the restart is 000000af, expected 00000000
    release 2.6: FAIL handshake command: standby not applied before fab_rst_n, fab_rst_n 3 cycles, fab_clk
      10 cycles: CMD write of wake in off refused
    release 2.6: run handshake seed 7: 60619 cycles, 1130 directed checks, 77 failures, 13185 mismatches

Release 2.6 fails one of the 21 status cases with apb_clk running, four of the eight with apb_clk
stopped, and all four command cases. The run ``crossing`` with its monitor (``bench-crossing-monitor``)
passes on release 2.7, so the snapshot stays steady while it can be copied and the first snapshot after
each fab_clk reset is copied within 12 apb_clk cycles of bit 4 falling.

The change is checked as release 2.6's was: the sign-off command's ``equiv``, ``rtl``, ``frozen`` and
``crossings`` checks, the hand-off equivalence without synthesis's inner stages, and these own checks.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - Check
     - What it holds
     - Fails on
   * - ``handshake-spare-check``
     - As ``crossing-spare-check``, with release 2.6's map read as a change that the start carries
       (``--earlier``), and ``handshake/ready.map`` against release 2.6's layout.
     - six planted faults (a used flip-flop's input left on its tie, a used gate's output open, a
       tie-high on a gate that the map leaves, a moved pin left on its old net, a map without a used
       line, a map naming an unknown net)
   * - ``handshake-connect-fault``
     - The connection stage stops on a pin whose net differs from the map's.
     - a map with one wrong net before the change
   * - ``handshake-gds-compare``
     - Only metal and via layers differ from release 2.6's GDS.
     - release 2.2's planted shapes, added to release 2.7's GDS

Release 2.3's checks of the top's layout run again on the changed top, as for release 2.6.

Not covered: one seed, zero-delay RTL with no metastability; a stop of fab_clk before the 8th cycle
after the domain leaves reset in three status cases only, and none in the command cases; no apb_clk
reset inside ``handshake``; a command stored while the view reads not ready and then dropped by a second
fab_clk reset is in the model but not run; the glitch of the view's input when a fab_clk reset asserts
on the edge on which ``fab_ready`` rises is argued, not simulated.

Release 2.8
-----------

Release 2.8's bench is release 2.7's with one more patch (``hold/tb.patch``). The reference model
follows the Interface's hold (section APB slave, Status crossing, fifth rule, and section Resets): an
apb_clk register set in the apb_clk reset and cleared once the view reads not ready, two fab_clk
flip-flops that bring it to the fab_clk side and clear the readiness register, neither request raised
while it is up, the command that the fab_clk side reads frozen until it falls, and no command ended by
an acknowledge while it is up. ``ID`` reads version 0x06. The regulator model can answer after a set
number of fab_clk cycles. The run ``hold`` (seed 8) meets a command in flight with an apb_clk reset:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Checks
   * - the cluster on, a wake written (edge A), ``apb_rst_n`` falling 0.10 to 0.70 ns after the first
       fab_clk edge after A and low for 4 to 8 ns, fab_clk stopped right after the second edge (10
       cases) or the first (3 cases), a standby written in the first access cycle after the reset,
       fab_clk restarted 1 to 4 apb_clk cycles later at several phases; the regulator answers after
       300 fab_clk cycles
     - the standby write is accepted; the power state stays on until the standby is applied; exactly
       one standby sequence runs, in order; bit 3 reads 0 on the read that ends on the 20th apb_clk edge
       after the restart; a wake written then is accepted, applied when the sequence ends in off, and
       reaches on; ``STATUS`` bits 2:0 and ``LOAD_WORDS`` read 0 after the reset until a fresh copy,
       which comes by the 20th edge; every read against the model
   * - the same with fab_clk running throughout (3 cases)
     - the same

``make VARIANT=hold bench-hold`` runs it on release 2.8's RTL, where it passes, and
``bench-hold-before`` runs the same bench on release 2.7's RTL, where the cases with fab_clk stopped
after the second edge must fail with the standby applied twice, bit 3 still 1 after 20 apb_clk cycles
and the wake refused:

.. code-block:: text

    release 2.8: run hold seed 8: 13545 cycles, 567 directed checks, 0 failures, 0 mismatches
    release 2.7: FAIL hold command: apb_rst_n 0.10 ns after e1 for 4.00 ns, fab_clk stopped after e2,
      restart 1 apb_clk cycle later at 0.30 ns: bit 3 reads 1 20 apb_clk cycles after the restart
    release 2.7: run hold seed 8: 17025 cycles, 775 directed checks, 41 failures, 1399 mismatches

Release 2.7 fails 8 of the 10 cases with fab_clk stopped after the second edge in all three ways (standby
applied twice, bit 3, wake refused). In the other two the fab_clk side's one-cycle acknowledge of the
request from before the reset passes back and ends the new command, so the standby is applied once but
with the old request; that and the three cases with fab_clk stopped after the first edge fail the check
that the standby is taken with the request from before the reset. The three cases with fab_clk running
fail on release 2.7 because, without the hold, its first status copy after the reset comes early enough
that the first reads after the reset are not 0. The runs of release 2.7's bench pass on release 2.8 with the model's hold, and the run
``crossing`` with its monitor (``bench-hold-monitor``) passes too.

The change is checked as release 2.7's was, with release 2.6's and 2.7's maps read as changes that the
start carries: ``hold-spare-check`` (with the same six planted faults in ``tests/cases``),
``hold-connect-fault``, ``hold-gds-compare`` against release 2.7's GDS, and release 2.3's checks of the
top's layout on the changed top.

Not covered: one seed, zero-delay RTL with no metastability; the wake written before the reset has no
effect in on, so the run cannot tell whether it was applied or dropped; an apb_clk reset while fab_clk
is stopped with an acknowledge left high, and a second apb_clk reset inside the hold, are not run; the
Interface fixes no apb_clk edge for the first status request after the hold, and the model's term for
it (three edges after the hold falls) was taken from the ports; the model's hold register is set and
cleared one apb_clk edge ahead of the Interface's wording, which is not seen at the ports.

Figures
-------

The workload run prints two figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measurement
   * - ``reload_cycles``
     - Cycles from the first to the last context word of the full reload, both included.
   * - ``tile_bits_per_cycle``
     - Bits loaded per tile and cycle over the 1,000 microcycles. In each cycle in which the model's boundary
       registers load, the 768 outgoing boundary bits count once the outputs of the next cycle match the
       model. Each of the 96 outgoing boundary tracks is the track register of one multiplexer, so the count
       is scaled by 32/96 to the 32 tracks of a tile and divided by the number of cycles. Every track of
       every tile loading in every cycle gives 256.

The file list is ``tb/cluster_tb.f``. ``make bench-contexts-7`` runs all five runs in the simulator with
``RTC_CONTEXTS`` defined as 7.

Own checks
----------

The sign-off command runs the bench on the RTL and on both netlists, with coverage and mutants. The
project's own checks cover what it does not, on the layouts of each level. Each one was seen to fail on
a planted fault, and the faults stay in the repository as test inputs.

.. list-table::
   :header-rows: 1

   * - Make target
     - Checks
     - Planted faults
   * - ``sim-scan-tile``, ``sim-scan-cluster``
     - Every chain of the routed netlists traced and shifted end to end with ``scan_en`` and
       ``test_mode`` high, with the netlist's polarity, and a capture edge that must reach the tile
       flip-flops with their reset released. Each tile chain must hold every flip-flop of its own tile
       and nothing else, chains 8 and 9 only top flip-flops of fab_clk and apb_clk. The regulator model
       must see ``pwr_fab_req`` high before every edge. One run starts from standby with every
       flip-flop at a random value and the tile chains' pins unknown while the rail is off, raises
       ``test_mode``, and waits the regulator's 1000-cycle maximum response before the first shift
       (DR-3, R2-4, R3-4, R3-7).
     - a chain link tied low, a scan enable tied low, a reset flop's input tied high, ``pwr_fab_req``,
       the tile reset and the tile clock enable without their test-mode overrides, a tile chain's input
       cut, a tile chain's clamp gate cut from its tile, a shift one cycle before the wait ends
   * - ``sim-reset-tile``, ``sim-reset-cluster``
     - Four-state simulation from an unknown start: after reset no control output and no track is
       unknown.
     - a track register and the ``cfg_reload`` flip-flop left unreset
   * - ``sim-standby``
     - Wake, full reload, traffic, standby with every tile output forced unknown while the rail is off,
       wake and reload. No unknown may reach an always-on flip-flop or a port, and the outputs must match
       the reference model before, during and after (DR-2).
     - a boundary clamp and a scan-out clamp replaced by buffers
   * - ``check-floorplan-tile``, ``check-floorplan-cluster``
     - The placed levels against the floorplan and scan targets: outline, utilization, pin sides, pin
       partners and pairs, keep-out, tile orientation, plain channels, bumps, chains and routing layers
       (DR-9, DR-11).
     - ten, in ``tests/cases/floorplan_faults.json``
   * - ``flat-timing``
     - Both levels' routed netlists and parasitics, every mode at SS and FF: register to register, each
       hop class (tile to tile across an abutment and across the spine, band to tile, tile to band) and
       the ports, the last against the top register nearest the top's own mean clock arrival, as in the
       cluster's sign-off (DR-10, R3-1, R3-3).
     - a 600 ps clock, a 600 ps minimum delay across the spine
   * - ``boundary-check``
     - Two copies of the cluster's timing view, east to west across 50 um of M4 channel and north to
       south abutted, each on its own fab_clk, setup at SS and hold at SS and FF, with the skew bound of
       the Integration notes applied both ways (R3-3).
     - a skew of 600 ps (SS) and 300 ps (FF)
   * - ``handoff-check``
     - Each LEF against its GDS (outline, pins with their labels, obstructions, pin edges), and the bump
       map against the 50 um array and the IR analysis's feed points regenerated from it.
     - twelve, in ``tests/cases/handoff_faults.json`` (``handoff-check-faults``)
   * - ``handoff-equiv``
     - Both final netlists equal to their RTL with ``scan_en`` at 0, the tile a black box at the cluster.
     - an AND2 made an OR2 in each netlist
   * - ``handoff-supplies``
     - Every cell's supply pins against the UPF's domains: the top's cells on VDD_AON, the tiles on
       VDD_FAB, VSS everywhere.
     - a top cell on VDD_FAB, a tile left out of its domain, a tile cell's VDD pin on VSS
   * - ``handoff-liberty``
     - Every Liberty view read at SS, FF and TT. The cluster's track timing in its view against the
       routed layout without derates (within 5 ps) and against its sign-off with the chip's derates
       (within the 45 ps at SS and 25 ps at FF that the boundary check keeps).
     - a cut setup table in the tile's TT view, the cluster's SS clock to output arcs halved
   * - ``measure-targets``
     - SLVT share of each level and the static drop of each rail at 1.25 times the peak run's power,
       with the two levels' drops added (DR-8).
     - a report with a 2.5% drop on VDD_FAB

The scan simulations of releases 1.0 to 2.3 are zero-delay with both clocks in phase. Release 2.4
adds the flush and the first patterns with SDF (section Release 2.4). In the run from
standby only the tile chains' scan pins are forced unknown while the rail is off; forcing every tile
pin made the simulation 25 to 40 times slower.
