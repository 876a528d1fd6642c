Release 2.8: a command in flight meets an apb_clk reset and a fab_clk stop
==========================================================================

Release 2.8 holds both crossings after an apb_clk reset until the fab_clk side has been seen not ready
(Specification, section Release 2.8). The figures below come from the sign-off run with ``--record``
of ``signoff/cluster_hold.toml`` (run ``hold-record``, on the layout of 886a05b with the bench of
cf94269, record written in 4bb6c2a) and from the bench and check runs named with them, unless another
run is named. Release 2.7's figures are those of its record run.

Cause
-----

An apb_clk reset lowers the command request at once, without a clock edge, and the next ``CMD`` write
that does not fail raised it again, while fab_clk could stand still. Nothing made the apb_clk side wait
until the fab_clk side had seen the fall. If fab_clk stopped just after the fab_clk side brought the old
high out of its synchronizer, with the low already in the first stage, the fab_clk side applied the old
request on the first edge after the restart, with the command that the new write had stored. Its
acknowledge fell one cycle later, since the synchronizer then gave the old low, and the apb_clk side
missed it; the new request then passed the synchronizer and was applied a second time once the
controller was in on or off again. Release 2.7's bench with the new run on release 2.7's RTL:

.. code-block:: text

    FAIL hold command: apb_rst_n 0.10 ns after e1 for 4.00 ns, fab_clk stopped after e2, restart 1
      apb_clk cycle later at 0.30 ns: bit 3 reads 1 20 apb_clk cycles after the restart
    FAIL ... : CMD write of wake refused
    FAIL ... : standby applied twice
    run hold seed 8: 17025 cycles, 775 directed checks, 41 failures, 1399 mismatches

The status request has the same pattern: the apb_clk reset clears it on an apb_clk edge, and it rose
again as soon as the acknowledge read low, also with fab_clk standing still. Its effect is limited by
the rule that fab_clk runs three cycles after any restart, but the status crossing's fourth rule (a
request that falls while fab_clk stands still does not rise again before fab_clk has sampled it low)
was not true of it across an apb_clk reset. The other signals between the domains were looked at again:
the view of the fab_clk reset and the readiness view have no acknowledge that can be missed, the
acknowledges rise only on a request that the apb_clk side must raise, and the regulator's acknowledge
has no clock. Nothing else crosses.

The fix
-------

An apb_clk flip-flop (``apb_hold``) is set in the apb_clk reset and cleared on the first edge after it
that reads the fab_clk side not ready. Neither request rises while it is up. Two fab_clk flip-flops
bring it to the fab_clk side, where ``fab_ready`` reads 0 while they read it, so the apb_clk side can
read not ready only after fab_clk has run since the reset. A request from before the reset can still be
applied when fab_clk restarts, so the command that the fab_clk side reads is a register of its own
(``standby_sent``), steady while the hold is up, and the held request ignores acknowledges while the
hold is up. The outcome is the one the Interface asked for: the new standby is applied once, bit 3 falls
about ten apb_clk cycles after it, and a wake written 20 apb_clk cycles after the restart is accepted.
``ID`` reads 0x06.

The change
----------

``hold/hold.map`` connects 16 spares of the ``apb``, ``status``, ``spine02`` and ``loader`` groups and
re-points three spares of releases 2.6 and 2.7, the held request's OA211, three gates of the power
controller and ``ID`` bits 8 and 9. The connection stage found every pin on the net that the map gives
as "net now" (49 connections, 12 new nets), the router routed the 30 nets that the map names with every
other net held, and the final stage found no DRC:

.. code-block:: text

    PASS h change: 49 connections, 12 new nets, 19 used and 0 freed cells in hold/hold.map
    worst slack max 75.1
    worst slack min 5.6

The apb group's flip-flops lie about 60 um west of the crossings, so seven of the nets run across that
distance (the longest, the inverted ``standby_sent``, 85 um). The worst setup path in the final stage's
report is still release 2.7's, from ``u_fab_reset_sync.rst_n`` to ``u_power.reset_on[7]``.

Three maps came before the working one. The first formed the freeze term from the inverted view, which
left the view's upright inverter without a load. The second lacked ``ID``'s change. The third gated the
acknowledge inside the AND3 that also feeds ``unanswered``; its sign-off run on the layout alone
(``hold-layout``) failed ``equiv`` and ``rtl`` on that register's next state, and ``crossings`` on the
readiness view's entry, which now needs the hold among its gates since the command request's AND joins
both. The working map takes the new term beside that AND3 with an AOI22, and the entry lists the hold.

Sign-off
--------

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 52 s
    PASS  crossings    17 of 17 items passed, 65 s
    PASS  rtl          6 of 6 items passed, 69 s
    PASS  frozen       11 of 11 items passed, 99 s
    PASS  bench        13 of 13 items passed, 202 s
    PASS  gatesim      18 of 18 items passed, 330 s
    PASS  mutants      2 of 2 items passed, 877 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS cluster_hold: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.7
     - Release 2.8
   * - setup slack at SS, hold slack at FF
     - +89.3 ps, +3.9 ps
     - +90.9 ps, +3.9 ps
   * - cells added, removed, resized, moved; nets routed again
     - 0, 0, 0, 0; 18
     - 0, 0, 0, 0; 30
   * - cell area at the top, power at TT
     - 1,438.1 um2, 34.17 mW
     - 1,438.1 um2, 34.17 mW
   * - wire length
     - 85,614 um
     - 86,039 um
   * - lines and branches covered, mutants killed (control)
     - 99.5%, 99.4%, 29 of 30 (20 of 20)
     - 99.5%, 99.4%, 29 of 30 (20 of 20)
   * - bench runs (``bench`` items)
     - 8 runs
     - 9 runs, ``hold`` added

Checks
------

Own checks run in the working tree on the record run's layout: ``hold-spare-check`` (8 of 8 items),
``hold-spare-check-faults`` (6 of 6 planted faults fail exactly their items, after the third fault was
moved to a gate that the final map connects), ``hold-connect-fault``, ``hold-gds-compare`` (11 layers
differ, M1 to M6 and V1 to V5) and its planted shapes, ``bench-hold``, ``bench-hold-before`` and
``bench-hold-monitor``. The release run is recorded in runs/release.rst, section Release 2.8.

Unchecked
---------

The run ``hold`` has one seed at zero delay, with no metastability. Whether the wake from before the
reset is applied cannot be seen at the ports in its cases. An apb_clk reset with an acknowledge left
high and fab_clk stopped, and a second apb_clk reset inside the hold, are not run. The test sets of
releases 2.4 and 2.5 are not regenerated for the changed netlist.
