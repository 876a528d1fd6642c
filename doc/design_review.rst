Design review
=============

The plan was reviewed before any design work, from the requirements and the plan alone. Each finding was
shown by working a concrete case through the plan. A second review covered the plan after its fixes. The
tables give each failing case, its severity, the fix or the reason for none, and the test or run that
covers it. Test runs are those of the testbench unless a sign-off check or flow step is named.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The stream word has no cluster field, so one stream for all clusters gives them all the same
       routing. With one stream per cluster, a cluster woken while its neighbours run cannot learn their
       user-cycle phase, and every crossing then reads another net.
     - high
     - One stream per cluster and the chip-wide ``cfg_sync`` pulse. A run arms the sequencer, which
       starts on a sync pulse, and a pulse off the wrap while running sets the sync error flag.
     - Bench run ``sync``: reload and run at every phase of ``cfg_sync``. Standby and wake while the neighbour model keeps
       running.
   * - DR-2
     - After a standby the regulator still holds the acknowledge high when a fab_clk reset restarts
       the wake, so the clamps open on a falling rail. A 3 ns glitch on the acknowledge during power-up
       does the same, and nothing recovers once on.
     - high
     - The acknowledge is filtered over 8 cycles. After a fab_clk reset the request waits for the
       acknowledge low. An acknowledge falling while on clamps and resets the tiles and sets the ack
       error flag. A command during a sequence waits for its end. The rail, clamp, reset and clock
       controls come from asynchronously reset flip-flops. R2-3 and R2-5 refine this.
     - Bench run ``power``, and the standby simulation: regulator model slow, fast, glitching and silent. A fab_clk reset and a wake command while the
       controller waits for the acknowledge low. Four-state run with tile outputs unknown while the
       rail is off.
   * - DR-3
     - The request flip-flop sits in a scan chain, so shifting toggles ``pwr_fab_req``, the regulator
       drops VDD_FAB and unknown tile state leaves through the open clamps. A reset synchronizer stage
       cannot be an ASAP7 scan flip-flop, which has no asynchronous reset.
     - high
     - In test mode the request is held high and the acknowledge is ignored. Reset synchronizers and
       the power controller's output flip-flops are not scanned.
     - Scan shift simulation through every chain with the regulator model attached.
   * - DR-4
     - A toggle handshake replays a power command after a fab_clk reset, depending on how many commands
       came before. An APB reset alone makes a command that no write made. Two writes during a fab_clk
       reset cancel. A ``cfg_ready`` from a synchronously reset flip-flop accepts one word after
       ``fab_rst_n`` falls.
     - medium-high
     - Four-phase command crossing with the value held until acknowledged. An error response to a
       command while one is pending or while the fab_clk domain is in reset. ``cfg_ready`` and
       ``apb_pready`` gated by their domain's asynchronously asserted reset.
     - Bench run ``resets``: each reset alone in mid-traffic after an odd and an even number of commands. An access to each
       port in the first cycle after each reset. Commands during the other domain's reset.
   * - DR-5
     - With keep set on context 0, the first user cycle after a run uses whatever the configuration
       register held from the previous program or from reset. A pair write that lands between the keep
       read and the store read runs a context with the old keep bit and the new fields.
     - medium
     - One priming user cycle before running. Configuration registers reset to select 12. The keep
       store is written one cycle before the context store.
     - Bench run ``config``: a program with keep on context 0 loaded after a different one, with and without a reset, compared
       in user cycle 0. A pair write during run at every pointer phase.
   * - DR-6
     - At a stop the track registers hold while free-running boundary registers fill with the last
       value, so after the run two nets per crossing track are lost and one is repeated.
     - medium
     - Boundary registers advance on the run enable delayed by their stage. R2-1 replaces this.
     - Bench run ``sync``: stop and restart in mid-traffic with nets crossing the boundary in the last three contexts.
   * - DR-7
     - At 7 contexts, a rule of a valid pair below ``CONTEXTS/2`` either never writes context 6 or counts
       256 errors on a clean reload.
     - medium
     - A pair is valid below ``ceil(CONTEXTS/2)``. At an odd count the upper word of the last pair is
       ignored without an error.
     - Bench run ``config``: a full reload leaves the error counter at 0, and one word at pair ``ceil(CONTEXTS/2)`` counts
       exactly one error. All five runs also pass at 7 contexts (``make bench-contexts-7``).
   * - DR-8
     - A 50 um array shared by three rails gives each VDD_FAB bump about 4,500 um2 of tile, against
       2,500 um2 with a bump of each rail every 50 um. With every tile flip-flop clocked (about 7 mW a
       tile) the estimate for the top is 2.3% at 1.25 times the power with pads modelled, over a share
       of 1.8% (2.25% at 1.25 times).
     - high
     - Stores clock-gated per word. Each bump modelled as a pad of about 16 um on the M9 straps.
       VDD_AON bumps by the spine, VDD_FAB and VSS alternating over the tiles. The split is 0.4% in the
       tile and 2.0% in the top.
     - IR drop check of the cluster with the bump map as sources, on the floorplan with estimated tile
       power and then on every routed cluster.
   * - DR-9
     - A 75 um tile gives a cluster of 310 x 190 um, which is off the 50 um grid, so abutted clusters
       break the bump array at every seam and the VDD_AON bumps cannot sit by the spine in every copy.
     - medium
     - The outline is a multiple of 50 um in both directions. Bands and spine take up the difference.
     - Floorplan check of the die size and of every bump of the map against the 50 um grid.
   * - DR-10
     - The path from tile register through the clamp to the band register is 82 to 111 ps at FF, so the
       band register may lag by only about 55 to 85 ps, while gated and free branches of a clock tree in
       this PDK can differ by 84 to 133 ps.
     - low
     - Band registers are clocked no later than the tile registers that feed them and at most 50 ps
       earlier at FF and 100 ps at SS.
     - Flat timing of the routed cluster at FF and SS with the netlist and parasitics of every tile.
   * - DR-11
     - With in and out pins apart, row 0 ``trk_s_out[k]`` and row 1 ``trk_s_out[k]`` face each other, so
       each of the 512 spine nets jogs, by tens of micrometres beside the keep-out.
     - low
     - ``trk_X_in[k]`` sits one pitch from ``trk_X_out[k]``, and M4 and M6 in the spine are kept for the
       jogs.
     - Floorplan check of every in and out pair against one pitch. Global route of the cluster with no
       overflow beside the keep-out.
   * - minor
     - Error counters that cross by per-bit synchronizers can be read torn.
     - low
     - Multi-bit status crosses by a snapshot handshake.
     - Bench run ``config``: counters read while they count.
   * - minor
     - The plan had the top flag the need to reload after power-up but not ask for it.
     - low
     - ``cfg_reload`` asks the chip's configuration source for the reload.
     - Bench run ``power``: standby, wake, reload on ``cfg_reload`` and run.
   * - minor
     - The hop at SS in RVT takes about 0.55 ns with uncertainty and OCV, not the 0.36 ns in the plan's
       budget.
     - low
     - The budget table was corrected.
     - Setup timing of the tile at SS.
   * - not adopted
     - Setting ``CONTEXTS`` from the cell count was taken to be a change of function to reach a size.
     - none
     - The requirements accept 6 to 12 contexts and estimate 22,000 cells a tile, so the value is chosen
       within that range. The point on order was adopted, and the value is fixed before pins and outline.
     - The cell count at each value tried, in runs/.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - With the run enable delayed by stage, each boundary register stops and starts a cycle later than
       the register that feeds it. At every stop and run between clusters that stop together, two values
       per crossing track are lost.
     - high
     - Every boundary register loads on exactly the edges on which the tiles' track registers load.
     - Bench run ``sync``, with the outputs looped back to the inputs: stop and restart in mid-traffic with a neighbour cluster that stops together, nets crossing in
       both directions.
   * - R2-2
     - A standby in the middle of a reload left ``cfg_reload`` high, so after the wake the source went on
       from the word where it had stopped, and the tiles, reset by the wake, lacked the first part.
     - high
     - ``cfg_reload`` falls whenever the power state leaves on and rises after each wake. The source drops
       a waiting word when it falls and restarts from the first word when it rises.
     - Bench run ``power``: standby during a reload, then wake and a full reload, compared with the model.
   * - R2-3
     - An acknowledge that fell while on left the request high, and the request could change only when
       the filtered acknowledge equalled it, so power control deadlocked.
     - high
     - On that fault the request drops at once, and the next wake waits for the filtered acknowledge low.
     - Bench run ``power``: regulator model dropping the acknowledge while on, followed by a wake command.
   * - R2-4
     - In scan capture the tile clock enables and the tile reset came from unscanned flip-flops of the
       power controller, and the tiles captured with uncontrolled clocks and reset.
     - medium
     - In test mode the tile clock enables are forced on and the tile reset off, after the unscanned
       flip-flops.
     - Scan shift and capture simulation through every chain, from unknown controller state.
   * - R2-5
     - A fab_clk reset during a wake cut the request short, and the regulator's late acknowledge to it
       arrived after the controller had seen the acknowledge low, so the tiles started on a rail that
       was being switched off.
     - high
     - After a fab_clk reset the request stays low until the filtered acknowledge has been low for 1024
       cycles, longer than the regulator's specified maximum response of 1000 cycles.
     - Bench run ``power``: regulator model at its slowest, with a fab_clk reset while the controller waits for the
       acknowledge in a wake.
   * - R2-6
     - In clusters abutted east to west, the control ports on the west edge face the east edge of the
       west neighbour and cannot be reached.
     - high
     - A routing channel between east-west neighbours, a multiple of 50 um wide, carries the control
       nets. The east-west tracks cross it as straight wires whose delay is part of the 360 ps budget
       (Integration notes, Abutment).
     - Port budget check of the cluster timing on ``trk_e_*`` and ``trk_w_*``. Floorplan check of the
       pin sides.

