Integration notes
=================

The chip places 48 copies of the cluster in an array. Clusters abut directly in the north-south
direction and are separated by a routing channel in the east-west direction. Tracks pass from one
cluster to the next in both directions, and every cluster has its own configuration stream, APB port and
regulator handshake, all on its west edge. The ports, registers and cycle behaviour are given in the
Interface document, and the port budgets in the Specification, section Port budgets.

Abutment
--------

The track ports of a cluster line up with their partners on the opposite edge. ``trk_n_out[k]`` sits at
the same x as ``trk_s_in[k]`` and ``trk_n_in[k]`` at the same x as ``trk_s_out[k]``, and the east and
west ports pair up in the same way in y. The outline is a multiple of 50 um in both directions and the
bump array is on a 50 um pitch, which lets the array continue across every seam.

Clusters abut north to south with no gap, and their north and south tracks meet at the seam without
further wiring.

The control ports (APB, configuration stream, ``cfg_sync``, ``cfg_reload``, the regulator handshake,
clocks, resets and scan) enter on the west edge at the spine. In clusters abutted east to west this edge
would face the east edge of the west neighbour and could not be reached. The chip therefore leaves a
routing channel of exactly 50 um between east-west neighbours, which carries the control nets of the
cluster to its east and keeps the bump array on its pitch. The east-west tracks cross the channel as
straight wires on M4 between partnering pins. Their delay is part of the 360 ps that each cluster leaves
outside its track ports, so the wire, together with the neighbour's own path between its port and its
boundary register, must fit in 360 ps.

Track contract
--------------

Every track port has a budget of 360 ps at most and 0 ps at least on both sides, counted from the mean
clock arrival at the cluster's own registers (its boundary, spine and loader registers, not the tiles').
The minimum of 0 ps on both sides means that a cluster may take a new input value from the moment of
its own clock edge, and that its output may change from the moment of its clock edge. The margin for
fab_clk skew between neighbouring clusters is therefore the sending cluster's own clock to output
delay, which no single-cluster check can see. The two-cluster boundary check (``make boundary-check``)
times the tracks between two copies of the cluster's timing view, east to west across the channel and
north to south abutted, and gives the bound that the chip's clock tree must keep between the ``fab_clk``
pins of any two neighbouring clusters, in either direction. At that bound every boundary path keeps at
least 45 ps of slack at SS and 25 ps at FF, because the views are optimistic on the track inputs by up to
38 ps and 18 ps against the cluster's sign-off: the chip's derates reach a view's clock to output arcs
but not the setup and hold arcs that hide the cluster's own tree (``make handoff-liberty``).

.. list-table::
   :header-rows: 1

   * - Item
     - SS (0.63 V, 100 C)
     - FF
   * - fab_clk skew between neighbouring clusters, either direction
     - 160 ps at most
     - 65 ps at most
   * - worst boundary hold slack at that skew
     - +55.1 ps
     - +31.4 ps
   * - worst boundary setup slack at that skew
     - +170.6 ps
     -

The loads and drivers of the track ports are set by edge, as the Specification derives them in section
Boundary loads.

.. list-table::
   :header-rows: 1

   * - Edge
     - An output drives
     - Load (fF), hold and setup
     - An input is driven by
   * - east, west
     - 50 um of M4 channel and the neighbour's port buffer
     - 9.5 and 11.0
     - the neighbour's output buffer (BUFx3 in this layout) through the channel (BUFx2 and 9.5 fF on the
       port in the cluster's constraints)
   * - north, south
     - the neighbour's port buffer across the abutment
     - 0.4 and 1.5
     - the neighbour's HB4xp67 delay cell (BUFx2 in the cluster's constraints)

Track inputs on an edge of the array with no neighbour are tied to a constant.

Clocks
------

The chip's trees end at the ``fab_clk`` and ``apb_clk`` pins on the west edge. The cluster's own tree
adds the insertion delays below, from the pin to the mean arrival at the cluster's own registers, which
is the reference of every port budget. The chip balances its trees so that the mean arrivals of
neighbouring clusters differ by no more than the skew bound of the track contract. The tiles' registers
sit 30 to 65 ps (FF) and 60 to 105 ps (SS) later than that mean, by the tiles' own trees and the delay
chains ahead of the tile clock gates. Both pins are modelled as driven by BUFx4. The figures are those
of the sign-off run ``closure-cluster``, which the release run repeated.

.. list-table::
   :header-rows: 1

   * - Pin
     - SS
     - TT
     - FF
   * - ``fab_clk``
     - 415 ps
     - 295 ps
     - 226 ps
   * - ``apb_clk``
     - 94 ps
     - 65 ps
     - 49 ps

Crossing between clusters
-------------------------

A track between clusters passes three registers that load on the same edges: the sending tile's track
register, the sending cluster's outgoing boundary register and the receiving cluster's incoming boundary
register. A value loaded into a boundary tile's track register in context ``c`` is therefore seen by the
receiving tile in context ``c+3``, two contexts later than a hop inside a cluster. Contexts are counted
modulo ``CONTEXTS`` and run on into the next user cycle. The configuration software accounts for these
two contexts on every route that crosses a cluster boundary.

