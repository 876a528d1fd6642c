Specification
=============

Palencia-RTC is the time-multiplexed routing cluster of a reconfigurable compute and emulation chip,
built in ASAP7 for a fabric clock of 1.1 GHz. The chip carries 48 clusters. A cluster contains eight
copies of one routing tile in two rows of four, and a top level with the configuration loader, the
microcycle sequencer, an APB slave, the boundary registers with their clamps and the power-state
control. The tile (module ``tile``) is hardened once and placed eight times, and the top (module
``cluster``) is hardened around the eight copies. No memory macros are used, and all stores are built
from flip-flops. The behaviour at the ports and registers of both levels is given cycle by cycle in the
Interface document, and the chip's side of the boundary in the Integration notes. Release 2.0 is the
same cluster at a fabric clock of 1.2 GHz (section 1.2 GHz grade).

Design
------

Tile
~~~~

A tile drives 32 outgoing tracks of 8 bits, eight on each of its sides N, E, S and W, and receives as
many. Every outgoing track has its own multiplexer, which picks one of 12 sources and registers the
result in the track register of that track. The sources are four incoming tracks of the opposite side,
two of each adjacent side and the four slots of the multiplexer. A value therefore moves one tile per
microcycle, and a tile moves 256 bits in every cycle. Each incoming track feeds eight multiplexers, so
the load on the tracks is even.

A user cycle is ``C`` microcycles long, where ``C`` is the parameter ``CONTEXTS`` (6 to 12). In each
microcycle each multiplexer uses the configuration of one context. A wire thus carries ``C`` user nets
per user cycle, and the user clock is fab_clk divided by ``C`` (137.5 MHz at 8 contexts). The four slots
hold values from one context to a later one. A context can write the selected value into a slot as well
as into the track register, and a later context selects the slot and sends the value on. This lets a net
wait for a free wire.

Each multiplexer has a context store with the select, slot index and slot write fields of every context,
and a keep store with one bit per context. All 256 multiplexers of a cluster read their own stores with
one shared context pointer, which the sequencer advances every microcycle. A context store in every
unit, read with one common pointer, is the scheme of *Implementation of Dynamically Reconfigurable
Processor MuCCRA-3 and Methods for Reconfiguration Overhead Reduction*, section 2.3, and of *Leakage
Power Reduction of a Dynamically Reconfigurable Processor using the dual Vth technique*, section 2.3.
The pointer passes the same number of registers on its way to each tile, and all multiplexers use the
same context in the same cycle. It enters each tile through several P0 registers (at least one per side
group) to keep their fanout low.

The keep bit of a context tells the multiplexer to keep the configuration of the previous context. The
keep store is read one stage ahead of the context store. When the bit is set, the context store is not
read and the clock gate of the configuration register stays off. This is the fine-grained partial
reconfiguration of the MuCCRA-3 paper, section 3.2, applied to every multiplexer. It saves the store
read and the register load in each context in which a track keeps its route. Because the select sits in
the configuration register a cycle before the data uses it, the hop path contains only data.

The context, keep and slot stores are clock-gated per word, and a word is clocked only when it is
written. Only the track, configuration and pointer registers are clocked in every microcycle.

Configuration
~~~~~~~~~~~~~

Configuration arrives as a stream of 32-bit words with valid and ready, one word a cycle and one stream
per cluster. A context write carries the words of one context pair of one multiplexer, with a row mask
and a column mask. Every tile whose row bit and column bit are both set takes the write, as in the
RoMultiC multicast of the MuCCRA-3 paper, section 2.3. A pattern that repeats over tiles then loads in
fewer words. The loader writes each tile through a registered write port in the spine. A write reaches
the keep store one cycle before the context store, to avoid a read of one context that sees one half old
and the other new.

Sequencer
~~~~~~~~~

The chip gives the phase of the user cycle on ``cfg_sync``, a one-cycle pulse at context 0 of every user
cycle, delivered to all clusters with equal latency. A run command arms the sequencer. It starts with
one priming user cycle, in which every context is read as usual and the configuration registers settle
while the track registers, slots and boundary registers hold, and continues with running user cycles.
Because the start is tied to ``cfg_sync``, a cluster that is woken or reset rejoins its running
neighbours in phase. A stop takes effect at the end of the user cycle in progress.

Boundary
~~~~~~~~

Every track that crosses the cluster boundary passes one boundary register in the band along that edge.
An outgoing track passes its clamp and then its boundary register, and an incoming track passes its
boundary register before it reaches the tile. A crossing between two clusters therefore takes three
microcycles. The boundary registers load on the same edges as the track registers, and a stop and run of
clusters that stop together loses no value in flight. Tracks between the two rows of tiles cross the
spine as plain wires, because both ends are on VDD_FAB.

APB slave and power control
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The APB slave runs on apb_clk with its own reset. It holds the identity, the power command, the status
and the two counters. A power command crosses to fab_clk by a four-phase handshake with its value held
until acknowledged. Status crosses back by a snapshot handshake, which keeps a read from being torn. The
power controller is a state machine on fab_clk in the always-on logic, described under Power below.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Cells of every threshold voltage in the PDK may be used, with SLVT cells limited to 28% of the cells of
the tile and of the top. Fast and leaky cells are kept to the paths that set the clock, as in section
3.1 of the dual Vth paper.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Enters
     - Drives
   * - ``fab_clk``
     - 0.909 ns (1.1 GHz)
     - west edge, at the spine
     - tiles, loader, sequencer, boundary registers, power control
   * - ``apb_clk``
     - 4.0 ns (250 MHz), asynchronous to fab_clk
     - west edge, at the spine
     - APB slave

.. list-table::
   :header-rows: 1

   * - Mode
     - Levels
     - Conditions
   * - ``func``
     - tile, cluster
     - ``scan_en`` and ``test_mode`` low
   * - ``standby``
     - cluster
     - clamps on, tile clocks stopped, VDD_FAB off
   * - ``shift``
     - tile, cluster
     - ``scan_en`` and ``test_mode`` high, both clocks at 10 ns (100 MHz)

Setup is timed at SS (0.63 V, 100 C) with 5% OCV and 27 ps of uncertainty. Hold is timed at SS and FF
with 10 ps. The two clock domains meet only in the command and status handshakes and in the fab_clk
reset state that the APB side reads, and every crossing bit passes a two-stage synchronizer.
``pwr_fab_ack`` enters through a two-stage synchronizer, and each reset is released through a reset
synchronizer of its own domain. Synchronizers and clock gates are instantiated through wrapper modules.

Each tile receives fab_clk through its own clock gate in the spine. The gate is enabled by the power
controller's tile clock output, and ``scan_en`` drives its test enable. Inside the tile, the store words
and the configuration registers are gated as described above.

The fab_clk tree enters on the west edge at the spine and runs as a balanced trunk eastward along the
spine. It passes the keep-out above and below and feeds the eight tile gates, the spine logic and the
four bands. The insertion delay of each tile, from its timing view, is part of the balance, because the
boundary registers must be clocked against the tile registers that feed them. The apb_clk tree stays in
the west part of the spine, where the APB slave is placed.

Boundary skew
~~~~~~~~~~~~~

The 768 outgoing boundary paths (tile track register, tile pin, clamp, boundary register) are the
shortest between the two levels, estimated at 82 to 111 ps at FF. With hold uncertainty, OCV and hold
time taken off, the shortest of them allows the boundary register to lag the tile register by about 55
ps (design review, DR-10). The gated tile branches and the free spine branches of the tree can differ by
more than that. The boundary registers are therefore clocked no later than the tile registers. A
boundary register that is early eats in turn into the hold margin of the incoming paths, which run from
the boundary register through the tile pin and the 12:1 select into a track register. These are at least
as long as the outgoing paths, because the select takes the place of the clamp, and the same 55 ps holds
for them. Keeping 5 ps back for the difference between flat timing and the timing of the tile alone
gives 50 ps at FF. The Liberty tables of the PDK give cell delays at SS about twice those at FF (for a
flip-flop's clock to output and for a buffer, at moderate slew and load), and both the paths and the
tree scale with them, which gives 100 ps at SS. Setup is no limit here, since the outgoing path takes
about 230 ps of the 909 ps period at SS.

.. list-table::
   :header-rows: 1

   * - Corner
     - Boundary register clock against the clock of the tile register that feeds it
   * - FF
     - no later, and at most 50 ps earlier
   * - SS
     - no later, and at most 100 ps earlier

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Input and output delay
   * - tracks
     - ``trk_*``
     - own edge
     - 360 ps, fab_clk
   * - configuration stream
     - ``cfg_valid``, ``cfg_data``, ``cfg_ready``, ``cfg_sync``, ``cfg_reload``
     - west
     - 455 ps, fab_clk
   * - APB
     - ``apb_p*``
     - west
     - 1.8 ns, apb_clk
   * - regulator
     - ``pwr_fab_req``, ``pwr_fab_ack``
     - west
     - asynchronous
   * - clocks, resets, scan
     - ``fab_clk``, ``apb_clk``, ``fab_rst_n``, ``apb_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``,
       ``scan_out``
     - west
     - resets asynchronous, scan in shift mode

Every budget counts from the mean clock arrival at the registers of its level, and every minimum is 0 ps
except at the tile hop. At the cluster boundary the minimum stays 0 ps on both sides, because the
sending cluster's own clock to output delay is the only margin for the fab_clk skew between neighbouring
clusters. The Integration notes, section Track contract, bound that skew.

Inside the cluster, a hop runs from a tile's track register through its output pin, the abutment or the
spine, and the next tile's input pin into a track register. Its 882 ps (909 ps less 27 ps of
uncertainty) are split 200 ps to the sender and 682 ps to the receiver, and the minimum is split in the
same way. The sending tile guarantees that a track output changes no earlier than 25 ps after its mean
clock arrival at FF (its SDC sets a minimum output delay of -25 ps), and the receiving tile takes those
25 ps as its minimum input delay. A track register's clock to output delay at FF and the output buffer
give about 43 ps, so the 25 ps leave the sender 8 ps of output hold slack after 10 ps of uncertainty.
Flat timing of both levels checks every real hop.

Boundary loads
~~~~~~~~~~~~~~

East-west neighbours are 50 um apart, across the routing channel of the Integration notes, and their
track pins are on M4. North-south neighbours abut, and their tracks meet at the seam. At the PDK's M4
figures of 20.3 ohm and 0.189 fF a micrometre, the channel adds 1.0 kohm and 9.5 fF to every east and
west track. The neighbour's port buffer and the wire to it inside the neighbour take 0.4 to 1.3 fF,
read from the cluster's timing view and parasitics by the two-cluster boundary check (up to 10.8 fF
on an east or west output with the channel). Setup, slew and capacitance are timed with the largest
load of an edge, rounded up, and hold with the smallest, rounded down.