Third review
------------

The third review read the signed-off design at RTL freeze, with the outline as a goal and the track
minimum of 0 ps kept at the cluster boundary.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - The tile carried 1,356 hold buffers and the top 3,546, 12% of the cluster's cells. In the tile,
       1,297 of them sat on scan links, because the chain joined flip-flops by place alone and crossed
       between clock-gate branches at nearly every link. At the top, 2,800 sat between the track inputs
       and the band registers and 550 between the band registers and the track outputs, because those
       budgets count from the port registers' mean clock arrival with a minimum of 0, at the end of a
       tree as deep as the tiles' (about 270 ps at FF), whose derates open about 27 ps.
     - high
     - The tile chain takes the flip-flops of one clock gate in a row. The tile hop's minimum is split
       like its maximum, at 25 ps. At the top, the port buffer of every track and stream input, and of
       every north and south track output, is a delay cell (HB4xp67) that serves the input's whole
       fan-out. The east and west outputs get their delay from the channel's load.
     - Runs ``closure-tile`` and ``closure-cluster``: hold buffers by path group before and after,
       sign-off hold at SS and FF. Flat timing of every hop class.
   * - R3-2
     - The outputs were loaded with 2 fF and the inputs driven by BUFx2 on every edge, while an east or
       west output drives 50 um of channel (about 9.5 fF) and the neighbour's port buffer, and a north
       or south output drives the neighbour's port buffer alone.
     - medium
     - Loads and drivers by edge in the SDC of every mode, setup and slew with the largest load, hold
       with the smallest (Specification, Boundary loads).
     - Sign-off timing and electrical checks of the cluster. The two-cluster boundary check.
   * - R3-3
     - Flat timing read the cluster's ports against the mean clock arrival of all registers, the tiles'
       included, and showed -3.2 ps (SS) and -18.2 ps (FF) of output hold on ``trk_*_out``, while the
       cluster's sign-off and its timing view read them against the top's own registers.
     - medium
     - Flat timing takes the port reference from the top's registers, as the integration contract
       does. A two-cluster boundary check times the tracks between two copies of the cluster's timing
       view, east to west across the channel and north to south abutted, with the skew bound of the
       Integration notes in both directions.
     - ``make flat-timing`` and ``make boundary-check``, each seen failing on a planted fault.
   * - R3-4
     - Row chains joined four tiles, about 18,800 flip-flops at 12 contexts, so one load took about
       188 us at 100 MHz.
     - medium
     - One chain a tile on its own port pair, ten chains in all, each tile chain leaving through a
       clamp that test mode holds open.
     - Floorplan and scan check of the ten chains. Scan shift and capture simulation through every
       chain.
   * - R3-5
     - No bench run applied a power command during the 1,024-cycle quiet wait after a fab_clk reset, so
       the command crossing's re-arm was never reached.
     - medium
     - A directed case in bench run ``resets``: commands written in the first apb_clk cycles after
       ``fab_rst_n`` rises. The ignore state of the command crossing cannot be reached with apb_clk
       running, and with apb_clk stopped the command survives the reset (Verification, Known misses).
     - Bench run ``resets``, coverage and mutants (Verification, Coverage and mutants), and ``make
       bench-apb-held``, which fails.
   * - R3-6
     - The planned sizes (22,000 a tile, 189,000 a cluster) were the statement's estimates, far above
       what the design places.
     - low
     - The Specification derives the count per track and corrects the planned sizes.
     - Specification, Cell count.
   * - R3-7
     - Test mode opens the clamps and raises the rail request without waiting for the acknowledge, so
       shift entered from standby lets tile scan outputs float into open clamps during the ramp.
     - low
     - The test procedure waits for the regulator's maximum response time after ``test_mode`` rises
       before the first shift (Integration notes, Test).
     - Scan shift simulation of the cluster, started from standby.
   * - R3-8
     - The Specification gave chain figures for 8 contexts, and the Verification document gave mutant
       figures that differed from the README's.
     - low
     - Every figure names the run that gave it.
     - This review's runs in the runs table.