All clusters on the chip share one context phase through ``cfg_sync``. Clusters that stop together lose
and repeat no value on the tracks between them. From the cycle after its tile reset is asserted until it
is running again, and while ``fab_rst_n`` is low, a cluster drives 0 on every outgoing track. A route
must not rely on a cluster that is in standby.

Sync distribution
-----------------

``cfg_sync`` is a one-cycle pulse at context 0 of every user cycle, that is every ``CONTEXTS`` fab_clk
cycles. It reaches every cluster in the same fab_clk cycle, through paths of equal latency, and meets
the 455 ps input budget at each. It runs whenever any cluster may run. A pulse that arrives off the wrap
while a cluster runs is ignored by it and sets its sync error flag.

Configuration source
--------------------

Each cluster has its own stream (``cfg_valid``, ``cfg_data``, ``cfg_ready``) and its own ``cfg_reload``
request, on fab_clk. The source holds a word with ``cfg_valid`` until ``cfg_ready`` is high, and a word
is taken on every cycle in which both are high. ``cfg_ready`` is high only while the cluster is on and
out of reset, and it falls without a clock edge when ``fab_rst_n`` is asserted.

The source has two obligations towards ``cfg_reload``:

* When ``cfg_reload`` falls, the source drops any word that it holds and stops the reload.
* When ``cfg_reload`` rises, the source starts the cluster's program again from its first word.

``cfg_reload`` rises after every wake, falls when a run command is accepted, and falls when the cluster
leaves the on state by a standby command or a regulator fault. A reload normally ends with the run
command. A full reload without multicast takes ``8 x 32 x ceil(CONTEXTS/2)`` words and fits in 2,100
cycles at every permitted value of ``CONTEXTS``.

Regulator
---------

VDD_FAB is switched by the package regulator through ``pwr_fab_req`` and ``pwr_fab_ack``. Both are
asynchronous. The regulator has these obligations:

* It answers every change of ``pwr_fab_req`` within 1000 fab_clk cycles (0.91 us).
* It drives ``pwr_fab_ack`` high only while VDD_FAB is good, and low once VDD_FAB is switched off.
* It lowers ``pwr_fab_ack`` while ``pwr_fab_req`` is high only on a real failure of the rail. The
  cluster treats this as a fault: it clamps and resets the tiles at once, drops the request and sets
  its ack error flag.

The cluster synchronizes ``pwr_fab_ack`` and filters it. A pulse shorter than 7 fab_clk cycles (6.3 ns)
is always ignored, and a level held for 8 cycles (7.3 ns) or longer is always taken. ``pwr_fab_req``
comes from a flip-flop, so it has no glitches. It is low while ``fab_rst_n`` is low and high while
``test_mode`` is high.

Reset and power-up
------------------

``fab_rst_n`` and ``apb_rst_n`` are asserted asynchronously and released through synchronizers, and each
clock must be running when its reset is released. Each reset acts on its own domain alone, so the two
can be released in either order. From release 1.1 a power command pending when the fab_clk reset is
asserted is dropped whether or not apb_clk runs during the reset, and ``STATUS`` bit 10 reports it
(Interface, Resets). fab_clk must run while ``fab_rst_n`` is low and for at least 8 cycles after the
fab_clk domain leaves reset. Release 1.0 needs apb_clk to run while ``fab_rst_n`` is low; with apb_clk
stopped through the reset it applies the command after the wake. Software tells the releases apart by
the version field of ``ID`` (0x01, 0x02).

From release 2.2 ``apb_rst_n`` must stay low for at least one apb_clk period (4 ns). The apb_clk side's
synchronizer of the command acknowledge has no reset there, and the fab_clk side lowers an acknowledge
within three fab_clk cycles (2.5 ns) of the request's fall with the reset, so a 4 ns pulse lets the
synchronizer read it low before the first access cycle. A shorter pulse is outside the contract: it can
leave ``pending`` at 1 in that cycle and refuse a ``CMD`` write. Release 2.2 keeps ``ID`` at release
2.1's value, so software cannot tell it apart by ``ID`` (section Release 2.2). After power-up the
sequence is as follows.

.. list-table::
   :header-rows: 1

   * - Step
     - Event
     - Duration
   * - 1
     - VDD_AON is up, both clocks run, ``fab_rst_n`` and ``apb_rst_n`` are low.
     -
   * - 2
     - Both resets are released. Each domain leaves reset on the second edge of its clock.
     - 2 cycles of each clock
   * - 3
     - The controller waits until the filtered acknowledge has been low for 1024 cycles.
     - at least 1024 cycles
   * - 4
     - The controller raises ``pwr_fab_req`` and the regulator raises VDD_FAB and ``pwr_fab_ack``.
     - up to 1000 cycles, plus 9 for the filter
   * - 5
     - The tile clocks run with the tile reset held, then the reset and the clamps are released.
     - 17 cycles
   * - 6
     - The cluster is on. ``cfg_reload`` rises and the source loads the program, ending with a run word.
     - one cycle a word
   * - 7
     - The next ``cfg_sync`` starts one priming user cycle, and running user cycles follow.
     - priming starts at most ``CONTEXTS + 6`` cycles after the run word and lasts ``CONTEXTS`` cycles