.. list-table::
   :header-rows: 1

   * - Edge
     - Output load, hold
     - Output load, setup and slew
     - Input driver
   * - east, west
     - 9.5 fF
     - 11.0 fF
     - BUFx2, loaded by the channel's 9.5 fF (the neighbour's BUFx3 in the layout)
   * - north, south
     - 0.4 fF
     - 1.5 fF
     - BUFx2

The cluster's north and south track outputs leave through a delay cell (HB4xp67), because with no wire
at the seam they would otherwise change too early for a minimum of 0 ps at FF. That cell is the real
driver of a north or south input. The cluster's constraints drive every input with BUFx2 as the port
budgets specify, which is stronger and so the more pessimistic for hold, and the two-cluster boundary
check times the real driver. Track and stream inputs enter through the same delay cell, which serves the
input's whole fan-out in place of a chain of hold buffers.

Power
-----

.. list-table::
   :header-rows: 1

   * - Rail
     - Feeds
     - In standby
   * - VDD_FAB
     - the eight tiles
     - off
   * - VDD_AON
     - spine and bands: loader, sequencer, APB slave, power control, tile clock gates, pointer and
       write-port registers, boundary registers, clamps
     - on
   * - VSS
     - all cells
     - on

Both supplies run at the same voltage and need no level shifters. Since the library has no isolation
cells, each tile output that enters the top is clamped by an AND gate in the always-on logic. These are
the 768 outgoing boundary track bits and the scan outputs of the eight tile chains. The clamps are
ordinary gates in the RTL, and the UPF asks for no isolation cells. VDD_FAB is switched off chip by the
package regulator, and the UPF has two supply ports and no switch. Signals from the top into the tiles
need no clamp.

The power controller owns VDD_FAB through the handshake ``pwr_fab_req`` and ``pwr_fab_ack``. The
regulator is specified to answer every change of ``pwr_fab_req`` within 1000 fab_clk cycles. The
acknowledge is synchronized and then filtered, and it counts only after it has been stable for eight
cycles. For standby the controller clamps the tile outputs, asserts the tile reset, stops the tile
clocks and drops the request, and it reaches off once the acknowledge is low. For wake it raises the
request, waits for the acknowledge, runs the tile clocks with the tile reset held for 16 cycles,
releases the reset and then the clamps, and raises ``cfg_reload`` so that the chip reloads the tiles. An
acknowledge that falls while the fabric is up is a regulator fault, on which the controller clamps and
resets the tiles at once and drops the request. After a fab_clk reset the controller keeps the request
low until the filtered acknowledge has been low for 1024 cycles, which is longer than the regulator's
specified response, and then wakes by itself. The outputs that control the rail, clamps, tile reset and
tile clocks come from flip-flops with asynchronous reset, which defines them while ``fab_rst_n`` is low.
The states, cycle counts and faults are given in the Interface document, section Power-state control.

In the standby simulation of the final netlist, every tile output is forced unknown while VDD_FAB is
off. No unknown may reach the always-on logic or a cluster output, and the testbench must pass after the
reload that follows the wake.

Floorplan
---------

The cluster is a rectangle with a horizontal spine between the two rows of tiles. Tile ``(0, c)`` in the
north row is placed R0. Tile ``(1, c)`` in the south row is placed mirrored (MX). Both rows thus turn
their S edge, which carries the clock and control pins, to the spine. The spine holds the loader,
sequencer, APB slave, power controller, the eight tile clock gates and the pointer and write-port
registers. A band along each edge of the cluster holds the boundary registers and clamps of that edge.
All standard cells of the top sit in the spine and the bands, on VDD_AON. Tiles abut east to west with
no channel.

A keep-out of 20 x 20 um, for the chip's thermal sensor and process monitor, is centred in the spine a
third of the way from the west end. It allows no cells and no routing on M1 to M7. Spine nets pass it
above and below.

The tile is square at 50% utilization. Inside it, the multiplexers, track registers, slots and stores of
each side sit near the output pins of that side, and the write port and the pointer enter from the S
edge. Each tile pin lines up with its partner on the opposite edge, and abutted tiles meet. On the N and
S edges ``trk_n_out[k]`` and ``trk_s_in[k]`` share an x position, as do ``trk_n_in[k]`` and
``trk_s_out[k]``. On the E and W edges the same holds in y. On every edge ``trk_X_in[k]`` sits one
routing pitch from ``trk_X_out[k]``. Across the spine, the nets from row 0 ``trk_s_out[k]`` to row 1
``trk_s_in[k]`` and the reverse each jog by one pitch and cross each other, and M4 and M6 in the spine
are kept for these jogs. The N and S track pins keep clear of the x range over which the keep-out falls
in column 1, and the tracks between the rows pass it without a detour. Since all tiles are the same
macro, the same range is free of these pins in every tile.

The cluster ports line up with their partners on the opposite edge in the same way, for abutted clusters
to meet. Tracks leave on all four edges. APB, the configuration stream, the regulator handshake, clocks,
resets and scan enter on the west edge at the spine. Where clusters abut east to west, these ports are
reached through a channel that the chip leaves between neighbours (Integration notes, Abutment).

The outline is a multiple of 50 um in both directions, which lets the bump array run on across abutted
clusters. The width is four tile sides and the two east and west bands. The height is two tile sides,
the spine (about 30 um at least) and the two north and south bands (about 5 um each). Both are rounded
up to the next multiple of 50 um, and the spine and the bands take up the difference. No plain channel
is wider than 10 um.

.. list-table::
   :header-rows: 1

   * - Level
     - Signal layers
     - Grid
   * - tile
     - M1 to M6
     - M1, M2, M5, M6, supply pins on M6
   * - cluster
     - M1 to M7
     - M8 and M9 for VDD_FAB, VDD_AON and VSS

Supply enters from a 50 um bump array over the whole cluster, in columns 25 um from the west and east
edges and 50 um apart, and in rows through the middle of the spine and every 50 um from it, so that
the rows at the north and south edges fall on the seam that abutted clusters share. At least four bumps are VDD_AON, and they take the places nearest the spine. VDD_FAB and
VSS alternate over the tiles. The bump map in the repository assigns every bump, and sign-off feeds each
net at its bumps, each modelled as a pad of about 16 um on the M9 straps.

Sizes and margins
-----------------

Choice of CONTEXTS
~~~~~~~~~~~~~~~~~~

``CONTEXTS`` is set once, right after the first synthesis of the tile and before its pins and the
cluster outline are fixed. The tile is synthesized and placed at enough values from 6 to 12 to bracket
22,000 placed cells, and the value whose count comes nearest 22,000 a tile is taken. The counts at every
value tried are recorded in runs/. The placed tile grows by about 460 cells a context and stays well
below 22,000 even at 12 contexts (11,857 placed cells in the trial placement), so ``CONTEXTS`` is 12,
the value nearest the estimate. The user clock is then 91.7 MHz. The value in use is the default in the
package ``rtc_pkg``, which ``ID`` bits 7:0 read back. Sizes below are given as functions of ``C`` and
evaluated at 8, the value the plan was written for, and at 12 where it matters.

Tile flip-flops
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - C = 6
     - C = 8
     - C = 12
   * - track registers
     - 32 x 8
     - 256
     - 256
     - 256
   * - slots
     - 32 x 4 x 8
     - 1,024
     - 1,024
     - 1,024
   * - context store
     - 32 x 7 x C
     - 1,344
     - 1,792
     - 2,688
   * - keep store
     - 32 x C
     - 192
     - 256
     - 384
   * - configuration registers and keep bits read ahead
     - 32 x 8
     - 256
     - 256
     - 256
   * - pointers, run bits and resets of the four side groups
     - 48
     - 48
     - 48
     - 48
   * - write port
     - 49
     - 49
     - 49
     - 49
   * - total
     - 1,633 + 256 x C
     - 3,169
     - 3,681
     - 4,705

The tile side is the square root of twice the placed cell area. The planned range of 65 to 80 um
corresponds to 2,100 to 3,200 um2 of cells. At a tile side up to 72.5 um the outline is 300 x 200 um,
and from there up to 80 um it is 350 x 200 um. At 12 contexts the tile is 71.28 um square (33 times the
2.16 um that fits the row height and the M3 to M5 track pitches), with its cells, scan flip-flops included, at
49.8% of its core, and the outline is 300 x 200 um with 7.44 um east and west bands, 10 um north and
south bands and a 37.44 um spine.

Tile pins are 512 track pins and 35 control pins: ``fab_clk``, ``rst_n``, ``seq_ptr`` (4), ``seq_run``,
the write port (25) and the three scan pins.

Cell count
~~~~~~~~~~

A tile is 32 copies of the logic of one outgoing track and a shared part with the pointer replicas and
the write port. The counts below come from the build of commit b8c1ddb at 12 contexts, from its
synthesized netlist and from its routed netlist. Each cell is counted for the flip-flops, clock gates or
track pins at which its fanout cone ends, whose multiplexer is read from the instance names that
synthesis keeps for every flip-flop and clock gate (such as
``g_side[1].g_track[5].u_mux.g_context[3].word[2]``) or from the pin name. All 32 tracks have exactly
the counts of the first column.

.. list-table::
   :header-rows: 1

   * - Function
     - A track
     - Tile, synthesized
     - Tile, placed
   * - track register
     - 8
     - 256
     - 256
   * - slots (4 x 8)
     - 32
     - 1,024
     - 1,024
   * - context store (7 x 12)
     - 84
     - 2,688
     - 2,688
   * - keep store (12)
     - 12
     - 384
     - 384
   * - configuration register and keep bit read ahead (7 + 1)
     - 8
     - 256
     - 256
   * - 12:1 select (4-bit code, 16 values)
     - 80
     - 2,560
     - 2,559
   * - context store read (7 bits, 12 words)
     - 42
     - 1,344
     - 1,344
   * - keep store read
     - 6
     - 192
     - 192
   * - clock gates (6 keep, 6 context, configuration, track, 4 slots)
     - 18
     - 576
     - 576
   * - store write decode
     - 14
     - 448
     - 448
   * - slot write decode
     - 7
     - 224
     - 224
   * - configuration register enable
     - 1
     - 32
     - 32
   * - track output inverters
     - 8
     - 256
     - 256
   * - all of a track
     - 320
     - 10,240
     - 10,239
   * - pointer replicas, run bits and resets (48 flip-flops)
     -
     - 101
     - 100
   * - pointer decode of the store reads
     -
     - 233
     - 233
   * - write port (49 flip-flops)
     -
     - 98
     - 98
   * - write decode of multiplexer and pair
     -
     - 38
     - 38
   * - write data
     -
     - 17
     - 17
   * - tie and buffer on ``scan_out``
     -
     - 2
     - 0
   * - port buffers
     -
     -
     - 546
   * - repair buffers and inverters
     -
     -
     - 595
   * - clock tree buffers
     -
     -
     - 128
   * - hold buffers
     -
     -
     - 199
   * - tile
     -
     - 10,729
     - 12,193