Release 1.1 review
------------------

The change of release 1.1 (commands across a fab_clk reset) was reviewed before the ECO was run, from
the requirements, the Interface sections on power-state control, the APB slave and resets as first
proposed, and the RTL patch. Each case was worked through cycle by cycle against the RTL, and most of
them were also run in a zero-delay simulation of the crossing, the APB slave, the status crossing and
the power controller of both releases. Timing, synthesis, gate-level simulation and the tiles were not
part of it. The fixes below were made to the patch and the Interface before the ECO.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11-1
     - With apb_clk running, the fab_clk reset asserts inside the setup window of an apb_clk edge. The
       request's flip-flop and the new flag's flip-flop sample the reset view through different logic,
       so the request can fall with bit 10 never set. A write completing on that edge can also see
       ``apb_pslverr`` low while its request never rises. Derived from the logic, not simulated.
     - medium
     - The flag now follows the request's own fall: a flip-flop holds "request up, acknowledge not
       back", and bit 10 is set on the next edge if the request has fallen, so it always agrees with
       the request. The write that completes without a request rising stays possible inside the setup
       window of the view's assertion, as in release 1.0. The Interface lists it among the free orders;
       the reset then restarts the controller, so only the report is lost.
     - Bench run ``apb_held``, the writes placed 20 to 60 ps from the fall of ``fab_rst_n``. The
       setup-window case itself is not simulated, since the bench has no delays.
   * - R11-2
     - fab_clk stops within three edges after the fab_clk domain leaves reset, a ``CMD`` write is
       accepted, and fab_clk resumes. The request synchronizer, which leaves reset reading high, only
       ever samples the request high, so it is never taken and stays pending until a reset. Release
       1.0 applied it.
     - medium
     - None in the RTL. The Interface and the Integration notes require fab_clk to run for 8 cycles
       after the fab_clk domain leaves reset, and say what happens otherwise. The fix proposed (release
       the reset view only once the fab_clk side is armed) puts logic on an asynchronous reset path
       between the domains, which was not taken into a late change. Release 2.7 mends it without that
       path: neither crossing raises its request before the fab_clk side has sampled it low since the
       reset, so the command waits, pending, and is applied once fab_clk runs (Specification, section
       Release 2.7).
     - Release 2.7: run ``handshake``, with fab_clk stopped after the 8 cycles in the command cases and
       on the 3rd, 5th and 7th cycle in three status cases. A command case with the stop inside the 8
       cycles is not run.
   * - R11-3
     - The ``ID`` version stays 0x01, and bit 10 reads 0 in release 1.0 too, so software cannot tell
       "not dropped" from "not implemented".
     - medium
     - The version field reads 0x02 from release 1.1.
     - Every ``ID`` read of every bench run, against the model.
   * - R11-4
     - After a fab_clk reset, a read soon after bit 4 falls returns the power code and counters of
       before the reset (seen in simulation 8 ns after bit 4 fell). Release 1.0 behaves the same.
     - medium
     - None in the RTL. The Interface gives the bound (the first snapshot after the reset is copied
       within 12 apb_clk cycles of bit 4 falling, with fab_clk running) and tells software to wait.
     - Bench run ``apb_held`` reads the copy once, 12 apb_clk cycles after bit 4 falls. The bound itself
       is not searched.
   * - R11-5
     - The fab_clk side's acknowledge is high, fab_clk stops, an apb_clk reset follows, and a wake is
       written in the first access cycle. The stale acknowledge ends the new handshake, so the wake is
       never applied and bit 10 reads 0. Release 1.0 behaves the same.
     - medium
     - None in release 1.1's RTL; the Interface's row for a write after an apb_clk reset named the
       fab_clk condition. Fixed in release 2.2 by a metal-only change: the acknowledge synchronizer
       loses its reset, so a stale acknowledge keeps ``pending`` at 1 and the write is refused, not
       lost (see S-1 and the release 2.2 review). The same stop one fab_clk edge earlier, with the
       request in the fab_clk side's synchronizer and no acknowledge yet, let releases 2.2 to 2.7 apply
       the new command twice; release 2.8 holds both requests after an apb_clk reset until the fab_clk
       side has been seen not ready (Specification, section Release 2.8).
     - Release 2.2's bench case for R11-5 (run ``apb_held``), which fails on release 2.1's RTL and
       netlist and passes on release 2.2's, on the RTL and on the routed netlist. Release 2.8: run
       ``hold``, which fails on release 2.7's RTL.
   * - R11-6
     - The acknowledge has passed back and the reset is seen on the same edge, and bit 10 was set
       although the command had been applied and acknowledged.
     - low
     - Fixed with R11-1: a request whose acknowledge had passed the synchronizer before the edge on
       which it falls is not counted as dropped.
     - Bench run ``apb_held``: a wake whose acknowledge has just passed the synchronizer when the reset
       comes, and bit 10 reads 0.
   * - R11-7
     - With apb_clk stopped, a standby applied 500 ns before the reset, long after it took the
       controller to off, was flagged as dropped, while the text spoke of commands applied "in its last
       cycles".
     - low
     - The Interface defines bit 10 as the fab_clk reset seen before the acknowledge came back, and
       says that the reset restarts the controller whatever the command did.
     - Bench run ``apb_held``, the case with a standby applied before the reset.