Standby and wake are requested by writing ``CMD`` on the APB port (1 wake, 2 standby), and ``STATUS``
shows the power state. A wake repeats steps 4 to 7.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Use
   * - ``scan_en``
     - 1
     - shift enable, and test enable of every clock gate
   * - ``test_mode``
     - 1
     - holds the request high, opens the clamps, runs the tile clocks and releases the tile reset
   * - ``scan_in``, ``scan_out``
     - 10
     - ten chains, listed below

.. list-table::
   :header-rows: 1

   * - Chain
     - Contents
     - Clock
     - Domain
     - Flip-flops
     - Load at 100 MHz
   * - 0 to 7
     - tile ``u_tile_r_c`` as chain ``4r + c``, out through a clamp
     - fab_clk
     - VDD_FAB
     - 4,705 each
     - 47.1 us
   * - 8
     - always-on logic
     - fab_clk
     - VDD_AON
     - 1,952
     - 19.5 us
   * - 9
     - always-on logic
     - apb_clk
     - VDD_AON
     - 52 (54 from release 1.1)
     - 0.5 us

In functional operation ``scan_en`` and ``test_mode`` are low, and every ``scan_out`` is 0. For shift
both are high, and fab_clk and apb_clk run at 100 MHz. Test mode opens the clamps and raises
``pwr_fab_req`` at once, without waiting for the acknowledge. Entered from standby, the rail is still
ramping, and the tile chains' outputs are unknown until it is up. The test procedure therefore waits for
the regulator's maximum response time (1000 fab_clk cycles at 1.1 GHz, 0.91 us, that is 91 cycles at
100 MHz) after ``test_mode`` rises, and applies the first shift clock after it. The regulator must keep
VDD_FAB on while the request is held high in test mode, because the tile chains need the rail.

Supplies and bumps
------------------

.. list-table::
   :header-rows: 1

   * - Domain (UPF)
     - Contents
     - Supply
     - States
   * - ``PD_FAB``
     - the eight tiles
     - VDD_FAB, VSS
     - on in func and shift, off in standby
   * - ``PD_AON``
     - everything else: loader, sequencer, APB slave, power control, bands with clamps, tile clock gates
     - VDD_AON, VSS
     - always on

Both rails are 0.7 V. The UPF holds no switch, isolation cell or level shifter: VDD_FAB is switched off
the die by the package regulator, and the clamps are AND gates of the always-on logic.

The bump map (``cluster_bumps.csv``) holds 30 bumps on a 50 um array, in columns 25 um from the west
and east edges and in rows through the middle of the spine (y = 0 to 200 um, the outer rows on the
seams with the north and south neighbours): 12 on VDD_FAB and 12 on VSS alternating over the tiles, and
6 on VDD_AON over the spine. Each is a pad of
16 um on the M9 straps. The same file feeds the IR analysis of the cluster, which reads 0.71% on
VDD_FAB, 0.39% on VDD_AON and 0.76% on VSS at 1.25 times the peak run's power, with the tile's own drop
added.

Hand-off views
--------------

``make handoff`` builds the views of release 1.0 from a clean checkout and writes them under
``build/handoff/``, in one folder per level (``tile`` and ``cluster``). ``make eco`` builds those of
release 1.1 under ``build/eco/handoff/``: the tile's are release 1.0's, and the cluster's come from
the ECO. The cluster's LEF is release 1.0's in outline, pins and obstructions.

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Files
   * - GDS
     - tile, cluster
     - ``LEVEL.gds``
   * - LEF
     - tile, cluster
     - ``LEVEL.lef``
   * - Liberty, one per corner
     - tile, cluster
     - ``LEVEL_ss.lib``, ``LEVEL_ff.lib``, ``LEVEL_tt.lib``
   * - netlist
     - tile, cluster
     - ``LEVEL.v``
   * - SPEF, one per corner
     - tile, cluster
     - ``LEVEL_ss.spef``, ``LEVEL_ff.spef``, ``LEVEL_tt.spef``
   * - SDC, one per mode
     - tile, cluster
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, and ``cluster_standby.sdc``
   * - UPF
     - cluster
     - ``cluster.upf``
   * - bump map
     - cluster
     - ``cluster_bumps.csv``

The cluster's GDS contains the tiles, and its netlist instantiates ``tile``, whose netlist is the
tile's own. The tile's views are handed off as well, for flat timing of the cluster within the chip. The UPF puts the tiles on VDD_FAB and the rest of the cluster on
VDD_AON, and it has no isolation cells and no switch, because the clamps are logic of the cluster and
the regulator switches the rail off chip.