Scan adds no cell. Each of the 4,705 flip-flops (DFFHQN) is swapped for a scan flip-flop (SDFH) of the
same drive, and the chain links add no gate. The tie cell and buffer that hold ``scan_out`` low in the
synthesized netlist are removed when the chain is stitched. Placement buffers every pin except
``fab_clk``, and repair adds 595 buffers and inverters, 262 of them on ``scan_en``. Of the 199 hold
buffers, 144 sit on chain links and 55 on the write port and pointer inputs. Placement and repair also
map a few cells anew. Fill, tap (393) and end-cap (520) cells carry no logic and are not counted.

The cluster holds eight tiles and the top, which is 8 x 12,193 = 97,544 tile cells and 11,139 top
cells, 108,683 in all, counted in the same way in the routed cluster of the same build (commit b8c1ddb).
The planned sizes are corrected to about 13,300 placed cells a tile and about 119,000 for the cluster,
the counts of the first full pass at 12 contexts, against the estimates of about 22,000 and 189,000 in
the statement of work. The present counts are lower because the hold buffers were cut (design review,
R3-1). The design is neither padded up to the estimates nor cut below its function.

.. list-table::
   :header-rows: 1

   * - Level
     - Placed cells
     - Planned
     - Estimate in the statement of work
   * - tile
     - 12,193
     - about 13,300
     - about 22,000
   * - top
     - 11,139
     - about 12,300
     - about 13,000
   * - cluster, eight tiles and the top
     - 108,683
     - about 119,000
     - about 189,000

Spread over 32 tracks, the estimate of 22,000 allows about 690 cells a track, and a track takes 320.
Each flip-flop is one cell, with neither a load multiplexer nor a reset gate, because each pair of
context words, each pair of keep bits and each slot loads through a clock gate of its own and the reset
values arrive on the data that the flip-flops load anyway. The 144 flip-flops of a track thus cost 144
cells. The logic between them takes 176 cells, about 1.2 a flip-flop, because the large AND-OR cells of
ASAP7 (AO332, OA332) take three sources with their enables each. The 12:1 select takes eight cells a bit
(three AO332, one OA332, an OR4, an AND2 and two inverters) and 16 cells that decode the 4-bit code into
the enables of the 12 sources once for all eight bits. The 7-bit read of 12 context words takes four
OA332 cells a bit and 42 cells in all, and the keep read takes six. Placement then adds 14% to the
synthesized count, mostly port and repair buffers.

Full reload
~~~~~~~~~~~

A full reload without multicast writes every pair of every multiplexer of every tile. That is
``8 x 32 x ceil(C/2)`` words in as many cycles, against the limit of 2,100 cycles.

.. list-table::
   :header-rows: 1

   * - C
     - Pairs
     - Words
     - Cycles to spare
   * - 6
     - 3
     - 768
     - 1,332
   * - 7, 8
     - 4
     - 1,024
     - 1,076
   * - 9, 10
     - 5
     - 1,280
     - 820
   * - 11, 12
     - 6
     - 1,536
     - 564

Hop at SS
~~~~~~~~~

A hop is fixed at one microcycle: track register, the wire across an abutment or the spine, the 12:1
select, and the next track register. The same cycle carries a boundary track from its tile register
through the clamp to the boundary register.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - data path: clock to output, wire, select, setup
     - about 470
   * - setup uncertainty
     - 27
   * - OCV (5% of clock and data paths)
     - about 53
   * - total
     - about 550
   * - period
     - 909
   * - margin
     - about 360

Power-up
~~~~~~~~

A wake takes at most 1000 cycles of regulator response, 9 cycles of synchronizer and filter, 16 cycles
of tile reset and one cycle of clamp. The fabric is on about 1,030 cycles (0.94 us) after the command.
The reload and one priming user cycle follow.

After a fab_clk reset that cuts a request short, the regulator's last answer comes within 1000 cycles
of the reset, and the filtered acknowledge shows it from cycle 1010 at the latest. The fab_clk domain
leaves reset on the second edge after the reset is released and then counts 1024 cycles, so a new
request cannot rise before cycle 1026. That leaves a margin of 16 cycles for the shortest reset.

IR drop
~~~~~~~

The static IR drop is at most 3% on each rail at 1.25 times the power of the peak run (random data on
every track, a new context every microcycle, all slots in use). The drops of the two levels add, and the
limit is shared between them at the peak run's power.

.. list-table::
   :header-rows: 1

   * - Level
     - At the peak run's power
     - At 1.25 times
   * - tile
     - 0.4%
     - 0.5%
   * - cluster top
     - 2.0%
     - 2.5%
   * - together
     - 2.4%
     - 3.0%

Bump area per rail
~~~~~~~~~~~~~~~~~~

At a tile side of 72 um and an outline of 300 x 200 um, the array has 24 bumps. Each bump's share of
area is the area of the rail's load divided by the rail's bumps. The VSS bumps carry the current of both
supplies. With every tile flip-flop clocked a tile takes about 7 mW, which puts at most 5.6 mW on each
VDD_FAB bump, and the gated stores bring this down by far.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bumps
     - Load area (um2)
     - Area per bump (um2)
   * - VDD_FAB
     - 10
     - 41,472 (eight tiles)
     - 4,150
   * - VDD_AON
     - 4
     - 18,528 (spine and bands)
     - 4,630
   * - VSS
     - 10
     - 60,000 (whole cluster)
     - 6,000

Test
----

Scan replaces every functional flip-flop except the reset synchronizers and the output flip-flops of the
power controller, which have asynchronous resets, since the scan flip-flops of ASAP7 have none. All
other flip-flops use synchronous resets. Ten chains run from ``scan_in[9:0]`` to ``scan_out[9:0]`` on
the west edge, and each stays inside one clock domain and one power domain. Chains 0 to 7 are one tile
each, and chain ``4r + c`` is the tile in row ``r`` and column ``c``. The flow stitches each of them
inside its tile through every flip-flop of the tile, and each leaves the cluster through a clamp, which
test mode holds open. Chains 8 and 9 hold the scan flip-flops of the always-on logic on fab_clk and on
apb_clk. The Interface document, section Scan, lists the chains.

.. list-table::
   :header-rows: 1

   * - Chain
     - Contents
     - Clock
     - Flip-flops
     - Load at 100 MHz
     - With spares (release 2.1)
   * - 0 to 7
     - one tile each
     - fab_clk
     - 4,705
     - 47.05 us
     - 4,737, 47.37 us
   * - 8
     - always-on logic
     - fab_clk
     - 1,952 (1,953 in the 1.2 GHz grade)
     - 19.52 us
     - 1,992, 19.92 us
   * - 9
     - always-on logic
     - apb_clk
     - 52 (54 from release 1.1)
     - 0.52 us (0.54 us)
     - 60, 0.60 us

A tile chain holds every flip-flop counted under Tile flip-flops, all of them scan flip-flops (SDFH) in
the routed tile, and in release 2.1 the tile's 32 spare scan flip-flops too. The top's 39 fab_clk and
6 apb_clk spare scan flip-flops join chains 8 and 9, and its 13 asynchronously reset spares stay off the
chains (section Spare cells). A load takes one 10 ns shift cycle a flip-flop, and the tile chains are the longest.
The floorplan and scan check holds the longest load to 50 us at 100 MHz.

Test mode opens the clamps and raises ``pwr_fab_req`` at once, without waiting for the acknowledge.
Entered from standby, the rail is still ramping and the tile chains' outputs are unknown until it is
up, so the test procedure waits for the regulator's maximum response time (1000 fab_clk cycles at
1.1 GHz, 0.91 us) after ``test_mode`` rises before the first shift.

While ``test_mode`` is high, ``pwr_fab_req`` is held high, the acknowledge synchronizer sees a constant
high, the clamps are open, the tile clock enables are on and the tile reset is released. These overrides
act after the controller's flip-flops, so shifting cannot drop the rail or leave the tiles unclocked or
in reset. ``scan_en`` drives the test enable of every clock gate.

1.2 GHz grade
-------------

Release 2.0 runs fab_clk at 1.2 GHz (0.833 ns), which gives a user clock of 100 MHz at 12 contexts. It
is release 1.1's cluster in the same chip, with the same function, the same outline, pins and pin order
at both levels, the same package regulator and the same chip clock tree. Both levels are laid out afresh
from synthesis with the same outline, pin placement and power grid, and are signed off as the levels
``tile_1200`` and ``cluster_1200``. Every other target is that of the 1.1 GHz grade: apb_clk at 250 MHz,
scan shift at 100 MHz, 27 ps of setup and 10 ps of hold uncertainty, the SS and FF corners with 5% OCV,
the port budgets of the cluster, SLVT cells at most 28% of each level, IR drop at most 3% on each rail at
1.25 times the power of the grade's own peak run, and both outlines.

The one change of behaviour at the ports is the quiet wait after a fab_clk reset, which is kept in time
rather than in cycles (section Quiet wait).

Budgets at 0.833 ns
~~~~~~~~~~~~~~~~~~~

The grade's constraints differ from those of the 1.1 GHz grade only in the period and in the split of the
tile hop. Both are set in one file of the grade (``constraints/grade_1200.toml``), from which the
constraints of every mode are written. Every bound of one fab_clk period on the asynchronous inputs, on
``pwr_fab_req`` and between the two clocks becomes 833 ps.

.. list-table::
   :header-rows: 1

   * - Budget
     - 1.1 GHz grade (ps)
     - 1.2 GHz grade (ps)
   * - tile hop, period less setup uncertainty
     - 882
     - 806
   * - sender's part of the hop
     - 200
     - 200
   * - receiver's part of the hop
     - 682
     - 606
   * - hop minimum, each side
     - 25
     - 25
   * - tile scan output, period less uncertainty and 300 ps for the way to the west edge
     - 582
     - 506
   * - tile control inputs from the spine registers
     - 300
     - 300
   * - cluster track ports
     - 360
     - 360
   * - configuration stream
     - 455
     - 455
   * - APB
     - 1,800
     - 1,800
   * - asynchronous inputs, ``pwr_fab_req`` and clock crossings
     - 909
     - 833

The sender keeps its 200 ps because its part is set by cells, not by the period. A track register, the
output inverter and the port buffer take about 156 ps at SS, so the whole 76 ps cut falls on the
receiver, whose 606 ps hold the input pin, the 12:1 select and the setup of the track register. The hop
at SS takes about 550 ps with uncertainty and OCV (section Hop at SS), which leaves about 280 ps at
833 ps.