1.2 GHz grade review
--------------------

The plan of the 1.2 GHz grade (release 2.0) was reviewed before the grade's layouts were built. It found
the tile hops, the configuration stream, the command crossing at the new clock ratio, the IR drop and
scan shift sound. The last row was found by the grade's first sign-off run. Placed and routed figures
come from flow extraction of the grade's placed and final layouts, at SS in functional mode.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G-1
     - The plan's fix for the tile's reset fan-out at 0.833 ns, one reset register per side group, is
       already in the RTL (``u_control.reset[3:0]``, about 300 loads each in the multiplexers' select
       and keep registers). The path was expected to fail at 0.833 ns with no further copies.
     - high
     - None needed. The path has +129.1 ps on the grade's placed tile and +105.6 ps routed (+184.1 and
       +142.1 ps in release 1.0 at 0.909 ns), so no copies are added. The select decoder keeps its
       reset term.
     - Sign-off timing of ``tile_1200``. Bench run ``resets``.
   * - G-2
     - The plan's fix for the top's reset fan-out, one power controller register per tile and per band
       segment, is already in the RTL. Moving a copy into its band puts the wire behind the next-state
       decode, and release 1.0's worst top path (+63.4 ps at 0.909 ns) was expected to fail at
       0.833 ns.
     - high
     - None needed. The placed path was read first. Release 1.0's worst top path is the power
       controller's next-state logic, from the timer's compare through the next state to the timer's
       own clear (``u_power.timer[6]`` to ``u_power.timer[3]``), not the reset fan-out. In the grade the
       same logic is the worst top path at +33.5 ps (``u_power.timer[6]`` to ``u_power.timer[10]``),
       30 ps less than release 1.0's, because its flip-flops share more of the clock tree. The power
       controller's registers reach the tile resets with +378.8 ps, the enables of the band clock gates
       with +255.2 ps and the clamps' band registers with +245.3 ps (routed). Nothing is moved or
       retimed.
     - Sign-off timing of ``cluster_1200`` (setup +33.5 ps, hold +11.2 ps).
   * - G-3
     - Removing the delay cell at the track and stream inputs to gain setup takes its delay off the hold
       margin for skew between neighbouring clusters. At 65 ps of FF skew the worst boundary hold slack
       is +31.4 ps, 25 ps of which are kept for the views, and without the cell the bound falls near
       49 ps, under the chip's 65 ps.
     - high
     - The delay cell stays, and the grade keeps release 1.0's skew bound of 160 ps at SS and 65 ps at
       FF, with 45 and 25 ps kept for the views. Setup closes with it.
     - The grade's two-cluster boundary check at 160 and 65 ps: worst hold slack +58.5 ps at SS and
       +31.0 ps at FF (release 1.0: +55.1 and +31.4 ps).
   * - G-4
     - The regulator answers within 0.91 us, about 1,092 cycles at 0.833 ns. A quiet wait of 1,024
       cycles raises a new request from cycle 1,026 after a fab_clk reset, before a late answer to the
       request that the reset cut short has passed the filter (as late as cycle 1,103), so the tiles can
       start on a rail that is being switched off. A regulator model that counts fab_clk cycles cannot
       show it at 0.833 ns.
     - high
     - The quiet wait is the power controller's parameter ``QUIET_CYCLES``, 1,117 in the grade and 1,024
       in releases 1.0 and 1.1, about 931 ns in both. The scan wait after ``test_mode`` rises is stated
       in time (0.91 us).
     - The grade's bench, whose regulator model answers in ns, with a 0.91 us answer at 0.833 ns. It
       fails on release 1.1's RTL at 0.833 ns.
   * - G-5
     - The acknowledge filter ignores pulses shorter than 7 cycles, 6.3 ns at 1.1 GHz and 5.8 ns at
       1.2 GHz, so a low glitch of 6.0 ns on ``pwr_fab_ack`` while on would be taken as a rail failure.
     - medium
     - Not adopted. The regulator lowers the acknowledge while the request is high only on a real
       failure of the rail, so no such glitch is expected. The filter stays at 7 and 8 cycles, which the
       Integration notes give as 5.8 and 6.7 ns.
     - No test beyond the bench's filter cases.
   * - sign-off
     - Placement's setup repair took the port buffer out of two track inputs of the grade's tile
       (``trk_w_in[49]`` and ``trk_w_in[59]``) and hung their loads on the port. The sign-off's
       port-buffer check failed.
     - medium
     - The flow buffers the inputs again after placement's setup repair. On release 1.0's tile this
       inserts nothing, and its final DEF stays the same byte for byte.
     - Port-buffer check of the grade's sign-off run of ``tile_1200``.
   * - footprint
     - The cluster's pin placer chose other places for the 145 west-edge ports (configuration stream,
       APB, regulator, clocks, resets and scan) from the grade's netlist, so the grade's abstract no
       longer matched release 1.0's, and the cluster would not drop into the same chip floorplan.
     - high
     - The grade places these ports from a table of release 1.0's places, written from its final
       layout by ``scripts/pin_table.py`` and checked against it. Release 1.0 and 1.1 still use the pin
       placer, unchanged.
     - The grade's abstract check against release 1.0's (outline, pins and pin order, with planted
       faults), and the pin table's check against release 1.0's layout.