The tile's Liberty views are written in a separate session of the timing tool for each corner. With
several corners loaded, every view takes the slow corner's clock to output, which hides hold at the top.
The views are also written from an SDC without a driving cell on the clock port, because that cell's
delay would otherwise be counted into every arc. The cluster's views are written in the same way.

1.2 GHz grade
-------------

Release 2.0 is the cluster at a fab_clk of 1.2 GHz (0.833 ns), which gives a user clock of 100 MHz at
12 contexts. It drops into the same chip as release 1.1, with the same outline, pins and pin order, bump
map and UPF, the same package regulator and the same chip clock tree. apb_clk, scan shift and the port
budgets are unchanged. The version field of ``ID`` reads 0x02 as in release 1.1, because the grade
differs at its ports only in the length of the quiet wait after a fab_clk reset.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 1.1 GHz grade
     - 1.2 GHz grade
   * - fab_clk period
     - 0.909 ns
     - 0.833 ns
   * - regulator's answer to every change of ``pwr_fab_req``
     - within 0.91 us (1,000 cycles)
     - within 0.91 us (about 1,092 cycles)
   * - quiet wait after a fab_clk reset, step 3 of the power-up sequence
     - at least 1,024 cycles
     - at least 1,117 cycles
   * - regulator response and filter, step 4
     - up to 1,000 cycles, plus 9 for the filter
     - up to 0.91 us, plus 9 cycles for the filter
   * - acknowledge pulse always ignored
     - shorter than 7 cycles (6.3 ns)
     - shorter than 7 cycles (5.8 ns)
   * - acknowledge level always taken
     - 8 cycles (7.3 ns) or longer
     - 8 cycles (6.7 ns) or longer
   * - fab_clk running after the fab_clk domain leaves reset
     - at least 8 cycles (7.3 ns)
     - at least 8 cycles (6.7 ns)
   * - wait after ``test_mode`` rises, before the first shift
     - 0.91 us, 1,000 fab_clk cycles at 1.1 GHz or 91 at 100 MHz
     - 0.91 us, at least 1,093 fab_clk cycles at 1.2 GHz or 91 at 100 MHz

The quiet wait is kept in time, about 931 ns in both grades, so that a late answer of the regulator to a
request that a fab_clk reset cut short is still waited out (Interface, Power-state control). The
regulator's obligations are those of section Regulator, stated in time.

The track contract is that of section Track contract, with the same skew bound of 160 ps at SS and 65 ps
at FF between the ``fab_clk`` pins of neighbouring clusters, and the same 45 and 25 ps of boundary slack
kept for the optimism of the timing views. Every track and stream input keeps its HB4xp67 delay cell as
its port buffer, since that cell is the margin for that skew. The two-cluster boundary check times the
grade's views at that bound.

.. list-table::
   :header-rows: 1

   * - Item
     - SS (0.63 V, 100 C)
     - FF
   * - fab_clk skew between neighbouring clusters, either direction
     - 160 ps at most
     - 65 ps at most
   * - worst boundary hold slack at that skew
     - +58.5 ps
     - +31.0 ps
   * - worst boundary setup slack at that skew
     - +132.4 ps
     -
   * - largest skew either way that keeps 45 ps (SS) and 25 ps (FF) of boundary slack
     - 173 ps
     - 71 ps

The loads and drivers of the track ports are those of release 1.1. The grade's own tree adds the
insertion delays below, from the pin to the mean arrival at the cluster's own registers, and the tiles'
registers sit later than that mean by the tiles' own trees and the delay chains ahead of the tile
clock gates, which the grade's flat timing covers. The figures are those of the grade's sign-off run
``grade-cluster-record``.

.. list-table::
   :header-rows: 1

   * - Pin
     - SS
     - TT
     - FF
   * - ``fab_clk``
     - 420 ps
     - 301 ps
     - 232 ps
   * - ``apb_clk``
     - 95 ps
     - 66 ps
     - 50 ps

Spare cells
-----------

Release 2.1 is release 2.0 with spare cells in both levels, for changes made later in the metal and via
layers alone. It drops into the same chip as releases 1.1 and 2.0, with the same outline, pins, pin
order, bump map, UPF, regulator and track contract, and the same figures as release 2.0 in the table of
section 1.2 GHz grade. Its hand-off is written under ``build/grade_spares/handoff`` with the views of
section Hand-off views and one more file a level, the spare table (``tile_spares.csv``,
``cluster_spares.csv``), which the spare check writes from the final layout. It gives each group's name,
kind, centre, clock, cell count, scan flip-flops with their chain and asynchronously reset flip-flops.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0
     - Release 2.1
   * - spare groups, tile / top
     - none
     - 16 / 29 (304 / 443 cells)
   * - tile chains 0 to 7, flip-flops and load at 100 MHz
     - 4,705, 47.05 us
     - 4,737, 47.37 us
   * - chain 8 and chain 9, flip-flops
     - 1,953 and 54
     - 1,992 and 60
   * - fab_clk insertion delay, SS / TT / FF
     - 420 / 301 / 232 ps
     - 462 / 329 / 252 ps
   * - apb_clk insertion delay, SS / TT / FF
     - 95 / 66 / 50 ps
     - 102 / 70 / 53 ps