Every track and stream input of the cluster keeps an HB4xp67 delay cell as its port buffer (section
Boundary loads). With a minimum input delay of 0 ps, that cell is the margin for fab_clk skew between
neighbouring clusters. At 65 ps of skew at FF the worst boundary hold slack of release 1.0 is +31.4 ps,
25 ps of which are kept for the optimism of the timing views (Integration notes, Track contract), so
the cell cannot be given up for setup. The grade keeps it and keeps release 1.0's skew bound of 160 ps at
SS and 65 ps at FF, and it therefore fits the same chip clock tree. Inside the cluster, a track input
then has 833 - 27 - 360 = 446 ps from the port through the delay cell to its boundary register, and a
stream input 833 - 27 - 455 = 351 ps to the loader.

Two classes of reset fan-out lose the same 76 ps. In the tile, the reset register of each side group
(``u_control.reset[3:0]``) drives about 300 loads in the multiplexers' select and keep registers, and the
write-port reset (``port_reset``) drives the write port. At the top, the power controller's registers
drive the tile resets, the enables of the band clock gates and the clamps' band registers across the
spine. Both classes were expected to fail at 0.833 ns. On the grade's own placed and routed layouts both
are positive, so the grade adds no reset copies and retimes nothing, and the select decoder keeps its
reset term. No timing report asked for a change of the RTL beyond the quiet wait.

Path classes
~~~~~~~~~~~~

Setup slacks are at SS in functional mode and hold slacks at FF. Figures marked placed or routed come
from flow extraction of each grade's placed and final layouts (release 1.0's for the 1.1 GHz grade).
Figures marked sign-off come from the sign-off runs ``closure-tile`` and ``closure-cluster`` and from the
grade's sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Path class
     - Read from
     - 1.1 GHz grade (ps)
     - 1.2 GHz grade (ps)
   * - tile, side-group resets to the select and keep registers
     - placed, routed
     - +184.1, +142.1
     - +129.1, +105.6
   * - tile, write-port reset
     - placed, routed
     - +263.7, +184.3
     - +170.5, +149.6
   * - tile, worst register to register
     - routed
     - +142.1 (``reset[2]`` to ``keep_p1``)
     - +86.7 (``u_control.pointer_p1[14]`` to ``slot_write``)
   * - tile, track outputs (sender, 200 ps), the tile's worst setup path
     - sign-off
     - +36.2
     - +33.8
   * - tile, hold
     - sign-off
     - +13.4
     - +12.2
   * - cluster, inside the power controller (next-state logic to the timer)
     - sign-off
     - +63.4 (``u_power.timer[6]`` to ``u_power.timer[3]``)
     - +33.5 (``u_power.timer[6]`` to ``u_power.timer[10]``)
   * - cluster, power controller timer to ``band_power_on``
     - sign-off, routed
     - +89.7 (sign-off)
     - +93.4 (routed)
   * - cluster, configuration stream input (455 ps)
     - sign-off, routed
     - above +63.4 (sign-off)
     - +72.5 (routed, ``cfg_valid`` to ``u_loader.word_valid``)
   * - cluster, power controller to the tile resets
     - routed
     - above +63.4 (sign-off)
     - +378.8
   * - cluster, power controller to the enables of the band clock gates
     - routed
     - above +63.4 (sign-off)
     - +255.2
   * - cluster, power controller to the clamps' band registers
     - routed
     - above +63.4 (sign-off)
     - +245.3
   * - cluster, hold
     - sign-off
     - +9.4
     - +11.2

The tile's worst path stays the track output, whose slack hardly moves because the sender's 200 ps do
not shrink with the period. The reset paths stay above +100 ps routed. At the top, the worst path in both
grades lies inside the power controller: the timer's compare with its last values, the next state, the
timer's clear and its multiplexer, 15 cells and about 735 ps from clock to D at SS in both layouts. The
grade loses 30 ps of it rather than the 76 ps of the period, because its launch and capture flip-flops
share more of the clock tree (46 ps of reconvergence credit against 12 ps). The path meets, so it is
not retimed. The power controller's registers reach the tile resets, the band clock-gate enables and
the clamps with more than 145 ps to spare, since each tile and each band segment has its own copy.

The cluster's west-edge ports (configuration stream, APB, regulator, clocks, resets and scan) are not
placed by the pin placer in the grade. It would choose other places for another netlist, so the grade
takes release 1.0's places from a table written from release 1.0's final layout
(``flow/cluster/west_pins.csv``), and the cluster's abstract keeps every pin where release 1.0 has it.

Placement's setup repair took the port buffer out of two track inputs of the grade's tile
(``trk_w_in[49]`` and ``trk_w_in[59]``) and hung their loads on the port, which the sign-off's
port-buffer check failed in the grade's first sign-off run. The flow now buffers the inputs again after
setup repair. On release 1.0's tile this inserts nothing, and its final DEF stays the same byte for
byte.

Quiet wait
~~~~~~~~~~

The regulator answers within 0.91 us, which is 1,000 cycles at 0.909 ns but about 1,092 cycles at
0.833 ns. A quiet wait of 1,024 cycles after a fab_clk reset would then let a new request rise from cycle
1,026, before a late answer to the request that the reset cut short has passed the filter. The wait is
therefore kept in time. Its length is the power controller's parameter ``QUIET_CYCLES``, 1,024 in
releases 1.0 and 1.1 and 1,117 in the grade, which is about 931 ns in both grades. The controller's
timer grows from 10 to 11 bits.

Counted as in section Power-up, the regulator's last answer comes within 1,093 cycles of the reset
(0.91 us rounded up to whole cycles), and the filtered acknowledge shows it from cycle 1,103 at the
latest. A new request cannot rise before cycle 1,119, which keeps the margin of 16 cycles of the 1.1 GHz
grade. A wake takes at most 0.91 us of regulator response and 26 cycles of filter, tile reset and clamp,
about 0.93 us after the command.

The acknowledge filter keeps its 7 and 8 cycles, which are 5.8 and 6.7 ns in the grade. The regulator
lowers its acknowledge while the request is high only on a real failure of the rail, so no glitch is
expected that the shorter filter would take for a failure. The test procedure's wait after
``test_mode`` rises is 0.91 us, at least 1,093 cycles at 0.833 ns (1,000 cycles covered it in the
1.1 GHz grade), and 91 cycles at the 100 MHz of shift in both grades.

Unchanged
~~~~~~~~~

The boundary skew between the band and tile registers (section Boundary skew), the boundary loads, the
bump map, the UPF, the scan chains and their lengths, and the value of ``ID`` are those of release 1.1.
Every other count of cycles stays as it is.

Spare cells
-----------

Release 2.1 is the 1.2 GHz grade with spare cells in both levels, so that a later change of function can
be made in the metal and via layers alone, on base layers that are already made. Its function, ports,
constraints, outline, pins, pin order, power grid and clock structure are those of release 2.0, and both
levels are laid out afresh with the spares added after global placement. The levels are ``tile_spares``
and ``cluster_spares``, and they are built with ``make VARIANT=spares``.

Groups
~~~~~~

A spare group is a small cluster of low-drive cells with one tie-high and one tie-low cell that hold
every unused input of the group. There are three kinds.

.. list-table::
   :header-rows: 1

   * - Cell
     - Full group
     - Power group
     - Band group
   * - scan flip-flop, SDFHx1
     - 2
     - 1
     - 1
   * - asynchronously reset flip-flop, DFFASRHQNx1
     - 
     - 1
     - 1
   * - NAND2x1
     - 4
     - 4
     - 2
   * - NOR2x1
     - 2
     - 2
     - 2
   * - INVx1
     - 4
     - 4
     - 2
   * - AOI22x1, OAI22x1, XOR2x1
     - 1 each
     - 1 each
     - 
   * - BUFx4
     - 2
     - 2
     - 
   * - TIEHIx1, TIELOx1
     - 1 each
     - 1 each
     - 1 each
   * - cells
     - 19
     - 19
     - 10
   * - area (um2)
     - 2.19
     - 2.20
     - 1.27

Every spare is an RVT cell. The gates are x1 rather than the fractional drives, because the flow bars
those for pin access everywhere else too. Instances are named ``spare_<group>_<role>``, for example
``spare_command_inv0``, and the tie nets ``spare_<group>_one`` and ``spare_<group>_zero``.

Every gate input and the data input of every spare flip-flop is tied low. The reset and set inputs of an
asynchronously reset spare are tied high, so it is a plain register until a change connects them. The
gates and tie cells are dont_touch, so that no repair resizes, moves or removes them. The flip-flops are
left free, because the clock tree builder takes them as sinks of the tree of their region.

Places
~~~~~~

The groups follow the data flow. Each is placed at the sites nearest its point after global placement,
and detailed placement then legalizes them with the rest.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Point
     - Clock
   * - tile
     - ``t00`` to ``t33``, full
     - a 4 x 4 grid over the core, 17.55 um pitch, first point 9.3 um inside the core's corner
     - fab_clk
   * - cluster
     - ``power``
     - centre of the power controller's cells
     - fab_clk
   * - cluster
     - ``command``, ``status``, ``apb``, full
     - centre of the command crossing's, status crossing's and APB slave's cells
     - apb_clk
   * - cluster
     - ``loader``, ``sequencer``, full
     - centre of the configuration loader's and sequencer's cells
     - fab_clk
   * - cluster
     - ``spine00`` to ``spine10``, full
     - along the spine's middle at 25 um pitch from x = 25 um, moved to the nearest rows where a
       point lies in the keep-out
     - fab_clk
   * - cluster
     - ``band00`` to ``band11``, band
     - centre of each of the power controller's band segments (0 to 3 north and 4 to 7 south by
       column, 8 and 9 west and 10 and 11 east by tile row)
     - fab_clk

The tile's grid puts every cell within half a diagonal of the pitch (12.4 um) of a grid point, so within
13 um of a group centre after legalization. At the top, the spine's pitch and height (37.4 um) put every
spine cell within 25 um of a full group, and a band segment's length (71.28 um) puts every band
cell within 40 um of a band group. The spare check holds the final layouts to these bounds, and measured
12.5, 22.3 and 37.0 um on release 2.1's. The units' groups lie beside their units, so each of the six
units has a whole group within 18 um of every one of its cells.