Spare cells review
------------------

The plan for spare cells (release 2.1) and its first metal-only change (release 2.2) was reviewed by
reading, against the requirements, the rest of the plan and the bench, before the spare layouts were
built. It found the group's area, the tile's utilization after the spares, the tile grid's reach, the
spine places clear of the keep-out, the spares' effect on IR drop, SLVT share and power, and the first
change's fit to one group on the 4 ns apb_clk domain sound. The rows after S-3 were found while the
spare layouts were built and checked.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S-1
     - The first change's fix, an acknowledge synchronizer that leaves reset at 1, makes ``pending``
       read 1 for two apb_clk cycles after every apb_clk reset, with fab_clk running and no command in
       flight. The bench's reset run writes STANDBY to ``CMD`` in the first access cycle after an
       apb_clk reset and expects no error, so the write ends with PSLVERR, standby is never applied and
       the bench fails. The Interface would change for every reset, not only in R11-5's case.
     - high
     - The synchronizer loses its reset instead and goes on sampling the acknowledge through an
       apb_clk reset, so only an acknowledge left high with fab_clk stopped keeps ``pending`` at 1. In
       gates it is a rewiring with one spare inverter of the group beside the command crossing and two
       freed gates tied, mapped cell by cell in the Specification, section Spare cells.
     - Release 2.2's bench, the bench with R11-5's case added as a patch, on the changed netlist, and
       the four-state reset simulation with ``pending`` known after every reset. Not run in release 2.1.
   * - S-2
     - Spare flip-flops with data, scan enable and scan input tied and no chain leave 32 flip-flops in
       each tile and 45 at the top off the chains. The floorplan and scan check and the scan
       simulation require every scan flip-flop on its chain, and a change that uses a spare flip-flop
       would make a functional register that no chain reaches.
     - medium
     - The spare scan flip-flops are stitched into their level's chains by place, with scan enable and
       scan input connected and only the data input tied. A tile chain grows from 4,705 to 4,737
       flip-flops (47.37 us a load at 100 MHz), chain 8 from 1,953 to 1,992 and chain 9 from 54 to 60.
     - The spare check (chains) and the scan shift and capture simulation through all ten chains of
       the spare layouts.
   * - S-3
     - The power controller's outputs to the clamps and tile resets are asynchronously reset, so they
       are defined while ``fab_rst_n`` is low. A copy of one made from a scan spare would leave its
       clamps open from the reset until the first fab_clk edge.
     - low
     - One flip-flop of the power controller's group and of each band group is the asynchronously
       reset kind, with reset, set and data tied, off the chains like the outputs it could copy.
     - The spare check (kind, chain and ties of each spare flip-flop).
   * - places
     - The command crossing, the status crossing and the configuration loader lie together in the
       west half of the spine, so their groups and the spine group at x = 50 um land within about
       4 um of one another, and the group planned at the keep-out (x = 100 um) is moved
       west to x = 85 um, 10 um from its neighbour.
     - low
     - None. The overlap gives that corner of the spine more spares, where the logic most likely to
       change lies, and every spine cell stays within 25 um of a full group.
     - The spare check's reach of the spine and of each unit.