The test program's longest load grows by 32 shifts, to 47.37 us at 100 MHz, and the scan patterns must
take the spares' places in the chains from the hand-off netlists. The insertion delays are the mean
arrival at the cluster's own registers in the sign-off runs ``spares-cluster-record`` and
``grade-cluster-record``, and the chip's clock tree must be balanced to release 2.1's figures where it
carries that release. A spare used by a later change keeps its supply: tile spares are on VDD_FAB and top
spares on VDD_AON.

Release 2.2
-----------

Release 2.2 is release 2.1 with R11-5 fixed in the metal and via layers of the cluster alone
(Specification, section Release 2.2). It drops into the same chip as release 2.1: the tile's views are
release 2.1's, and the cluster keeps its outline, pins, pin order, cells, fill, supply mesh, bump map and
UPF. Its hand-off is written under ``build/grade_metal/handoff`` with the views of section Hand-off
views and the spare tables.

The change redraws nine masks of the cluster, and only those. The layer comparison of the two releases'
GDS (``make VARIANT=metal gds-compare``) lists them:

.. list-table::
   :header-rows: 1

   * - Layer (GDS)
     - Shapes and placed vias changed
     - Area of the difference
   * - M1 (19/0)
     - 6 shapes, 32 placements
     - 0.0012 um2
   * - V1 (21/0)
     - 32 placements
     - 0.0104 um2
   * - M2 (20/0)
     - 65 shapes, 79 placements
     - 0.2035 um2
   * - V2 (25/0)
     - 47 placements
     - 0.0152 um2
   * - M3 (30/0)
     - 55 shapes, 85 placements
     - 0.3457 um2
   * - V3 (35/0)
     - 38 placements
     - 0.0164 um2
   * - M4 (40/0)
     - 25 shapes, 44 placements
     - 1.0760 um2
   * - V4 (45/0)
     - 6 placements
     - 0.0035 um2
   * - M5 (50/0)
     - 3 shapes, 6 placements
     - 0.0264 um2

Every other layer of the GDS, base layers, M6 to M9, V5 to V9 and the labels, is unchanged, in the
cluster's own cells and in the tile's and the standard cells' definitions. A chip that carries release
2.1 takes release 2.2 by these nine masks. The tile's masks do not change.

Release 2.2's spare table (``cluster/cluster_spares.csv``) is written from the changed layout and has
three more columns than release 2.1's: the cells of the group that are free for a later change
(``free``), the spares that a change has used (``used``) and the gates that a change has freed and the
group has taken on (``freed``). The command group lists ``inv0`` as used and the AND2 ``_11961_`` and
the NOR2 ``_11901_`` as freed, with 20 cells free. A later change must take its spares from the free
cells of this table, not of release 2.1's. The tile's table is release 2.1's.

``apb_rst_n`` must stay low for at least 4 ns (section Reset and power-up). ``ID`` reads as in release
2.1.

Release 2.3
-----------

Release 2.3 is release 2.2's function on a new layout of the cluster top, over release 2.1's tile and
its views (Specification, section Release 2.3). It drops into the same chip as release 2.2, with the
same outline, pins, pin order, bump map, UPF and port budgets, and a new full mask set of the cluster.
``ID`` reads version 0x03. Its hand-off is written under ``build/grade_recovery/handoff``, with the spare
tables of release 2.1's plan placed again; every spare of the table is free.

The chip's clock contract is kept: the ``fab_clk`` pins of neighbouring clusters may differ by at most
160 ps at SS and 65 ps at FF, in either direction. The chip applies its derates to release 2.3's timing
views as to any cell. Its 5% early and late derates apply to every cell and net delay of the chip,
including the views' clock to output arcs, and none applies to the views' setup and hold arcs
(``set_timing_derate`` without ``-cell_check``). The views already hold the cluster's own tree and
paths with derates of 7%, so the chip adds only its own clock uncertainty and keeps no reserve for the
views. The two-cluster boundary check times two copies of the views this way, with no slack held back:

.. list-table::
   :header-rows: 1

   * - Item
     - SS (0.63 V, 100 C)
     - FF
   * - fab_clk skew between neighbouring clusters, either direction
     - 160 ps at most
     - 65 ps at most
   * - worst boundary hold slack at that skew
     - +11.5 ps
     - +9.1 ps
   * - worst boundary setup slack at that skew
     - +116.5 ps
     -
   * - largest skew either way with every boundary path met
     - 171.5 ps
     - 74.1 ps

This replaces the reserve of 45 ps (SS) and 25 ps (FF) that the earlier releases keep for the optimism
of their views. Those views are written without derates and are up to 44 ps optimistic on the track
inputs against the cluster's sign-off, which the chip's derates do not reach.