The tile holds 304 spare cells, 35.0 um2, which is 0.7% of its die and raises its final utilization from
53.0% to 53.7% (release 2.0 and 2.1's record runs). The top holds 443, 52.4 um2: 16 full groups, the
power group and 12 band groups.

Clocks, chains and supplies
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare flip-flops hang on the root of their clock and become sinks of the tree. The scan spares are
stitched into their level's chain by place like every other flip-flop, with only the data input tied, so
that they are tested with the rest and a change that uses one touches only its data input and the loads
of its output. At the top the fab_clk spares join chain 8 and the apb_clk spares chain 9. The
asynchronously reset spares stay off the chains, like the power controller's outputs that they could
copy.

Tile spares are on VDD_FAB and top spares on VDD_AON, like the logic around them. A spare used by a
change follows the rules of its place, so a top spare that takes a tile's output must take it after the
clamp.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only change keeps every cell with its master, place and orientation, the fill, the power grid,
the pins and the outline. It connects spare pins to the nets that the change needs, reroutes the nets
whose pins change, and ties to the group's tie cells the inputs of the gates that it frees. It routes on
M1 to M6 in the tile and M1 to M7 at the top, and it may not resize a cell, change its threshold voltage
or add a cell, since each of those changes the base layers. The change runs on the routed database of
release 2.1: incremental global route, the new connections, removal of the wires of the touched nets,
and detailed route of those nets alone, with every other net held.

First change
~~~~~~~~~~~~

The first metal-only change fixes the acknowledge synchronizer of the command crossing, whose reset
can keep ``pending`` at 1 after an apb_clk reset (release 1.1's open item R11-5). The synchronizer
loses its reset, so it goes on sampling the fab_clk side's acknowledge through an apb_clk reset. The
request falls with the reset, and with fab_clk running the acknowledge is low within three fab_clk
cycles, so the synchronizer reads low by the first apb_clk edge after the reset and ``pending`` reads 0
in the first access cycle, as before. Only an acknowledge left high with fab_clk stopped keeps
``pending`` at 1, and a ``CMD`` write then ends with PSLVERR until fab_clk runs again.

In release 2.1's cluster the synchronizer's two stages take their data through the reset gates below.
The change takes the first stage's data from the acknowledge directly, gives the second stage the first
stage's value through one spare inverter of the group beside the command crossing, and ties the two
freed gates. No cell is added or moved.

.. list-table::
   :header-rows: 1
   :widths: 34 8 24 34

   * - Cell (place in um)
     - Pin
     - Net now
     - Net after the change
   * - ``u_command_crossing.u_acknowledge_sync.stage$_DFF_P_`` (47.7, 103.1)
     - D
     - ``_07675_``, from AND2x2 ``_11961_`` of the synchronized apb_clk reset (``net828``) and the
       acknowledge
     - ``_07657_``, the acknowledge, from INVx1 ``_11943_`` on the acknowledge register's QN
   * - ``spare_command_inv0``, INVx1 (54.6, 101.5)
     - A
     - ``spare_command_zero``
     - ``_02030_``, the first stage's QN, which also feeds the second stage's SI
   * - ``spare_command_inv0``
     - Y
     - none
     - a new net to the second stage's D
   * - ``u_command_crossing.u_acknowledge_sync.q$_DFF_P_`` (46.0, 102.3)
     - D
     - ``_07615_``, from NOR2x1 ``_11901_`` of the first stage's QN and the reset (``_01986_``)
     - the spare inverter's new net
   * - ``_11961_``, AND2x2 (49.0, 103.1)
     - A, B
     - ``net828``, ``_07657_``
     - ``spare_command_zero``; its output ``_07675_`` keeps no load
   * - ``_11901_``, NOR2x1 (46.7, 103.1)
     - A, B
     - ``_02030_``, ``_01986_``
     - ``spare_command_zero``; its output ``_07615_`` keeps no load

Eight nets change their pins: ``_07675_``, ``_07615_``, ``_07657_``, ``_02030_``, ``net828``,
``_01986_``, ``spare_command_zero`` and the new one. The first stage's chain link is untouched, so chain
9 keeps its order. Both stages stay in the apb_clk domain, whose 4 ns period leaves the inverter's delay
no weight. Release 2.2's bench adds R11-5's own case to the bench as a patch, and the four-state reset
simulation must show ``pending`` known at the end of every reset with both clocks running.

Release 2.2
-----------

Release 2.2 is release 2.1 with R11-5 fixed in the metal and via layers of the cluster alone. The tile
is release 2.1's, with its layout, views and sign-off run. Every cell of the cluster keeps its master,
place and orientation, and the fill, the supply mesh, the pins and the outline stay as release 2.1 has
them, so the new masks serve on wafers whose base layers were made for release 2.1.

Function
~~~~~~~~

The command crossing's acknowledge synchronizer has no reset. In the RTL it is instanced as
``u_acknowledge_sync`` through a synchronizer wrapper of its own, ``sync_2ff_no_reset`` (one module in its
own file, like ``sync_2ff``), with the same two registers as ``sync_2ff`` (``stage`` and ``q``) and no
reset input. It holds the registers itself rather than instancing ``sync_2ff`` with its reset tied off,
because that would add a level to the registers' names, while the changed layout keeps release 2.1's
flip-flops under their old names, which the equivalence check of the changed netlist against the RTL
pairs by name. The patch over the grade's sources changes nothing else, and the bench's reference model
follows it. The behaviour after an
apb_clk reset is given in the Interface, section Resets (commands across an apb_clk reset), and the
minimum low time of ``apb_rst_n`` (4 ns) in its port table.

``ID`` reads as in release 2.1 (``0x5254`` and version 0x02). Its bits are constants of the read
multiplexer, and a new version would need more rerouted nets than the change's eight, which the
release's goals hold it to. Software cannot tell the two releases apart by ``ID``; where it must, the
chip's own identification has to carry the release.

Gates
~~~~~

The change is made exactly as the table in section Spare cells maps it, with two details of the
layout:

* The spare inverter's output drives a new net, ``r11_5_second_stage_d``, to the second stage's data
  input.
* The freed gates' outputs (AND2 ``_11961_`` and NOR2 ``_11901_``) are left unconnected, like those of
  every other spare, so their former nets ``_07675_`` and ``_07615_`` keep no pin and are removed.

The eight routed nets are therefore ``_07657_``, ``_02030_``, ``net828``, ``_01986_``,
``spare_command_zero`` and ``r11_5_second_stage_d`` with new wires, and ``_07675_`` and ``_07615_``
without any. Every other net keeps its wires shape for shape. The two freed gates join the command
group as spares, and ``spare_command_inv0`` is no longer free; release 2.2's spare table says so.

The command group's cells, the cluster's cell count (10,983) and its area are those of release 2.1.
Both stages stay on apb_clk and on the same leaf of its tree, and the second stage's data path grows by
one inverter and about 8 um of wire, against a 4 ns period.

Masks
~~~~~

The change redraws the masks listed in the Integration notes, section Release 2.2, which the layer
comparison of the two releases' GDS gives. Every base layer, and every layer above M7, is unchanged.

Release 2.3
-----------

Release 2.3 is release 2.2's function on a new layout of the cluster top, over release 2.1's tile
(``tile_spares``) with its layout, views and sign-off run. It recovers area and power at the top by
clocking the band's incoming registers ahead of the tiles, and its timing views bound its sign-off. The
outline, pins, pin order, port budgets, spare plan, bump map, supply grid and the chip's clock contract
are those of release 2.2. The level is ``cluster_recovery``, built with ``make VARIANT=recovery``.

Cause
~~~~~

Release 2.1's top, which release 2.2 keeps, has 1,400 hold buffers, 13% of its cells. They sit on these
paths:

.. list-table::
   :header-rows: 1

   * - Path
     - Hold buffers
   * - track input to incoming band register
     - 1,232
   * - stream input to loader
     - 53
   * - scan links
     - 94
   * - others (spine to tile pin 9, register to track output 9, other 3)
     - 21

A track input's hold budget counts from the early arrival at the register nearest the mean clock arrival
of the top's fab_clk registers, with a minimum input delay of 0, and its check is at the late arrival of
the incoming register. At FF that gap is 32 to 35 ps, since the registers sit at the end of a tree about
250 ps deep and the 5% derates open on all of it. The port's HB4xp67 delay cell, the wire and the reset
gate give 47 ps on a north or south input, less the library hold time, which leaves about +4 ps after
the 10 ps uncertainty. East and west inputs have about 65 ps, because their ports carry the channel's
load. With every hold buffer of its path taken out, a track input of release 2.1 has this hold slack at
FF (``make recovery-cause``):

.. list-table::
   :header-rows: 1

   * - Inputs
     - Least
     - 5th percentile
     - Median
     - 95th percentile
     - Below 0
     - Below 5 ps
   * - north
     - -2.6 ps
     - -2.2 ps
     - +4.2 ps
     - +7.4 ps
     - 48
     - 158
   * - south
     - +1.6 ps
     - +2.7 ps
     - +4.6 ps
     - +7.7 ps
     - 0
     - 161
   * - east
     - +14.2 ps
     - +15.1 ps
     - +20.8 ps
     - +24.3 ps
     - 0
     - 0
   * - west
     - +17.3 ps
     - +18.0 ps
     - +22.1 ps
     - +23.6 ps
     - 0
     - 0

At SS no track input is below +26.7 ps. The worst input (``trk_n_in[249]``, in ``u_band_north[3]``,
whose incoming registers arrive 3 to 6 ps after the mean at FF) is 7.6 ps short of the repair's 5 ps
margin, which one buffer of about 13 ps covers. Each picosecond by which a segment's incoming registers
come later costs its inputs about one picosecond of slack. About 319 buffers would have brought every
track input to the margin, but 1,232 were placed, about 550 by the placement repair and 680 by the
routed repair (counted along each input's path, which finds 1,234 because a few buffers serve two
inputs). The repair's default pads ends that already meet the margin narrowly, and that padding, not
the inputs' need, put most of the buffers in place: every east and west input got one although none
needs it. The stream inputs lack 0.7 ps at most (``cfg_data[28]``) and carry 53 buffers.

Two figures of release 2.1 were left unexplained:

* The top's fab_clk insertion delay at SS grew by 42 ps over release 2.0 (top registers 483 to 504 ps
  against 442 to 464 ps, mean for the port budgets 464 against 419 ps). The whole tree moved later: the
  root buffer lies 18.7 um from the port instead of 0.8 um (7 ps), the second level is a BUFx8 driving
  171 um instead of a BUFx12 driving 127 um (10 ps), a third-level BUFx8 adds 13 ps, and the register
  subtrees are one level deeper (8.9 against 8.2 buffers, 14 ps). The tiles' delay chains followed, so
  the tiles moved by the same amount. The tree builder had 52 more ungated sinks, the fab_clk spare
  flip-flops at the band ends and in the spine, and a different placement. Whether these sinks alone
  caused the deeper tree was not shown by a tree built without them.
* The flat hold margin of +7.5 ps at FF is not a track input's. In releases 2.0 and 2.1 it is the
  apb_clk scan input ``scan_in[9]``, which in release 2.1 reaches the apb spare flip-flop first on chain
  9, with one hold buffer, and the repair stopped at its 5 ps margin. The track inputs' own flat hold at
  FF went from +23.4 to +15.9 ps, because the north inputs got fewer buffers (454 against 694).

Release 2.3 removes both causes of the track inputs' buffers. Its incoming registers are clocked
earlier, and its hold repair keeps the 5 ps margin but pads no end that meets it.

Clocks of the band
~~~~~~~~~~~~~~~~~~

Each band segment's 64 incoming registers have a clock gate of their own (``u_incoming_clock_gate``,
through the clock-gate wrapper), with the same enable and test enable as the segment's eight track gates,
which keep clocking the outgoing registers. The tree is built as before. The clock-tree script then
hangs each segment's incoming gate higher on its own branch of the tree, by query: at FF, with the
placement's wires, it takes the buffer input whose arrival brings the segment's incoming registers
nearest 12 ps ahead of the mean arrival of the top's fab_clk registers, and it removes the buffers left
without a load. One level of the tree is 15 to 23 ps at FF. Eight of the twelve gates move up one level,
and four stay where the tree put them (``u_band_north[1]``, ``u_band_north[2]``, ``u_band_south[0]`` and
``u_band_west[1]``), whose registers were already 3.5 to 5.9 ps ahead of the mean, nearer the aim than a
level up would bring them. The tiles' delay chains are then sized against the outgoing and the
incoming registers together.