Release 2.2 review
------------------

The plan for release 2.2, the R11-5 fix made in the metal and via layers of release 2.1's cluster, was
reviewed by reading, against the requirements, the rest of the plan, the released RTL and Interface, the
bench and the sign-off's rules for a frozen design, before the change was made. It found the gate map's
logic, polarity and eight nets, the unchanged chain link, ordinary handshakes, resets of 3 to 6 apb_clk
cycles, apb_clk stopped through a reset, R11-5 itself outside M-1's window, the four-state simulation with
both clocks running, standby, test mode and chain 9, the timing of one inverter and about 18 um of wire
in 4 ns, the structure of the freed gates, the frozen keep list and goals, the held nets, the supply
mesh layers and equivalence sound.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M-1
     - fab_clk at 0.833 ns, apb_clk edges at 0.4, 4.4, 8.4 and 12.4 ns, a command applied and its
       acknowledge high, ``apb_rst_n`` low from 3.0 to 3.5 ns. The request synchronizer reads 0 at
       4.165 ns and the acknowledge falls at 4.998 ns, but the reset-free first stage samples it high at
       4.4 ns and the second stage takes it at 8.4 ns, so ``pending`` is 1 in the access cycle ending at
       12.4 ns and a first-cycle ``CMD`` write ends with PSLVERR, which release 2.1 accepts. The benches
       hold the reset for 3 to 6 apb_clk cycles, so neither shows it.
     - high
     - ``apb_rst_n`` has a minimum low time of one apb_clk period (4 ns), in the Interface's port table
       and section Resets and in the Integration notes, against the acknowledge's fall within 2.5 ns.
       Shorter pulses are outside the contract; no metal-only change serves them.
     - Release 2.2's bench case for M-1: a 4 ns pulse that starts while an acknowledge is high, then a
       first-cycle ``CMD`` write that is accepted and applied.
   * - M-2
     - Run on release 2.2's layout, the spare check reports ``spare_command_inv0`` off its tie and loading
       the second stage, and ``spare_command_zero`` reaching two gates outside the group. Left unrun, the
       hand-off keeps release 2.1's spare table, which lists the inverter as free and omits the freed
       gates, so a later change could take the inverter and undo the fix.
     - medium
     - The spare check takes the change's lists from its map (the spare now used, wired as mapped; the
       freed gates taken on as spares, tied, with open outputs), and release 2.2's spare table is
       written from the changed layout.
     - The spare check on release 2.2's layout, with planted faults for a miswired used spare and a
       freed gate left on its old net.
   * - M-3
     - A wording of the plan took both flip-flops' data from the acknowledge, which makes a one-stage
       synchronizer: the second stage would sample the asynchronous signal and feed ``request_held``,
       ``pending`` and ``unanswered`` directly. The Specification's map was right.
     - low
     - The plan takes the first stage's data from the acknowledge and the second stage's from the first
       through one spare inverter, as the map does.
     - The sign-off's crossing check and equivalence of the changed netlist with the patched RTL.


Release 2.3 review
------------------