The mean ``fab_clk`` arrival at the top's registers is 218 ps at FF, 287 ps at TT and 407 ps at SS, 34
and 57 ps earlier than release 2.1's at FF and SS. The tiles' registers arrive 24 to 62 ps after that
mean at FF (release 2.1: 30 to 65 ps). The chip's tree balances the ``fab_clk`` pins, not the registers
behind them, so these figures matter only for the chip's own paths into and out of the clusters, which
the views carry.

Release 2.4
-----------

Release 2.4 is release 2.3 with its manufacturing test: stuck-at patterns that test one cluster through
its ten chains, the chain descriptions and the protocol (Specification, section Manufacturing test). The
layout, views and hand-off of release 2.3 are unchanged. ``make release-2.4`` adds under
``build/grade_recovery/handoff``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``cluster/test/cluster_fab_clk.stil``
     - the fab_clk set: test setup, then each pattern's load and unload and one fab_clk capture
   * - ``cluster/test/cluster_apb_clk.stil``
     - the apb_clk set, captured with one apb_clk pulse
   * - ``cluster/test/cluster_clamp.stil``
     - the clamp pattern
   * - ``cluster/test/cluster_chains.txt``, ``tile/test/tile_chains.txt``
     - each chain's ports, clock, length and flip-flops in shift order, with each cell's inversion
   * - ``cluster/test/cluster_coverage.txt``, ``tile/test/tile_coverage.txt``
     - faults by class and level, test and fault coverage
   * - ``tile/test/tile_fab_clk.stil``
     - the tile's own set, for the tile alone with its ports unknown

The files are STIL 1.0 (IEEE 1450). Each states its line layout and bit order in a comment: one
statement a line, each chain's data on a line of its own, the first character of a data string shifted
first, and a shorter chain's load padded at its start and its unload at its end with X.

Test protocol
~~~~~~~~~~~~~

The tester applies each set to one cluster with ``test_mode`` high throughout:

1. ``test_setup``: ``test_mode`` high, ``scan_en`` low, both resets low, 91 cycles of both clocks at
   100 MHz (the regulator's 0.91 us), both resets released, 8 more cycles.
2. Each pattern: a load of 4,737 shifts with ``scan_en`` high and both clocks at 100 MHz in phase, which
   also unloads the previous pattern, then one capture vector with ``scan_en`` low and one pulse of the
   set's clock. The other clock stays low in capture.
3. A last unload after the last capture.

Every vector lasts 10 ns. Inputs change at 0 ns and outputs are strobed at 6 ns, and a pulsed clock
rises at 8 ns and falls at 10 ns. At the ports, inputs change 2 ns after the clock edge and outputs are
strobed 2 ns before the next one, inside the shift mode's budgets (inputs 0 to 3 ns after the edge,
outputs strobed in the last 3 ns). Only ``scan_out`` is strobed. The clamp pattern strobes
``scan_out[7:0]`` at 0 while ``test_mode`` is low.

Every functional input is unknown (``N``) in the patterns, and the chip may drive it with any value,
changing at any vector: the track inputs, the stream inputs (``cfg_valid``, ``cfg_data``, ``cfg_sync``),
the APB inputs and ``pwr_fab_ack``. The registers that capture them are masked in the expected unload.
The clamp pattern drops ``test_mode`` for one fab_clk pulse, so ``pwr_fab_req`` may fall for 10 ns;
the test then waits 99 vectors with the clocks stopped before it unloads chain 8.

With both clocks pulsed together in shift, paths from apb_clk registers into fab_clk registers race.
The timed runs of the apb_clk set's first pattern (runs/test.rst) show them at the D inputs of the
power controller's scan flip-flops, which ``scan_en`` keeps out of the shift path, and at FF at seven of
the power controller's non-scan registers (band resets, clamps and tile resets), which the patterns hold
unknown and whose outputs ``test_mode`` overrides. Those registers may hold any value after a load; no expected value rests on
them.

Test time
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Set
     - Patterns
     - Vectors
     - Time at 10 ns
   * - fab_clk
     - 649
     - 3,079,798
     - 30.80 ms
   * - apb_clk
     - 17
     - 85,382
     - 0.85 ms
   * - clamp pattern
     - 1
     - 9,676
     - 0.10 ms
   * - cluster
     - 667
     - 3,174,856
     - 31.75 ms

What the patterns do not cover
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Transition and other at-speed faults. Capture runs at 100 MHz, not at 1.2 GHz.
* The non-scan registers: the four reset synchronizers, the power controller's 41 output registers and
  its next-state logic (553 faults of the top behind them), and the 13 asynchronous spares.
* The power switch and the regulator. The patterns keep VDD_FAB on.
* The faults between the functional ports and their first or last registers (5,504 at the top, 8 in the
  tiles): the band registers' data gates, the stream and APB input paths, and every path to a functional
  output. The chip's tests between clusters, which drive the track inputs from the neighbours' outgoing
  band registers and observe the track outputs at their incoming registers, must cover them.
