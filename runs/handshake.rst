Release 2.7: both crossings after a fab_clk reset that fab_clk stops after
=========================================================================

Release 2.7 makes the status and command crossings wait, after a fab_clk reset, until the fab_clk side
has sampled their requests low (Specification, section Release 2.7). The figures below come from the
sign-off run with ``--record`` of ``signoff/cluster_handshake.toml`` (run ``handshake-record``, on the
layout of 304adee with the bench of 496763d, record written in c23cb7b) and from the
bench and check runs named with them, unless another run is named. Release 2.6's figures are those of
its record run.

Cause
-----

Each crossing's fab_clk side leaves its reset with its request synchronizer reading high and answers
only once it has sampled the request low since the reset, so that a request left high across the reset
is not taken. Nothing made the apb_clk side's low phase last until that sample had been taken. After a
fab_clk reset the apb_clk side lowers the request (the status request while bit 4 reads 1 through its
two flip-flops, the command request on the first edge that sees bit 4) and raises it again as soon as
its own conditions allow: the status request once bit 4's copy reads 0 and the acknowledge reads low,
the command request on the next ``CMD`` write that does not fail. If fab_clk stands still for the whole
low phase, the fab_clk side sees one long high request, never samples a low, and never answers. The
status copy then stays at values from before the reset, and the command stays pending, with every later
``CMD`` write failing, until a reset of either domain.

With apb_clk running, the status request falls on the third apb_clk edge after ``fab_rst_n`` falls,
which can come after the 8 fab_clk cycles that fab_clk must run after the domain leaves reset. With
apb_clk stopped across the reset, the request falls and rises after apb_clk restarts, at any distance
from the reset. No number of fab_clk cycles after the reset closes the second case, so the contract was
not the place to mend it. Release 2.6's bench on release 2.6's RTL with the new run:

.. code-block:: text

    FAIL handshake status A: fab_rst_n 0.5 ns, fab_clk stopped on cycle 8: LOAD_WORDS 300 fab_clk cycles
      after the restart is 000000af, expected 00000000
    FAIL handshake status A: fab_rst_n 0.5 ns, fab_clk stopped on cycle 8: LOAD_WORDS reads 175, 16
      apb_clk cycles after the count reached 176, copy not refreshed
    FAIL handshake command: standby not applied before fab_rst_n, fab_rst_n 3 cycles, fab_clk 10 cycles:
      CMD write of wake in off refused
    run handshake seed 7: 60619 cycles, 1130 directed checks, 77 failures, 13185 mismatches

The same cause was looked for in every other place where one domain waits for a level of the other. The
apb_clk side's view of the fab_clk reset (bit 4) asserts without a clock edge and is released only by
apb_clk edges, so no stop hides it. An acknowledge cannot fall and rise again while apb_clk stands
still, because each fab_clk side raises it only on a request that the apb_clk side must first lower and
raise. The power controller waits for the regulator, which has no clock, and its quiet wait only grows
longer while fab_clk stands still. Nothing else crosses between the two domains.

The fix
-------

A fab_clk flip-flop (``fab_ready``) takes the AND of the two fab_clk sides' flags that a low request has
been sampled since the reset. The two apb_clk flip-flops that brought bit 4 into the status request's
logic now take bit 4 OR the inverse of ``fab_ready``, and neither request rises while they read 1. The
command request is the AND of the held command and their inverse, so a command written while the
fab_clk side is not ready is held, pending, and sent once it is. The Interface gives the rule (section
APB slave, Status crossing). ``ID`` reads 0x05.

The change
----------

``handshake/ready.map`` connects five spares of the ``loader``, ``command`` and ``status`` groups and
re-points release 2.6's view flip-flop (a spare already), the command request's AO21 and ``ID`` bit 8's read term. The
connection stage found every pin on the net that the map gives as "net now" (20 connections, 4 new
nets), the router routed the 18 nets that the map names with every other net held, and the final stage
found no DRC:

.. code-block:: text

    PASS h change: 20 connections, 4 new nets, 6 used and 0 freed cells in handshake/ready.map
    worst slack max 74.9
    worst slack min 5.6

The spare check now reads release 2.6's map as a change that the start already carries
(``--earlier``), since the spares that release 2.6 used would otherwise count as stray connections.
Release 2.2's twelve and release 2.6's eight planted faults still fail exactly their items.

The first sign-off run (``handshake-try``, the layout alone) failed on ``crossings``: the command
request's synchronizer now takes the readiness view's second stage beside the held request, and that
needed an entry of its own. The entry names the held request and the apb_clk reset as the gates of the
view and gives the reason why the two never change in opposite directions on one apb_clk edge while
the fab_clk side samples them.

Sign-off
--------

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 62 s
    PASS  crossings    15 of 15 items passed, 68 s
    PASS  rtl          6 of 6 items passed, 71 s
    PASS  frozen       11 of 11 items passed, 103 s
    PASS  bench        12 of 12 items passed, 246 s
    PASS  gatesim      16 of 16 items passed, 273 s
    PASS  mutants      2 of 2 items passed, 831 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS cluster_handshake: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.6
     - Release 2.7
   * - setup slack at SS, hold slack at FF
     - +89.1 ps, +3.9 ps
     - +89.3 ps, +3.9 ps
   * - cells added, removed, resized, moved; nets routed again
     - 0, 0, 0, 0; 54
     - 0, 0, 0, 0; 18
   * - cell area at the top, power at TT
     - 1,438.1 um2, 34.17 mW
     - 1,438.1 um2, 34.17 mW
   * - wire length
     - 85,546 um
     - 85,614 um
   * - lines and branches covered, mutants killed (control)
     - 99.5%, 99.4%, 29 of 30 (20 of 20)
     - 99.5%, 99.4%, 29 of 30 (20 of 20)
   * - bench runs (``bench`` items)
     - 7 runs
     - 8 runs, ``handshake`` added

The first snapshot after each fab_clk reset in the run ``crossing`` is copied 6 or 7 apb_clk cycles
after bit 4 falls in both releases (80 and 7 of the 87 resets in release 2.7, 84 and 3 in release 2.6),
against the bound of 12; these counts come from a copy of the monitor that prints the distance, run in
a scratch folder.

Checks
------

``make VARIANT=handshake handshake-checks``, inside the release run ``release-2.7``: the bench runs
on both RTLs and the monitor's run, the UPF check and its faults, the spare check with release 2.6's map
as the earlier change and its six planted faults, the connection stage on a wrong map, the GDS
comparison (9 layers differ, M1 to M5 and V1 to V4) and its planted shapes, and release 2.3's checks of
the top's layout (abstract, hold buffers at 87, band arrivals, views against sign-off, two-cluster
boundary at +11.5 ps and +9.1 ps, power by part) on the changed top: 22 passed. The grade's checks in the
same run give the flat hold on the inputs at FF as +3.2 ps (``trk_n_in[196]``), as in release 2.6.

Unchecked
---------

The handshake cases run at zero delay with one seed. The readiness view's glitch when a fab_clk reset
asserts on the fab_clk edge on which ``fab_ready`` rises is argued in the Specification, not simulated.
Stops of fab_clk before the 8th cycle after the domain leaves reset are run in three status cases only.
The test sets of releases 2.4 and 2.5 are not regenerated for the changed netlist.
