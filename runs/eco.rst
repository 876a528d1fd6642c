ECO of release 1.1
==================

Release 1.1 changes the cluster top only, so that a power command pending across a fab_clk reset is
dropped with apb_clk stopped too (Interface, Resets). The change was made as a late change is: as an ECO
on release 1.0's routed cluster database, with the tile, its database and its views untouched. The
figures below come from the sign-off run of ``signoff/cluster_eco.toml`` with ``--record`` on the tree
of commit 57486a1 (run ``eco-record``; commit f62555b, made during the run, adds documents and a
make target only), unless another run is named.

The patch
---------

``eco/rtl.patch`` changes three files of the top. ``eco/tb.patch`` changes the bench and the model to
match (Verification, Release 1.1).

.. list-table::
   :header-rows: 1

   * - Change
     - Registers
   * - The command request's synchronizer leaves reset reading high, so ``armed`` rises only on a
       request sampled low.
     - ``u_command_crossing.u_request_sync.stage`` and ``.q`` (next state)
   * - A flag of the request's fall with no acknowledge, read as ``STATUS`` bit 10 and cleared by the
       next command write.
     - ``u_command_crossing.unanswered`` and ``.dropped`` (new, apb_clk)
   * - ``STATUS`` bit 10 and the ``ID`` version 0x02.
     - none; read data bits 8 to 10

Synthesized as release 1.0 was, the patched RTL gives 6,421 cells against release 1.0's 6,418 (the
sign-off's counts). The cone finder (``scripts/eco_cones.py``) simulated release 1.0's final netlist and
the new one on the same 4,096 random words at every register output, tile output and input port, and
found seven endpoints whose values differ: the D inputs of the two synchronizer stages and of the two
new flip-flops, and ``apb_prdata[8]`` to ``[10]``. Their new cones take 15 gates. Every other net they
need already exists in the layout and was reused.

Goals
-----

The goals were written from the patch before the sign-off run: 15 gates and 2 flip-flops with no
repair buffers, and 48 nets whose pins change (17 of them new) plus up to as many again whose wires
cross the new cells. That sizing left out the 23 nets that go with the removed cells, which the
sign-off counts as rerouted: a partial run of the frozen check alone, before the route stage was
narrowed, read 101 nets. The route stage then took only wires on the layers of a new cell's own pins
and obstructions as crossing it, rather than its whole footprint on M1 and M2, and the goal was
left as written.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Measured
   * - cells added
     - at most 17
     - 17 (15 gates, 2 SDFHx1)
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - at most 96
     - 82
   * - cells removed
     -
     - 23 (15 gates and 8 buffers of the old cones)
   * - cells resized
     -
     - 0

Stages
------

``make eco-gds`` runs four stages on ``build/cluster/final.odb``.

* Patch. Fill is taken out, every start cell is locked, the 17 cells are created and wired, the
  changed endpoints are moved to their new cones, and cells left driving nothing are swept. A new gate
  starts at the centre of the cones it replaces, a gate of a new flip-flop's cone between its drivers
  and loads. The new flip-flops join ``u_command_crossing.request_held``'s clock leaf and scan enable,
  and its place in chain 9, which now runs ``request_held``, ``unanswered``, ``dropped`` and on.
  Fill goes back wherever the new cells leave it room (542,544 of 542,643 cells).
* Route. The 48 touched nets and 13 nets whose wires cross a new cell lose their wires and get new
  guides. Every other net is held as special wiring, shape for shape, and clock nets with their
  shapes widened by their rule's extra spacing, so the router cannot trim or patch them. After the
  route each gets its own wiring back. The router left no violation, and its check of the result
  found none.
* Timing. New cells with less than 25 ps of setup slack by the flow's timing take a faster flavour of
  the same footprint: ``eco_8`` went to SLVT and ``eco_9`` to LVT on the path from ``apb_penable`` to
  ``apb_prdata[9]``, which came out at +0.8 ps from the synthesized cone.
* Final. Fill, DRC, antennas, extraction, and the GDS merge.

The first trial routes showed why the route stage holds the other nets. Routed plainly, the router
rewrote 224 other nets (metal patches and short M1 stubs). Drawing their old wires back after a plain
route left 13 spacing and short violations with the new wires. A first placement between drivers and
loads put the read data cones 20 um from their port buffers, and the path to ``apb_prdata[9]`` missed
by 32.7 ps.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup slack at SS
     - +63.4 ps
     - +63.2 ps
   * - hold slack at SS and FF
     - +9.4 ps
     - +9.6 ps
   * - cells at the top, cell area
     - 11,139, 1,514.2 um2
     - 11,133, 1,514.7 um2
   * - flip-flops in chain 9
     - 52
     - 54
   * - workload power at TT, with the tiles
     - 31.0 mW
     - 30.96 mW
   * - static IR drop at 1.25 times the peak power, levels added
     - VDD_FAB 0.71%, VDD_AON 0.39%, VSS 0.76%
     - the same
   * - coverage, lines and branches
     - 354 of 356, 165 of 166
     - 365 of 367, 171 of 172
   * - mutants caught, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - flat timing, worst hold register to register and on the track inputs at FF
     - +11.7 ps, +9.6 ps
     - +11.7 ps, +9.9 ps

From the sign-off report of ``eco-record``::

    PASS  frozen       7 of 7 items passed, 141 s
            note: placement: frozen.except allows 23 changes
            note: clock_tree: frozen.except allows 2 changes
    PASS  equiv        6 of 6 items passed, 81 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS cluster_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Not done or not checked
-----------------------

* The cone finder decides which endpoints change by simulation on random words, which could miss a
  change that few words reach. The sign-off's equivalence check of the final netlist against the
  patched RTL's synthesis, and the hand-off's against the patched RTL, are what show that none was
  missed.
* The route stage was tried on this one patch only.
* The interface's free outcome of a write inside the setup window of the reset view's assertion, and
  fab_clk stopped in the 8 cycles after the fab_clk domain leaves reset, are not simulated
  (Verification, Release 1.1).