* 854 faults behind the test-mode overrides of the clamps and band resets that the clamp pattern does
  not show, 768 of them the band reset input of the incoming registers' data gates, whose effect needs
  a known track input. Applied to every cluster of the chip at once, with the chip's edge track inputs
  held at 1, the clamp pattern would show 806 of them.

Release 2.5
-----------

Release 2.5 is release 2.4 with a second pattern set that tests transition delay faults at the grade's
clock (Specification, section At-speed patterns). Layout, views, hand-off and the stuck-at set are
release 2.4's, and ``make release-2.5`` adds under ``build/grade_recovery/handoff``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``cluster/test/cluster_fab_clk_atspeed.stil``
     - the at-speed fab_clk set: test setup, then each pattern's load and unload and a launch and
       capture pulse pair of fab_clk 0.833 ns apart
   * - ``cluster/test/cluster_apb_clk_atspeed.stil``
     - the at-speed apb_clk set, pulse pair 4.0 ns apart
   * - ``cluster/test/cluster_atspeed_coverage.txt``, ``tile/test/tile_atspeed_coverage.txt``
     - transition faults by class and level, test and fault coverage, the context stores' faults by
       class
   * - ``cluster/test/cluster_capture_power.txt``
     - the capture power and static IR drop of both levels
   * - ``tile/test/tile_fab_clk_atspeed.stil``
     - the tile's own at-speed set

At-speed protocol
~~~~~~~~~~~~~~~~~

The at-speed sets use the setup, load and unload of section Test protocol. In each pattern, after the
load, ``scan_en`` falls and both clocks stay low for at least one shift period. Then the set's clock
pulses twice at its functional period, the launch and the capture, and after at least one more shift
period ``scan_en`` rises and the next load begins. The other clock stays low. Functional inputs are
unknown and must stay constant from the end of the load to the start of the unload, and functional
outputs are not strobed.

The pulse pair comes from the chip's clock controller, which must deliver:

.. list-table::
   :header-rows: 1

   * - Item
     - fab_clk set
     - apb_clk set
   * - rising edge to rising edge of the pair
     - 0.833 ns
     - 4.0 ns
   * - duty cycle and jitter
     - as in functional mode, within the 27 ps of setup uncertainty that the capture mode's timing keeps
     - as in functional mode
   * - quiet time before the first and after the second pulse
     - at least 10 ns, no edge of either clock, ``scan_en`` settled
     - at least 10 ns
   * - the other clock
     - low throughout
     - low throughout

The launch-to-capture paths in test mode are timed as the mode ``capture`` (fab_clk 0.833 ns, apb_clk
4.0 ns, ``test_mode`` 1, ``scan_en`` 0, ports held) at SS for setup and at SS and FF for hold, with
the sign-off's limits. Test mode times no path that ``func`` does not.

Test time of both sets
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Set
     - Patterns
     - Vectors
     - Time
   * - stuck-at, fab_clk, apb_clk and clamp (release 2.4)
     - 667
     - 3,174,856
     - 31.75 ms
   * - at-speed fab_clk
     - 5,665
     - 26,862,601
     - 268.52 ms
   * - at-speed apb_clk
     - 12
     - 61,728
     - 0.62 ms
   * - cluster, both sets
     - 6,344
     - 30,099,185
     - 300.89 ms

Each at-speed pattern adds to its load two shift vectors and two vectors of one functional period. The
pulse pair draws more current than the functional peak: the 20 patterns with the most switching, back
to back at 0.833 ns, draw 52.34 mW in the cluster against the peak run's 34.17 mW. The static drop at
that power stays within the peak run's shares (0.372% in the tile, 0.736% on VDD_FAB at the top).