The plan for release 2.3, the incoming band registers clocked ahead of the tiles to recover the top's
hold buffers, was reviewed by reading, against the requirements, the rest of the plan, the earlier
boundary findings (F-1, G-3), the Specification's boundary sections, release 2.1's run records and the
sign-off's rules on port budgets and clocks, before the layout was made. It found the inter-cluster
hold at 65 ps of FF skew, the track outputs' cost against the moved mean, the power controller's band
gate enables with the new gates' earlier clock, the band-to-tile hop up to about 50 ps at FF, standby,
resets and clamps with the same per-segment enable, the ``ID`` change in bits 15:8, and the setup of the
stream and track inputs sound.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H-1
     - Chain 8 stitched by place runs through the bands, where each track gate clocked eight incoming and
       eight outgoing registers with pins one pitch apart, so the tour alternates and has up to about 768
       links from an incoming to an outgoing register. In shift the gates are open and the offset stays.
       At FF such a link has about 32 ps of shift hold less the offset, so an offset above about 27 ps
       needs one or two hold buffers on every such link, more than the release removes.
     - high
     - Chain 8 is stitched by clock gate: each segment's outgoing registers gate by gate, then its
       incoming registers back along the band, so an incoming register links to an outgoing one only
       where two segments join. On the release's layout no such link remains.
     - The sign-off's hold in shift mode, the hold-buffer count by group (49 on scan links, release
       2.1: 94) and the scan shift and capture simulation through every chain.
   * - H-2
     - The sign-off holds registers on port paths within 5% of the period (41.7 ps) of the mean at every
       corner, while a structural offset about doubles at SS. An offset of 43 ps at FF is about 87 ps at
       SS, more than the bound allows between incoming and outgoing registers.
     - medium
     - The offset is kept within the bound at SS, where the bound binds, so no ``[[timing.offset]]`` is
       listed. The release's incoming registers are at most 28.4 ps ahead of the mean at SS and 14.7 ps
       at FF.
     - The sign-off's clocks check at every corner and the band arrival check, which holds every band
       register within 41.7 ps of the mean.
   * - H-3
     - Held to the tile-hop split's 25 ps after the tile's mean clock, an incoming register could lead
       the tiles by only about 10 ps, not the 50 ps of the Boundary skew window, and the rule would
       already fail on release 2.1, whose tiles arrive 30 to 65 ps after the top's mean at FF. The
       cluster's sign-off times the incoming hop with the tile's own timing view, not with the split.
     - medium
     - The incoming hop is bounded by its flat hold at FF (release 2.1: +54.9 ps) less 5 ps and by the
       window; the split is not part of the derivation.
     - Flat timing of the band-to-tile hop at SS and FF (+117.9 and +51.1 ps), and the band arrival
       check's limit on how far an incoming register leads its tile (at most 46.1 ps at FF).
   * - H-4
     - Release 2.1's top has 1,232 hold buffers on the track inputs and 168 elsewhere, not 1,380 of
       1,400. 400 buffers remove about 64 um2 and twelve new clock gates add about 3 um2, which gives
       about 1,461 um2, over an area goal of 1,460 um2 before any branch buffer, and the stream inputs
       also lose 0.38 of the offset.
     - low
     - The cause is restated from release 2.1's table, and the goals are derived together: at most 300
       hold buffers at the top and a top cell area of at most 1,465 um2.
     - The hold-buffer count by group (``make recovery-hold-count``, 87) and the sign-off's
       ``cell_area_um2`` goal.


Release 2.4 review
------------------

The test plan for release 2.4 was reviewed by reading, against the requirements, the whole plan, the
Specification's sections on test, power, floorplan and spares, the Interface's scan and power-state
sections, the Integration notes, the cluster's RTL and shift constraints and the packaged ATPG tool's
sources, before any pattern was made. Fault counts in the failing cases are estimates at two faults a
pin before collapsing. It found sound the regulator wait ahead of the resets, the reset synchronizers'
constant outputs with their data tied high, the power controller's output registers whose only loads in
test mode are the overrides, the asynchronous spares with their data tied low and outputs open, the
tiles' outputs from scan flip-flops with the rail held on, the band gate enables from scan flip-flops
with the tile gates forced on, chains that stay in one clock domain, crossings tested statically in the
capturing clock's set, and a load of 47.37 us.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T-1
     - With every scan flip-flop cut into a pseudo-input and pseudo-output and ``scan_en`` at 0 in
       capture, no capture pattern can detect the SI, SE and CLK pins of 4,737 scan flip-flops a tile, the
       clock pins and test enables of the clock gates, the scan enable buffers, the chain-link buffers or
       the clock buffers: about 34,000 of a tile's 123,000 faults and about 14,400 at the top. Test
       coverage could then not pass about 72%, or, if the model dropped them, would no longer cover the
       netlist.
     - high
     - The scan multiplexer stays in the model with ``scan_en`` at 0. Faults on the scan path, scan
       enable and clocks are detected by the chain test, credited only where the chain flush passes on
       the routed netlist. A planted SI fault and a planted clock-gate test-enable fault must each fail the flush,
       and each level's classes add up to its total.
     - The chain flush at zero delay and with SDF at SS and FF, its two planted faults, and the class
       table's sums in the coverage report.
   * - T-2
     - On the chip, one cluster's ``trk_w_in[k]`` is its neighbour's ``trk_e_out[k]``, an outgoing band
       register that the same patterns load. An incoming register captures ``port_in & !reset[s]``
       whenever its segment's gate is on, which random fill makes true for at least one of 12 segments
       in about 97% of patterns, so about half of an enabled segment's bits would mismatch on a good die
       if the track inputs were taken as constants. A constant 0 needs idle neighbours out of test mode
       and in reset, and a constant 1 cannot be given at all.
     - high
     - Functional inputs are unknown in the test model and in the expected unload, and every register
       whose expected value depends on one is masked. The zero-delay run drives those inputs at random.
     - The zero-delay run of every pattern on the routed cluster with random functional inputs, with no
       mismatch.
   * - T-3
     - Test mode forces the clamps open and the band resets off, so a defect that holds ``clamp[2]`` open
       passes every capture pattern, yet in standby ``u_band_north`` then loads the unpowered tiles'
       unknown outputs into ``trk_n_out``, which the standby requirement forbids. About 1,700 to 2,000
       faults would leave the denominator as blocked and be missing from the list of what is not
       covered.
     - medium
     - These faults stay in the count. The clamp pattern loads ones into the chains, asserts
       ``fab_rst_n`` with ``scan_en`` low, drops ``test_mode`` for one fab_clk pulse, restores the setup and
       unloads chain 8 expecting 0 in the band registers, with ``scan_out[7:0]`` at 0 while ``test_mode``
       is low. What it does not detect is listed with its count.
     - The clamp pattern on the routed cluster, and a planted open clamp that must fail it.
   * - T-4
     - A model error such as a gated register given to the generator as an enable flip-flop, whose own
       cut makes the enable a pseudo-output, credits enable faults that the tester cannot see, and both
       translation checks would still pass. Fifty injected faults pass a 2% overstatement (96% read as
       98%) with probability 0.98^50, 36%.
     - medium
     - At least 300 detected faults at random with a recorded seed for the tile and 300 for the top, and
       one for each cell master, pin and stuck value that each netlist uses, are injected one at a time
       into the final netlist, and each must fail its pattern. These runs load the chains by force and
       simulate one capture.
     - The injected-fault runs, with their seed and counts in the run record.
   * - T-5
     - The tiles hold about 95% of the counted faults, so the cluster's 98% needs the tiles at about
       98.05% with the top at 97%. A tile target of 97% would pass while the cluster misses.
     - low
     - The cluster's figure decides. The tiles must reach 98% and the top 97%.
     - The coverage report by level.

