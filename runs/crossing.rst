Release 2.6: the status crossing across resets
==============================================

Release 2.6 mends the status crossing of release 2.3, which a reset of either clock domain could leave
acting on a level from before the reset, and names every tile scan output in the UPF (Specification,
section Release 2.6). The figures below come from the sign-off run with ``--record`` of
``signoff/cluster_crossing.toml`` (run ``crossing-record``, on the layout of be30222 with the bench of
8c01525, record written in 1c8e61e) and from the bench and check runs named with them, unless another
run is named. Release 2.3's figures are those of its record run.

Cause
-----

Release 2.3's status crossing clears each side's synchronizer with that side's reset while the other
side keeps its level. On the apb_clk side, an apb_clk reset clears the acknowledge synchronizer, so the
first edge out of reset raises a request on a made-up low, and an acknowledge left high by a stopped
fab_clk then answers it: the copy takes the snapshot from before the reset. On the fab_clk side, a
fab_clk reset clears the request synchronizer and the acknowledge, so a request left high across the
reset is answered again, and the snapshot reloads while the apb_clk side copies it on the acknowledge
sampled before the reset. Both show in the run ``crossing`` on release 2.3's RTL (``make
VARIANT=crossing bench-crossing-before``):

.. code-block:: text

    1190.425 ns cycle 1412: FAIL fab_clk stopped with the acknowledge high, apb_rst_n for 4 ns, fab_clk
      restarted 2000 ps after the reset: snapshot loaded 5897 ps before the copy edge at 1186425 ps
    1444.485 ns cycle 1676: FAIL fab_clk stopped with the acknowledge high, apb_rst_n for 4 ns, fab_clk
      restarted 6000 ps after the reset: copy read LOAD_WORDS 415 after an apb_clk reset and the restart,
      a count from before the reset (423 at the stop)
    17686.145 ns: FAIL fab_rst_n for 1 fab_clk cycle from edge 4 of the handshake: snapshot loaded 3219 ps
      before the copy edge

The same cause was looked for in every other synchronizer and handshake between the two domains. The
command crossing has had both guards since release 2.2 (its acknowledge synchronizer without reset, and
the fab_clk side armed by a sampled low). The power controller's acknowledge synchronizer and filter are
cleared by a fab_clk reset while the regulator's acknowledge is not, but the state after a reset only
waits for a quiet filtered acknowledge of ``QUIET_CYCLES`` cycles, which restarts whenever the filter
reads 1 and outlasts the synchronizer and filter by more than 1,000 cycles, so no phase starts on the
cleared value. Nothing else crosses between the domains.

The UPF's strategy for the tile scan outputs dates from the row chains and names ``u_tile_0_3`` and
``u_tile_1_3`` alone, while the RTL clamps the scan output of every tile.

The fix
-------

The crossing follows three rules, which the Interface now gives (section APB slave, Status crossing):
the apb_clk side's acknowledge synchronizer has no reset, and a high acknowledge answers the request only
after a low one sampled on or after the request's rise; the request falls, or stays low, while
``STATUS`` bit 4 reads 1 through two flip-flops of its own; and the fab_clk side's request synchronizer
leaves reset reading high, so it answers only after a sampled low. ``ID`` reads 0x04. The UPF has a
strategy for each tile scan output, and ``upf-clamp-check`` holds the UPF to the RTL's clamps.

Layouts tried
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Layout
     - Result
   * - a new top with release 2.3's flow from synthesis of the new RTL
     - setup +47.6 ps, hold +5.1 ps, no DRC, but release 2.3's own checks failed: a power controller
       register (``band_power_on[1]``) placed in the south band, 95 um from the nearest full spare
       group against 25; a buffer at the spine's west end 27.8 um from one; band offsets of 43.4 and
       44.5 ps at SS against 41.7 and reach of 50.3 to 56.5 ps at FF against 50. Global placement had
       moved by chance with four more flip-flops, and the tree was 39 ps later at FF.
   * - the same with the power controller held in the spine by a placement region
     - worse: the controller spread over the spine's width (70.7 um from its group), nine band misses
       at FF, setup +2.1 ps
   * - release 2.3's routed top changed in its metal and via layers with its spares
     - kept: no DRC, equal to the RTL in the sign-off command's ``equiv`` and ``rtl`` checks

The first map ORed ``ID``'s read term into bit 10. The equivalence checks failed on ``apb_prdata[10]``,
where the two selects are both 1 (a state that no transfer reaches, but the checks compare from any
register state), since the RTL gives ``STATUS`` priority over ``ID``. The map now gives the OAI22
``STATUS``'s select, and both checks pass.

The change
----------

The connection stage found every pin on the net that the map gives as "net now" (96 connections, 20
new nets), the router routed the 54 nets that the map names with every other net held, and the final
stage found no DRC:

.. code-block:: text

    PASS h change: 96 connections, 20 new nets, 25 used and 6 freed cells in crossing/status.map
    [INFO DRT-9903] check_drc: 0 violations.
    worst slack max 74.7
    worst slack min 5.6

The spare check needed two changes to read a change that uses flip-flops and constants: a tie net may
reach a pin that the map connects to it when the map leaves that cell in the logic, and a used spare
flip-flop may drive logic beside its chain link. A map that drops a freed line still fails, and release
2.2's twelve planted faults fail as before (``make VARIANT=metal metal-spare-check-faults``).

Sign-off
--------

.. code-block:: text

    PASS  frozen       11 of 11 items passed, 115 s
    PASS  equiv        6 of 6 items passed, 80 s
    PASS  rtl          6 of 6 items passed, 85 s
    PASS  bench        11 of 11 items passed, 200 s
    PASS  gatesim      14 of 14 items passed, 273 s
    PASS  mutants      2 of 2 items passed, 737 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS cluster_crossing: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.3
     - Release 2.6
   * - setup slack at SS, hold slack at FF
     - +88.9 ps, +3.9 ps
     - +89.1 ps, +3.9 ps
   * - cells added, removed, resized, moved; nets routed again
     -
     - 0, 0, 0, 0; 54
   * - cell area at the top, power at TT
     - 1,438.1 um2, 34.17 mW
     - 1,438.1 um2, 34.17 mW
   * - wire length
     - 85,375 um
     - 85,546 um
   * - lines and branches covered, mutants killed (control)
     - 99.5%, 99.4%, 29 of 30 (20 of 20)
     - 99.5%, 99.4%, 29 of 30 (20 of 20)

The surviving mutant is the tile select decoder's reset term, as in every release since 1.0.

Checks
------

``make VARIANT=crossing`` with release 2.3's layout checks pointed at the changed top (run
``crossing-checks``, on the layout of be30222): the spare check and its eight
planted faults, the connection stage on a wrong map, the GDS comparison (13 layers differ, all in the
routing stack: M1 to M7 and V1 to V6) and its planted shapes, the abstract against release 2.3's, the
hold buffer count (87, as release 2.3) and its planted buffer, the band arrivals, and the two-cluster
boundary check and its planted skew all passed. The bench runs and the UPF check are in
doc/verification.rst, section Release 2.6.

Unchecked
---------

The crossing's cases run at zero delay with one seed, and the sign-off command's bench runs them
without the monitor. Stops of fab_clk within three cycles of a restart, which the Interface excludes,
are not run. The test sets of releases 2.4 and 2.5 are not regenerated for the changed netlist.