The offset of a segment is the mean arrival of its outgoing registers less that of its incoming
registers, each midway between early and late as the port budgets count them. It is bounded by every
path that it touches:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Path
     - Bound
     - Release 2.3
   * - track inputs
     - A segment's inputs gain its own offset, less the mean's move of 768/2,050 of the mean offset. The
       latest segments of release 2.1 lacked up to 7.6 ps, so their gates move.
     - no hold buffer on any track input; flat hold +4.4 ps at FF (``trk_n_in[196]``)
   * - stream inputs and the track outputs' 360 ps
     - Both count from the mean, which moves earlier by about 0.37 of the mean offset (3 ps at FF, 6 ps
       at SS).
     - no hold buffer on a stream input; flat output setup +103.6 ps at SS
   * - incoming hop into the tile
     - Its flat hold at FF (release 2.1: +54.9 ps) less 5 ps, and the window of section Boundary skew:
       no incoming register more than 50 ps (FF) or 100 ps (SS) ahead of the latest register of its
       tile. The tile-hop split's 25 ps does not apply, because the cluster's sign-off times this path
       with the tile's own timing view (design review H-3).
     - flat hold +51.1 ps at FF; ahead of the tile's latest register by at most 46.1 ps (FF) and 96.1 ps
       (SS)
   * - scan shift on chain 8
     - A link from an incoming to an outgoing register loses the offset at FF, from about 32 ps of
       shift hold (design review H-1). Chain 8 is therefore stitched by clock gate, each segment's
       outgoing registers gate by gate and then its incoming registers back along the band, so such a
       link occurs only where two segments join.
     - no incoming-to-outgoing link; 49 hold buffers on scan links (release 2.1: 94)
   * - sign-off's bound on port registers
     - Registers on port paths within 5% of the period (41.7 ps) of the mean at every corner. The
       structural offset about doubles at SS, so the bound binds there (design review H-2). The offset
       is kept below it at SS, and no ``[[timing.offset]]`` is listed.
     - incoming registers at most 28.4 ps ahead of the mean at SS
   * - two-cluster boundary check
     - Hold gains the offset, and setup at 160 ps of SS skew loses it.
     - hold +11.5 ps (SS) and +9.1 ps (FF), setup +116.5 ps (SS) at the bound

The outgoing registers stay no later than the tile registers that feed them, and no more than the
window ahead of their latest. The offsets built, with the routed wires:

.. list-table::
   :header-rows: 1

   * - Corner
     - Offset of a segment
     - Mean offset of the 12 segments
     - Incoming registers ahead of the top's mean
   * - FF
     - -2.1 to +15.6 ps
     - +8.2 ps
     - -7.3 to +14.7 ps
   * - TT
     - -2.2 to +22.4 ps
     - +10.6 ps
     - -7.5 to +19.2 ps
   * - SS
     - -2.0 to +35.4 ps
     - +14.9 ps
     - -12.3 to +28.4 ps

The band arrival check (``make recovery-band-arrivals``) holds every segment at every corner to these
limits:

.. list-table::
   :header-rows: 1

   * - Corner
     - Offset of a segment
     - Mean offset
     - Band register against the top's mean
     - Ahead of the tile's latest register
   * - FF
     - -5 to +41.7 ps
     - at least 5 ps
     - within 41.7 ps
     - at most 50 ps
   * - TT
     - -5 to +41.7 ps
     - at least 7 ps
     - within 41.7 ps
     - at most 100 ps
   * - SS
     - -5 to +41.7 ps
     - at least 10 ps
     - within 41.7 ps
     - at most 100 ps

A segment whose gate stays on the tree's own level may trail its outgoing registers by a few
picoseconds, since the two gates hang on different leaves, which the lower limit of -5 ps allows. The
mean offset has the tree's ratio of about 1.8 between SS and FF. Release 2.2, whose incoming registers
share the outgoing registers' gates, has a mean offset of 0 at every corner and fails the check.

Hold repair
~~~~~~~~~~~

Hold repair keeps its margin of 5 ps at FF and SS, at placement and on the routed wires, and pads no
end that already meets it. It times the tiles' checks with 25 ps of hold uncertainty at their clock
pins instead of the clock's 10 ps: the tiles' timing views leave out the tiles' own derates, and
without the extra uncertainty flat timing of both levels misses hold by 5.6 ps at FF on the scan input
of a tile chain (``scan_in[4]`` into ``u_tile_1_0``). Sign-off keeps the clock's uncertainty. The top then
has 87 hold buffers: 49 on scan links and 38 on spine paths into the tiles.

Timing views
~~~~~~~~~~~~

Release 2.3's timing views are written with derates of 0.93 and 1.07 on cell and net delays, the
sign-off's 5% and two points more for the difference between the flow's extraction and the sign-off's
and for the lumped input pins of the views. The timing model takes the derates into its setup and hold
arcs, which then hold the cluster's own tree and data paths as sign-off times them, and leaves its clock
to output arcs underated. No setup or hold arc of a track or stream input is optimistic against the
cluster's sign-off at SS, TT or FF (``make recovery-views-check``). Written with 5% alone, the views of
release 2.2's layout were still up to 6.6 ps optimistic. The Integration notes give how the chip applies
its derates to the views.

``ID``
~~~~~~

``ID`` reads version 0x03 (Interface, section Registers). Every other register has release 2.2's next
state, which the equivalence check proves register by register (``make recovery-equiv``).

Manufacturing test
------------------

Release 2.4 is release 2.3's design and layout, unchanged at both levels, with the stuck-at patterns
that production test applies through the ten chains, their coverage, the chain description of each
level and the protocol. The patterns test one cluster at a time at the shift rate. They do not test
transitions, the non-scan registers or the power switch, which the Integration notes list with the
faults that the chip's tests between clusters must cover.

Fault model
~~~~~~~~~~~

Every pin of every cell of the final netlists carries a single stuck-at-0 and stuck-at-1 fault: the
tile's netlist of ``tile_spares`` and the top's of ``cluster_recovery``, with the eight tiles' netlists in
place. Tie, spare, clock-tree and hold cells count like any other; filler, tap and decap cells have no
signal pins. Faults are collapsed by equivalence in two ways: the driver and the load of a net with one
load, and an input whose stuck value fixes its cell's output, with that output's stuck fault. Faults
of different structural classes (below) are never merged. Coverage counts collapsed faults, and the
report gives the uncollapsed counts beside them.

Each fault lands in exactly one class, and the classes of each level add up to the level's total.