Release 2.5 review
------------------

The plan for release 2.5's at-speed patterns was reviewed once by reading, against the requirements,
the whole plan for ordinary operation, limits and mode changes, and budgets together, before any
at-speed pattern was made. It found sound launch on capture for a ``scan_en`` tree timed at 10 ns, one
clock a pattern with the other stopped, which keeps the crossings out of the at-speed capture, a
``capture`` mode of its own with a planted slow path, the class sums, the planted faults, and a
low-power fill with regrading where the capture power needs it.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A-1
     - At the launch pulse the 768 incoming band registers, the ``cfg_sync`` and stream input registers
       and the APB input registers load unknown port values. At the capture pulse every register behind
       them captures an unknown: in tile (0,0) all 32 outgoing tracks can select a boundary input, and so
       can 24 of 32 in each middle tile, the sequencer behind ``cfg_sync``, the write-port registers and
       the APB slave. Masking only the registers that capture an input, as release 2.4 does, leaves
       expected values that the run with random inputs contradicts.
     - high
     - Both frames are simulated with three values, and each pattern's unknown captures are masked in
       its unload. Faults that need a launch from a register that captures an input are external and
       counted by level before a target is judged. A test-mode hold of the input registers is listed as a
       later design change.
     - The zero-delay run of every at-speed pattern with random functional inputs, and the class table
       by level with its external count.
   * - A-2
     - The worst setup paths at the top run from the power controller's asynchronously reset
       flip-flops, which are off the chains, into logic that test mode overrides, so no pattern launches
       along them. A pattern picked by its launch point usually propagates through other side inputs,
       and a capture pulse moved before the ordinary hops (about 0.47 ns of data path) fails on any
       path, so a failure shows speed but not the path.
     - medium
     - Paths are picked among the ``capture`` mode's worst that test mode sensitizes, with scan
       flip-flops at both ends, each with the pattern that gives the latest SDF arrival at its endpoint.
       The early-pulse run moves the capture edge to about 20 ps before that arrival and must fail at
       exactly that endpoint's bit.
     - The early-pulse runs at each level, with the failing bit in the run record.
   * - A-3
     - A tile takes one pair write a cycle and each multiplexer reads one context in a capture, so a
       pattern launches a transition on at most 7 context-store outputs of a tile. The 2,688
       context-store flip-flops of a tile have 5,376 output transition faults, which need at least 768
       patterns, more than the stuck-at set's 667, and at least 36.4 ms of test time. Left untested with
       the keep store, they cost about 6% of the tile against its 90%.
     - medium
     - The floor is stated, the faults are targeted, and the test time of the fab_clk set is reported
       with its pattern count.
     - The generator's record: pattern count and the context stores' faults by class.
   * - A-4
     - The release 2.4 record gives about 20 vectors a second for the timed runs, but its table shows
       1,684 to 1,789 s for 9,574 vectors, about 5 a second. At 30 minutes a timed run, release 2.4's six
       timed runs and release 2.5's six at-speed runs and early-pulse runs take about 6.5 hours one after
       another, beside the sign-off.
     - low
     - The at-speed timed runs load and read the chains by force, because release 2.4's timed flush
       covers the shift, and simulate about a hundred vectors a pattern. Independent steps run side by
       side. Release 2.4's record is corrected.
     - The release run's time by step in the run record.
   * - A-5
     - The plan said that the configuration registers hold in the peak run, but the peak run (a new
       context every microcycle with no keep, every slot written) loads every configuration register each
       microcycle; only the context stores hold. Read literally, the premise would question the peak run
       on which the locked IR figures rest.
     - low
     - The wording names the context stores. The peak run's definition (Verification, no keep, a new
       context each cycle) was checked, so the peak power and IR figures stand.
     - The capture-power run alone.