What the at-speed set does not cover
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Paths through the functional ports, and transitions launched from the registers that capture them
  (the band's incoming registers, the stream and APB input registers). They are external, and the
  chip's tests between clusters must launch them from the neighbouring cluster.
* The non-scan registers and the logic behind them, as in the stuck-at set.
* Delay defects smaller than a gross delay: a pattern shows a slow pin only where it keeps its old
  value past the capture edge, and no path is chosen for its length.
* Dynamic supply drop within the launch cycle, which is not analysed. The static drop at the capture
  power is in ``cluster_capture_power.txt``.
* Clock-domain crossings at speed, since one clock pulses in each pattern.

Release 2.6
-----------

Release 2.6 is release 2.3 with the status crossing mended across a reset of either clock domain,
changed in the cluster's metal and via layers alone (Specification, section Release 2.6). It drops into
the same chip as release 2.3, with the same outline, pins, pin order, placement, clock trees, bump map,
port budgets and timing contract. Its masks differ from release 2.3's in M1 to M7 and V1 to V6 alone,
and every base layer, M8, M9, V7 and V8 are unchanged. ``ID`` reads version 0x04. The hand-off is
written under ``build/grade_crossing/handoff``, with the tile's files of release 2.1 and the cluster's
spare table written from the changed layout, in which 25 spares are used and 6 freed gates are free.

Software sees the change only after a reset. After an apb_clk reset, ``STATUS`` bits 2:0 and 9:5,
``LOAD_ERRORS`` and ``LOAD_WORDS`` read 0 until a snapshot taken after the reset has been copied, and
with fab_clk stopped they read 0 until fab_clk runs (Interface, section APB slave). Releases 2.3 to 2.5
could return values from before the reset there, and could tear a read across a fab_clk reset.

The UPF of every hand-off (``cluster/cluster.upf``) now has an isolation strategy for each of the eight
tile scan outputs (``clamp_scan_ROW_COLUMN``, enabled by ``clamp[8 + ROW]``). Hand-offs of earlier
releases written before this change name the scan outputs of ``u_tile_0_3`` and ``u_tile_1_3`` alone,
and a chip's power-intent check flags the other six there.

The test sets of releases 2.4 and 2.5 are generated for release 2.3's netlist. Release 2.6's changes
five spare scan flip-flops and 20 spare gates into logic and rewires 11 cells, so those sets are not
release 2.6's and are not delivered with it.

Release 2.7
-----------

Release 2.7 is release 2.6 with both crossings waiting, after a fab_clk reset, until the fab_clk side
has sampled their requests low, changed in the cluster's metal and via layers alone (Specification,
section Release 2.7). It drops into the same chip as release 2.6, with the same outline, pins, pin
order, placement, clock trees, bump map, port budgets, UPF and timing contract. Its masks differ from
release 2.6's in M1 to M5 and V1 to V4 alone. ``ID`` reads version 0x05. The hand-off is written under
``build/grade_handshake/handoff``, with the tile's files of release 2.1 and the cluster's spare table
written from the changed layout.

Software sees the change only when fab_clk stops after a fab_clk reset. In releases 1.1 to 2.6 a
``CMD`` write accepted while fab_clk stood still after the reset, before the fab_clk side had sampled
the request low, was never applied, and every later ``CMD`` write failed until a reset of either
domain. In release 2.6 the status copy could likewise stop being refreshed. From release 2.7 the
command stays pending until fab_clk runs and is then applied once, and the copy is refreshed by the
first handshake that finds both clocks running (Interface, sections APB slave and Resets).

The test sets of releases 2.4 and 2.5 are generated for release 2.3's netlist and are not release
2.7's, as for release 2.6.

Release 2.8
-----------

Release 2.8 is release 2.7 with both crossings held after an apb_clk reset until the fab_clk side has
been seen not ready, changed in the cluster's metal and via layers alone (Specification, section
Release 2.8). It drops into the same chip as release 2.7, with the same outline, pins, pin order,
placement, clock trees, bump map, port budgets, UPF and timing contract. ``ID`` reads version 0x06. The
hand-off is written under ``build/grade_hold/handoff``, with the tile's files of release 2.1 and the
cluster's spare table written from the changed layout.

Software sees the change only after an apb_clk reset. In releases 2.2 to 2.7 a ``CMD`` write after the
reset, with fab_clk stopped just after the fab_clk side took in a request that the reset lowered, is
applied twice: first with the new command as soon as fab_clk runs, then again once the fab_clk side has
seen the new request, which after a standby is only when the standby sequence ends. Bit 3 stays 1 and
``CMD`` writes fail until then. From release 2.8 such a write is applied once, and the request from
before the reset is either dropped or applied with its own command. After every apb_clk reset the first
command's request, and the first status request, rise a few apb_clk cycles later than in release 2.7,
once the fab_clk side has been seen not ready and then ready again (Interface, sections APB slave and
Resets). With fab_clk stopped they wait until it runs.

The test sets of releases 2.4 and 2.5 are generated for release 2.3's netlist and are not release
2.8's, as for releases 2.6 and 2.7.

Open items
----------

* The skew bound between neighbouring clusters (160 ps at SS, 65 ps at FF) is checked on two copies of
  the cluster's timing view only. The chip's clock tree must keep it, and the chip's own timing must
  show that it does.
* The 50 um channel between east-west neighbours, and the chip's routes of the control ports in it, are
  the chip's to build and check.
* In release 1.0 a power command pending when ``fab_rst_n`` falls is dropped only if apb_clk runs
  during the reset (section Reset and power-up). Releases 1.1 to 2.6 drop it in every order, but a
  command written while fab_clk stands still after the reset, before the fab_clk side has sampled the
  request low, stays pending until the next reset. Release 2.7 applies it once fab_clk runs; the
  contract still asks fab_clk to run for 8 cycles after the fab_clk domain leaves reset, since the
  bench stops fab_clk from the third cycle on only in a few cases.
* The chip's test program must wait 0.91 us after ``test_mode`` rises before the first shift (section
  Scan). Release 2.4's patterns are stuck-at patterns at the shift rate, and release 2.5's at-speed
  set tests gross transition delays: the non-scan registers and the power switch are not tested
  (sections Release 2.4 and Release 2.5).