.. list-table::
   :header-rows: 1

   * - Class
     - Faults
   * - detected by a capture pattern
     - the fab_clk set or the apb_clk set shows the fault in the unload at a flip-flop whose expected
       value is known, and the fault is not on the scan path
   * - detected by the chain test
     - faults on the scan path, scan enable and clocks: a scan flip-flop's SI, CLK and QN pins, its SE
       pin and the scan enable tree at the value that stops the shift, the cells of the clock networks,
       the clock gates' clock pins and their test enable at 0, the cells on chain links and the side
       inputs of the clamp gates at their controlling value. Every unload shows them, whether or not a
       capture pattern also does. They count only where the chain flush passes on the routed netlist.
   * - detected by the clamp pattern
     - faults behind the test-mode overrides of the clamps and band resets that the clamp pattern
       shows (section Clamp pattern)
   * - undetectable: unused
     - no path to any register, output or chain (spare cells, outputs that drive nothing)
   * - undetectable: tied
     - stuck at the value of the tie cell or constant that drives the net
   * - undetectable: redundant
     - no test exists even with every input, test pin and non-scan register free and every output
       observed, as the generator's complete search proves
   * - undetectable: blocked
     - a test exists only with a test pin (``test_mode``, ``scan_en``, a reset) at another value than the
       test mode holds
   * - external
     - a test exists only with the functional inputs set or the functional outputs observed, which the
       chip's tests between clusters do
   * - ATPG untestable: behind a non-scan register
     - a test exists only with a non-scan register set or observed (the reset synchronizers, the power
       controller's output registers and the asynchronous spares)
   * - ATPG untestable: aborted
     - the generator stopped at its backtrack limit
   * - not detected
     - every other fault, among them those behind the clamp and band reset overrides that the clamp
       pattern does not show

Test coverage is the three detected classes over all faults less the undetectable and external ones.
Fault coverage is the detected classes over all faults. The faults behind the clamp and band reset
overrides stay in both counts. Test coverage must be at least 98% for the cluster, which decides, at
least 98% for the faults of the eight tiles and at least 97% for those of the top. Because the tiles
hold about 95% of the cluster's faults, the tiles' target is set with the cluster's.

Test model
~~~~~~~~~~

Patterns are generated on a combinational model of each final netlist, written from the netlist and
the kit's Liberty functions by ``dft/model.py``. Every cell keeps a node on each pin, so that a fault
sits on exactly the pin it names.

* A scan flip-flop's output (QN) is a pseudo-input, loaded by the chain. Its pseudo-output is the value
  it holds after the capture pulse, from the cell's next-state function with the scan multiplexer kept
  and ``scan_en`` at 0.
* A flip-flop behind clock gates captures only where every gate on its clock path is enabled (enable
  or test enable). Otherwise its pseudo-output is its loaded value, as the tester sees it.
* The clock networks (buffers, inverters and clock gates from ``fab_clk`` and ``apb_clk`` to the
  flip-flops' clock pins) are not in the model. Their faults are chain-test faults.
* Non-scan flip-flops hold the values that the setup leaves: the four reset synchronizers released
  (their data is tied high), the 13 asynchronous spares at their tied data, and the power controller's
  41 output registers unknown, since in test mode their only loads are the overrides. The test setup
  simulation on the routed netlist checks these values.
* ``test_mode`` is 1, ``scan_en`` 0 and both resets 1 in capture. Functional inputs are unknown and
  functional outputs are not observed. On the chip the track inputs are the neighbouring clusters' band
  registers, which the same patterns load, and the stream and APB inputs come from the chip's logic,
  so no value can be promised at them. Every register whose expected value then depends on an input is
  unknown in the expected unload and masked.

The fab_clk set captures with one fab_clk pulse and observes the fab_clk registers, and the apb_clk
set captures with one apb_clk pulse and observes the apb_clk registers. The other clock's registers
keep their loaded values, so crossings are tested statically in the capturing clock's set. The tile is
also modelled alone, with its ports unknown, for the tile's own pattern set.

Pattern generation
~~~~~~~~~~~~~~~~~~

The project generates its patterns with its own generator and fault simulator (``dft/engine``), in
three-valued logic. The ATPG tool that crates.io serves (quaigh 0.0.6) could not be built on the
project's machine: its SAT solver dependency fetches the solver's sources from a host that the machine
cannot reach. The generator first fault-simulates random patterns 64 at a time, with fault dropping,
then runs PODEM on each remaining fault with a backtrack limit, fills the unassigned bits at random and
fault-simulates each group of 64 new patterns, and finally drops patterns that detect no fault first,
in reverse order. Each run's seed is recorded.

The faults left after both sets are classed in steps, by the same search with more inputs free: with
the functional inputs free and outputs observed (external), then also the non-scan registers
(ATPG untestable), then also the test pins (blocked). What no step can test is redundant. A fault
behind the clamp and band reset overrides (on the paths from the power controller's clamp and band
reset registers, or on a ``test_mode`` input of a gate on them) that the first step cannot test is not
classed further, and the clamp pattern is graded on it.

Protocol
~~~~~~~~

The patterns are internal tests of one cluster, written once in STIL (IEEE 1450) with the chain
description and this protocol. ``test_mode`` is high throughout, except in the clamp pattern.

1. Setup (macro ``test_setup``): ``test_mode`` high, ``scan_en`` low, ``fab_rst_n`` and ``apb_rst_n`` low,
   then the regulator wait of section Test (91 cycles at 100 MHz) with both clocks running, then both
   resets released and 8 more cycles, so that the reset synchronizers hold the values of the test
   model.
2. Load and unload (procedure ``load_unload``): ``scan_en`` high, both clocks at 100 MHz in phase, 4,737
   shifts. The unload of one pattern overlaps the load of the next.
3. Capture: ``scan_en`` low and exactly one pulse of the set's clock. The other clock stays low.

Every vector lasts 10 ns. Inputs change at 0 ns, outputs are strobed at 6 ns, and a pulsed clock rises
at 8 ns and falls at 10 ns. Inputs therefore change 2 ns after the clock edge at the ports and outputs
are strobed 2 ns before it, inside the shift mode's port budgets (0 to 3 ns, and the last 3 ns).
Functional inputs are unknown in the patterns (STIL ``N``) and functional outputs are never strobed.

Clamp pattern
~~~~~~~~~~~~~

Test mode forces the clamps open and the band resets off, so no capture pattern can show a clamp that
stays open, which in standby would load the unpowered tiles' unknown outputs into the track outputs.
The clamp pattern loads ones into the 1,536 band registers and every tile register, so the tiles'
track outputs hold 1, and zeros elsewhere (``dft/clamp.json``). Then, with ``scan_en`` low, it asserts
``fab_rst_n``, drops ``test_mode`` for one fab_clk pulse with ``scan_out[7:0]`` strobed at 0, raises
``test_mode``, releases ``fab_rst_n``, waits the regulator's 91 cycles and 8 more with the clocks
stopped, so that no register captures again, and unloads chain 8, which must hold 0 in every band
register. The test model with these pin values (``test_mode`` and ``fab_rst_n`` at 0, the non-scan
registers at their reset values) and only the band registers and ``scan_out[7:0]`` observed gives the
faults that it detects. The track inputs stay unknown.

Test time
~~~~~~~~~

A load takes 4,737 shifts at 10 ns (47.37 us), the longest chain's. A set of N patterns takes the
setup (99 vectors), N + 1 loads and N capture vectors. The clamp pattern takes its setup, two loads and
103 vectors of its own. The Integration notes give the release's figures.

At-speed patterns
~~~~~~~~~~~~~~~~~

Release 2.5 is release 2.3's design and layout, unchanged at both levels, with release 2.4's stuck-at
set regenerated identically and a second set that tests transition delay faults at the grade's clock.
The stuck-at set finds opens and shorts. The at-speed set finds resistive vias and slow cells that
fail only at speed.

Transition faults
^^^^^^^^^^^^^^^^^

Every pin of every cell of the final netlists carries a slow-to-rise and a slow-to-fall fault, as a
gross delay: the pin keeps the value that it had before the launch edge until after the capture edge.
The faults use the stuck-at table's pins and numbers, with the value before the launch in place of the
stuck value (0 for slow-to-rise, 1 for slow-to-fall). They are collapsed only where the equivalence
holds for transitions: the driver and the load of a net with one load, and the input and output of a
buffer or inverter (an inverter swaps rise and fall). An input whose stuck value fixes its cell's
output is not merged with that output, because a transition there need not reach the output.

The classes are the stuck-at classes of section Fault model, less the clamp pattern's, plus two:

.. list-table::
   :header-rows: 1

   * - Class
     - Faults
   * - detected by the stuck-at set
     - a slow fall or rise on the scan enable tree, a scan flip-flop's SE pin or a clock gate's test
       enable, which the stuck-at set shows (rule below)
   * - ATPG untestable: no launch-on-capture test
     - the pin's stuck-at fault at the value before the launch has a test in one frame, but no load
       followed by one capture launches the transition; and the scan enable faults that the stuck-at
       set does not show

Test coverage and fault coverage are counted as for the stuck-at set. Transition test coverage must be
at least 90% for the cluster, which decides, at least 90% for the faults of the eight tiles and at
least 85% for those of the top.

Scan path, scan enable and clock faults are classed by this rule, because the chain runs at 100 MHz and
a flush at that rate shows only a gross delay:

* Scan path and clocks. The faults of the scan path (SI pins, chain links) and of the clock networks
  (clock pins, clock-tree cells, the clock gates' clock pins) are detected by the chain test. The flush
  drives both transitions through each of these pins in every shift cycle, and a pin that keeps its
  value past the next shift edge corrupts the flush. The scan path carries data only in shift, where
  its timing is the shift's, so a delay below a shift period there affects no mode. On a clock pin a
  smaller delay is clock latency, which the sign-off timing covers.
* QN pins and cells shared by the chain and the function are targeted by the at-speed sets first, and
  only where no at-speed pattern detects them credited to the chain test. A delay between the
  functional period and a shift period on such a pin is then not covered.
* Scan enable. ``scan_en`` holds through the pulse pair, so no launch-on-capture pattern launches a
  transition on its tree, and both of its transitions are credited to the stuck-at set, whose STIL
  drops ``scan_en`` 8 ns before the capture pulse and raises it 8 ns before the first unload edge. A
  pin that is still high at the capture pulse makes its flip-flop shift instead of capture, which is
  the response of the pin stuck at 1 there: a slow fall counts where the stuck-at set detects that
  stuck-at fault by a capture pattern. A pin that is still low at the first unload edge makes its
  flip-flop take D instead of the chain's bit, and a clock gate's test enable that is still low stops
  its flip-flops where the gate's enable is low: a slow rise counts where, in some pattern of the
  stuck-at fab_clk set, the test model gives a known D (or a known stopped value) that differs from
  the known bit that the chain would have shifted in (``dft/enable_rise.py``). The others count as
  having no launch-on-capture test.

Two-frame model
^^^^^^^^^^^^^^^

The at-speed sets are generated on two copies of the stuck-at test model. The launch frame holds the
loaded state. In the capture frame each flip-flop of the pulsed clock holds what it captured at the
launch pulse, and every other flip-flop keeps its load, because its clock is stopped. Clock gates are
evaluated from their enables in each frame, so a flip-flop whose gate is off at the launch edge holds
its load, and one whose gate is off at the capture edge keeps its stored state, which the unload reads
long after a delay on its output pin has passed. Non-scan registers hold the values of the stuck-at model. Functional inputs are unknown and
the same in both frames, test pins are as in capture, and only the capture frame's flip-flops are
observed.

Both frames are three-valued. A register that captures a functional input at the launch pulse is
unknown in the capture frame, and so is every capture that depends on it: a tile's boundary multiplexer
branch behind an incoming band register, the sequencer behind ``cfg_sync``, and the loader's and APB
slave's registers behind their input registers. Each pattern's unknown captures are masked in its
unload. A fault acts only in a pattern whose launch frame holds the fault's value before the launch at
its pin, and its effect is propagated through the capture frame alone.

The generator works as for the stuck-at set, on both frames. Bits that no test sets load QN 1, which
holds most registers' data at 0 and keeps the switching at the launch low (section At-speed protocol,
capture power), and there is no random phase. Faults are targeted in a seeded random order, so that the
tests merged into one pattern come from independent logic. The cluster's fab_clk set starts from the
tile's set loaded into all eight tiles, and the generator adds patterns for what it leaves.

A fault whose test needs a transition launched from a register that captures a functional input is
external, as in the stuck-at set, because the chip's tests between clusters launch it from the
neighbouring cluster. A test-mode hold of those input registers, which would let the cluster launch
them itself, is a design change for a later release.

The faults left after both sets are classed in steps. In both frames, as for the stuck-at set, a fault
that a test detects with the functional inputs free and the functional outputs observed is external,
and one that needs a non-scan register too is behind a non-scan register. The rest are checked in one
frame, on the stuck-at fault at the pin's value before the launch, which is what the capture frame must
detect: where it has a test in test mode, only the launch is missing and the fault has no
launch-on-capture test; where it has one only with a test pin at another value, it is blocked; where it
has none, no two patterns can detect the transition and it is redundant. A fault whose search stops at
the backtrack limit in any step is aborted.

At-speed protocol
^^^^^^^^^^^^^^^^^

Launch on capture, one clock a pattern, the fab_clk and apb_clk sets apart, ``test_mode`` high and the
setup of section Protocol.

1. Load with ``scan_en`` high at 100 MHz, both clocks in phase.
2. ``scan_en`` falls and settles for one shift period (10 ns) with both clocks low.
3. Two pulses of the set's clock at its functional period launch and capture: rising edges 0.833 ns
   apart for fab_clk and 4.0 ns apart for apb_clk. The other clock stays low.
4. After one shift period ``scan_en`` rises, and the chains unload while the next pattern loads.

Functional inputs are held constant and unknown across both pulses, and functional outputs are not
strobed. Launch on shift is not used, because ``scan_en`` is a slow tree timed at 10 ns. Crossings
between the clocks are not tested at speed, since one clock pulses in each pattern.

The context stores set a floor on the fab_clk set. A tile takes one pair write a cycle and each
multiplexer reads one context in a capture, so a pattern launches a transition on at most 7
context-store outputs of a tile. The 2,688 context-store flip-flops of a tile have 5,376 output
transition faults, so they need at least 768 patterns. They are targeted like any other fault.

The pulse pair draws more current than the functional peak run, in which every configuration register
loads a new context each microcycle but the context stores hold. The 20 patterns with the most
flip-flops switching at the launch and capture edges, back to back at 0.833 ns, are run through the
sign-off's power and IR checks, and the static drop at that power must stay within the peak run's
shares: 0.4% in the tile and 2.0% at the top.

The two pulses come from the chip's clock controller, which must deliver:

* two rising edges at the functional period (0.833 ns for fab_clk, 4.0 ns for apb_clk) with the duty
  cycle and jitter of functional mode, within the 27 ps setup uncertainty that the capture mode's
  timing allows;
* no edge of either clock for one shift period before the first pulse and after the second;
* the other clock held low throughout.

At-speed timing of test mode
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The launch-to-capture paths in test mode are the functional ones with ``test_mode`` high and
``scan_en`` low. They are timed as the mode ``capture`` of both levels: fab_clk at 0.833 ns and apb_clk
at 4.0 ns, 27 ps of setup and 10 ps of hold uncertainty, 5% OCV, setup at SS, hold at SS and FF, with
``test_mode`` at 1 and ``scan_en`` at 0 (``constraints/cluster_1200/capture.sdc``,
``constraints/tile_1200/capture.sdc``). Functional inputs are held and outputs not strobed, so port
paths and the scan ports are false paths in this mode, and each direction between the clocks keeps
func's bound without a hold check, since one clock pulses in a capture. The sign-off command times the
mode in configurations that add it to the grade's limits (``signoff/tile_capture.toml``,
``signoff/cluster_capture.toml``), with the same limits as func.

Every path that ``capture`` times and ``func`` does not is listed from the difference of their
constant pins: the pins that func holds constant and capture frees, and the endpoints that they reach.
Test mode overrides the clamps, band resets, tile resets and clock-gate enables to constants, so capture
times fewer paths than func, not more. The only points that func holds and capture frees are the
``test_mode`` gates ahead of the ten ``scan_out`` ports, which capture cuts.

Test time
^^^^^^^^^

An at-speed pattern takes a load of 4,737 shifts at 10 ns and three vectors of capture: a shift vector
with ``scan_en`` low and the clocks stopped, two vectors of one functional period with one pulse each,
and a shift vector with the clocks stopped. A set of N patterns takes the setup (99 vectors), N + 1
loads and N captures.

Release 2.6
-----------

Release 2.6 is release 2.3 with the status crossing mended across a reset of either clock domain. The
change is made on release 2.3's routed cluster in the metal and via layers alone, with the spare cells of
the groups beside the two crossings and the loader, over release 2.1's tile (``tile_spares``). The
outline, pins, placement, clock trees, port budgets, bump map, supply grid, clock contract and goals are
release 2.3's. ``ID`` reads version 0x04. The level is ``cluster_crossing``, built with ``make
VARIANT=crossing``.

Status crossing
~~~~~~~~~~~~~~~

The copy behind ``STATUS``, ``LOAD_ERRORS`` and ``LOAD_WORDS`` follows the Interface, section APB slave
(Status crossing), and its section Resets. The apb_clk side gains four flip-flops: the request one edge
late, the flag that a low acknowledge has been sampled since the request rose, and the two stages that
bring ``STATUS`` bit 4 into the request's logic. Its acknowledge synchronizer loses its reset. The
fab_clk side gains one flip-flop, the flag that a low request has been sampled since its reset, and its
request synchronizer leaves reset reading high. The copy's enable is formed from apb_clk registers alone,
so the asynchronous assertion of bit 4 reaches one flip-flop and no enable of the copy.

The handshake's other timing is release 2.3's. The snapshot's path into the copy keeps its bound of one
fab_clk period, which rests on the snapshot being steady while the copy can load it.

The change
~~~~~~~~~~

``crossing/status.map`` lists every connection in the format of release 2.2's map. The five new
flip-flops are the scan flip-flops of the ``command`` and ``status`` groups (apb_clk) and one of the
``loader`` group (fab_clk), which stay on their chains. Eighteen spare gates of the same groups form
the crossing's new logic. Six gates that the change frees (the reset gates of both request and
acknowledge synchronizer stages, the request's inverter and the dropped flag's read gate) are tied to
their group's tie-low and become spares of that group.

``ID``'s version field is read through the same spares. Bits 8 and 9 lose the term that reads ``ID``,
and bit 10, which ``STATUS`` fills with the command dropped flag, gains it through an inverter and an
OAI22 of the ``apb`` group, below ``STATUS`` in priority as in the RTL.

Power intent
~~~~~~~~~~~~

The UPF has an isolation strategy for each of the eight tile scan outputs, enabled by ``clamp[8 +
row]`` as the RTL's gates are. The strategies for the track outputs are unchanged. The hand-off of every
release is written with this UPF.

Release 2.7
-----------

Release 2.7 is release 2.6 with both crossings waiting, after a fab_clk reset, until the fab_clk side
has sampled their requests low. The change is made on release 2.6's routed cluster in the metal and
via layers alone, with spare cells of the ``command``, ``status`` and ``loader`` groups, over release
2.1's tile (``tile_spares``). The outline, pins, placement, clock trees, port budgets, bump map, supply
grid, UPF, clock contract and goals are release 2.6's. ``ID`` reads version 0x05. The level is
``cluster_handshake``, built with ``make VARIANT=handshake``.

Readiness of the fab_clk side
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The crossings follow the Interface, section APB slave (Command crossing and Status crossing). Each
fab_clk side already records, since release 2.2 for the command crossing and 2.6 for the status
crossing, that it has sampled its request low since its reset. A fab_clk flip-flop (``fab_ready``)
takes the AND of the two. The two apb_clk flip-flops that brought ``STATUS`` bit 4 into the status
request's logic in release 2.6 now take bit 4 OR the inverse of ``fab_ready``, and their output
(``fab_waiting``) keeps the status request low as bit 4 did. The command request leaves the apb_clk side
as the AND of the held request, the inverse of ``fab_waiting`` and the apb_clk reset, so a command
written while ``fab_waiting`` is 1 stays held and pending until it falls.

The synchronizer's input mixes bit 4, an apb_clk register that asserts without a clock edge, with
``fab_ready``. Bit 4 rises only when a fab_clk reset asserts, and ``fab_ready`` falls only in one, so
the input can glitch only when a reset asserts on the fab_clk edge on which ``fab_ready`` rises. A
request that such a glitch lets rise for one apb_clk cycle meets a fab_clk side held in reset. The
command request's AND can change in both directions on one edge only while the fab_clk side is in reset
for the same reason.

With both clocks running, ``fab_ready`` rises four fab_clk cycles after the fab_clk domain leaves reset
if both requests are low by then, and otherwise a few fab_clk cycles after the later one falls. In the
87 fab_clk resets of the bench's run ``crossing`` the first snapshot after the reset was copied 6 or 7
apb_clk cycles after bit 4 fell, within the Interface's bound of 12 (section Resets).

The change
~~~~~~~~~~

``handshake/ready.map`` lists every connection in the format of release 2.2's map. The ``fab_ready``
flip-flop is the second scan flip-flop of the ``loader`` group (fab_clk), which stays on its chain. A
NOR2 of the same group forms its input from the two crossings' inverted flags, an AOI22 and an inverter
of the ``command`` group form the view's input, and the OAI22 of the ``status`` group forms the
command request's enable. Release 2.6's view flip-flop ``spare_command_dff0`` takes the new input in
place of bit 4. ``ID``'s bit 8 takes back the term that reads ``ID``, which release 2.6 tied off, so the
version field reads 0x05.

Release 2.8
-----------

Release 2.8 is release 2.7 with both crossings held after an apb_clk reset until the fab_clk side has
been seen not ready. The change is made on release 2.7's routed cluster in the metal and via layers
alone, with spare cells of the ``apb``, ``status``, ``spine02`` and ``loader`` groups, over release 2.1's
tile (``tile_spares``). The outline, pins, placement, clock trees, port budgets, bump map, supply grid,
UPF, clock contract and goals are release 2.7's. ``ID`` reads version 0x06. The level is
``cluster_hold``, built with ``make VARIANT=hold``.

The apb_clk reset's hold
~~~~~~~~~~~~~~~~~~~~~~~~

The crossings follow the Interface, section APB slave (Status crossing, fifth rule) and section Resets.
An apb_clk reset lowers both requests while fab_clk may stand still, and a request that the fab_clk side
had just taken in may still wait in its synchronizer. An apb_clk flip-flop (``apb_hold``) is set on
every apb_clk edge of the reset and cleared on the first edge after it that reads ``fab_waiting`` high.
``fab_waiting OR apb_hold`` takes the place of ``fab_waiting`` in both requests' logic. Two fab_clk
flip-flops without reset bring ``apb_hold`` to the fab_clk side, and ``fab_ready`` takes the AND of the
two armed flags and the inverse of their output. ``fab_ready`` therefore falls only once fab_clk has run
after the reset, and the hold falls only once that has been seen, so a request that the reset lowered
rises again only after the fab_clk side has sampled it low.

Two registers of the command crossing change with it. The command that the fab_clk side reads is a
register of its own (``standby_sent``), which follows the written command but stays steady while the
hold is up and ``fab_waiting`` reads 0, so a request from before the reset that the fab_clk side still
applies is applied with its own command. The held request (``request_held``) ignores the synchronized
acknowledge while the hold is up, since the only acknowledge that can arrive then answers a request
from before the reset.

The hold changes the command request's AND only while another input keeps it low. It rises on an apb_clk
edge of the reset, which has already lowered the request, and falls on an edge that reads
``fab_waiting`` high, which holds the request low. If ``fab_waiting`` falls on the same edge, both
inputs release the request together. ``standby_sent`` changes only with a write that raises the request
or on the edge on which the hold falls, which reads ``fab_waiting`` high while the fab_clk side reads
the hold and applies nothing.

The change
~~~~~~~~~~

``hold/hold.map`` lists every connection in the format of release 2.2's map. ``apb_hold`` and
``standby_sent`` are the two scan flip-flops of the ``apb`` group (apb_clk), with their next-state logic
from the same group's NOR2, NAND2, AOI22 and inverters. The hold's two fab_clk flip-flops are those of
the ``spine02`` group, with its inverter between them, and the same group's AOI22 and inverter give the
held request's next state its new term. The ``loader`` group's NAND2 and inverter put the hold into
``fab_ready``'s input, and a NAND2 of the ``status`` group forms the requests' new enable, which the
spare NOR2 and OAI22 of releases 2.6 and 2.7 that enable the two requests now read. The three gates of
the power controller that read the command take ``standby_sent`` in place of the written command.
``ID``'s bit 8 loses the term that reads ``ID`` again and bit 9 gains it, so the version field reads
0x06.
