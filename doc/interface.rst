Interface
=========

This is the behaviour of the cluster and the tile at their ports and registers, cycle by cycle. The
testbench and the reference model are written from it. ``C`` stands for the parameter ``CONTEXTS``
(6 to 12). ``P = ceil(C/2)`` is the number of context pairs.

Cycles are fab_clk cycles unless stated. An input is sampled at the rising edge that ends cycle ``t``.
A register that loads at the end of cycle ``t`` shows its new value in cycle ``t+1``.

Tile
----

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``fab_clk``
     - in
     - 1
     - Clock, gated per tile in the cluster.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low.
   * - ``trk_n_in``, ``trk_e_in``, ``trk_s_in``, ``trk_w_in``
     - in
     - 64
     - Incoming tracks, eight of 8 bits on each side. Track ``k`` is bits ``8k+7:8k``.
   * - ``trk_n_out``, ``trk_e_out``, ``trk_s_out``, ``trk_w_out``
     - out
     - 64
     - Outgoing tracks. Track ``j`` of side ``X`` is the track register of multiplexer ``(X, j)``.
   * - ``seq_ptr``
     - in
     - 4
     - Context pointer. A value of ``C`` or more means no context.
   * - ``seq_run``
     - in
     - 1
     - Run enable that travels with the pointer.
   * - ``cfg_we``
     - in
     - 1
     - Write enable of the configuration write port.
   * - ``cfg_side``, ``cfg_track``
     - in
     - 2, 3
     - Multiplexer addressed by the write (sides N=0, E=1, S=2, W=3).
   * - ``cfg_pair``
     - in
     - 3
     - Context pair ``p``: contexts ``2p`` and ``2p+1``.
   * - ``cfg_wdata``
     - in
     - 16
     - Context word of ``2p`` in bits 7:0, of ``2p+1`` in bits 15:8.
   * - ``scan_en``, ``scan_in``
     - in
     - 1
     - Scan shift enable and chain input. ``scan_en`` also drives the test enable of every clock gate.
   * - ``scan_out``
     - out
     - 1
     - Chain output. Tied low in the RTL; the chain is stitched by the flow.

A hop between tiles has 882 ps, 200 ps for the sender's part and 682 ps for the receiver's, both
counted from each tile's mean clock arrival. The minimum is split in the same way: a track output
changes no earlier than 25 ps after the tile's mean clock arrival at FF, and a track input may change
from 25 ps after the receiving tile's mean clock arrival on.

Multiplexer
~~~~~~~~~~~

Each tile holds 32 multiplexers, one for each outgoing track ``(X, j)``. A multiplexer contains a
track register (8 bits), four slots (8 bits each), a context store, a keep store and a configuration
register. A context word is 8 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - select
   * - 5:4
     - slot index
   * - 6
     - slot write
   * - 7
     - keep

The context store holds select, slot index and slot write (7 bits) for each of the ``C`` contexts.
The keep store holds the keep bit of each context. The configuration register holds the 7 bits of
the context in use.

Sources of outgoing track ``j`` on side ``X``, track indices modulo 8:

.. list-table::
   :header-rows: 1

   * - Select
     - Source
   * - 0, 1, 2, 3
     - incoming tracks ``j``, ``j+1``, ``j+2``, ``j+3`` of side ``X+2``
   * - 4, 5
     - incoming tracks ``j``, ``j+4`` of side ``X+1``
   * - 6, 7
     - incoming tracks ``j``, ``j+4`` of side ``X+3``
   * - 8, 9, 10, 11
     - slots 0, 1, 2, 3 of this multiplexer
   * - 12 to 15
     - the constant 0

Pipeline
~~~~~~~~

A pointer ``c`` and run bit presented on ``seq_ptr`` and ``seq_run`` in cycle ``t`` are used as
follows.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - ``t+1``
     - P0
     - The pointer and run bit are in the tile's P0 registers. The keep bit of context ``c`` is read.
       With no context (``c >= C``) the keep bit reads as 1.
   * - ``t+2``
     - P1
     - Unless the keep bit was 1, the configuration register loads the 7 bits of context ``c`` at the
       end of the cycle. With keep, it holds.
   * - ``t+3``
     - D
     - The selected source is computed from the configuration register and the incoming tracks of
       this cycle. If the run bit is 1, the track register loads it at the end of the cycle and, when
       slot write is 1, the slot named by the slot index loads it too. If the run bit is 0, track
       register and slots hold.
   * - ``t+4``
     -
     - ``trk_X_out`` shows the new value.

A slot read in the D stage gives the slot's value before the write at the end of that cycle.

Configuration writes
~~~~~~~~~~~~~~~~~~~~

A write presented with ``cfg_we`` in cycle ``w`` updates the keep bits of contexts ``2p`` and
``2p+1`` of multiplexer ``(cfg_side, cfg_track)`` at the end of cycle ``w+1``, and their context store
entries at the end of cycle ``w+2``. Pairs ``p >= P`` are ignored. When ``C`` is odd, bits 15:8 of pair
``P-1`` are ignored.

A read of context ``c`` whose P0 stage falls in cycle ``x`` therefore sees the new keep bit and the new
fields if ``x >= w+2``, and the old keep bit and the old fields otherwise. It never sees one half new
and the other old. In terms of the ports, a pointer presented in cycle ``w+1`` or later sees the
write.

Reset
~~~~~

``rst_n`` is registered in the tile. If ``rst_n`` is low in cycle ``t``, every register of the tile
loads its reset value at the end of cycle ``t+1``, and at every edge after that while ``rst_n`` stays
low. A reset lasting at least two cycles leaves the whole tile at its reset values.

.. list-table::
   :header-rows: 1

   * - Register
     - Reset value
   * - track registers, slots
     - 0
   * - keep store
     - 0
   * - context store, configuration register
     - select 12, slot index 0, slot write 0
   * - P0, P1 and D stage registers
     - no context, run bit 0
   * - write port registers
     - no write

Cluster
-------

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``fab_clk``
     - in
     - 1
     -
     - Fabric clock, 1.1 GHz, or 1.2 GHz in the 1.2 GHz grade.
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - fab_clk domain reset, active low, asserted asynchronously, released through a synchronizer.
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 250 MHz, asynchronous to fab_clk.
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - apb_clk domain reset, active low, asserted asynchronously, released through a synchronizer.
       From release 2.2 it must stay low for at least one apb_clk period (4 ns); a shorter pulse is
       outside the contract (section Resets).
   * - ``trk_n_in``, ``trk_s_in``
     - in
     - 256
     - fab_clk
     - Incoming tracks on the north and south edges.
   * - ``trk_n_out``, ``trk_s_out``
     - out
     - 256
     - fab_clk
     - Outgoing tracks on the north and south edges.
   * - ``trk_e_in``, ``trk_w_in``
     - in
     - 128
     - fab_clk
     - Incoming tracks on the east and west edges.
   * - ``trk_e_out``, ``trk_w_out``
     - out
     - 128
     - fab_clk
     - Outgoing tracks on the east and west edges.
   * - ``cfg_valid``, ``cfg_data``
     - in
     - 1, 32
     - fab_clk
     - Configuration stream.
   * - ``cfg_ready``
     - out
     - 1
     - fab_clk
     - Configuration stream ready.
   * - ``cfg_sync``
     - in
     - 1
     - fab_clk
     - One-cycle pulse at context 0 of every user cycle, from the chip.
   * - ``cfg_reload``
     - out
     - 1
     - fab_clk
     - Request to the chip's configuration source to reload this cluster.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - apb_clk
     - APB control.
   * - ``apb_paddr``
     - in
     - 12
     - apb_clk
     - Byte address.
   * - ``apb_pwdata``
     - in
     - 32
     - apb_clk
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - apb_clk
     - Read data.
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - apb_clk
     - Ready and error.
   * - ``pwr_fab_req``
     - out
     - 1
     - async
     - Request to the regulator to turn VDD_FAB on.
   * - ``pwr_fab_ack``
     - in
     - 1
     - async
     - Regulator acknowledge: VDD_FAB is good.
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - Scan shift enable and test mode.
   * - ``scan_in``
     - in
     - 10
     -
     - Chain inputs, one a chain.
   * - ``scan_out``
     - out
     - 10
     -
     - Chain outputs, 0 while ``test_mode`` is low.

In functional operation ``scan_en`` and ``test_mode`` are low.

The track ports have a budget of 360 ps at most and 0 ps at least on both sides, counted from the mean
clock arrival at the cluster's own registers. An output may change from the cluster's clock edge on,
and an input may change from the receiving cluster's clock edge on, so the fab_clk skew between two
neighbouring clusters is covered only by the sending cluster's clock to output delay. That skew must stay
within 160 ps at SS and 65 ps at FF in either direction (Integration notes, Track contract).

Tiles and tracks
~~~~~~~~~~~~~~~~

Tile ``(r, c)`` sits in row ``r`` (0 north, 1 south) and column ``c`` (0 west to 3 east). Row 1 is
mirrored, so its N side faces the cluster's south edge and its S side faces the spine. The tiles
connect as follows, bit for bit.

.. list-table::
   :header-rows: 1

   * - From
     - To
   * - ``tile(r,c).trk_e_out``
     - ``tile(r,c+1).trk_w_in``
   * - ``tile(r,c+1).trk_w_out``
     - ``tile(r,c).trk_e_in``
   * - ``tile(0,c).trk_s_out``
     - ``tile(1,c).trk_s_in``
   * - ``tile(1,c).trk_s_out``
     - ``tile(0,c).trk_s_in``

Boundary tracks map to the cluster ports as follows, for tile bit ``i`` (0 to 63).

.. list-table::
   :header-rows: 1

   * - Cluster port bit
     - Tile port bit
   * - ``trk_n_in[64c+i]``, ``trk_n_out[64c+i]``
     - ``tile(0,c).trk_n_in[i]``, ``tile(0,c).trk_n_out[i]``
   * - ``trk_s_in[64c+i]``, ``trk_s_out[64c+i]``
     - ``tile(1,c).trk_n_in[i]``, ``tile(1,c).trk_n_out[i]``
   * - ``trk_w_in[64r+i]``, ``trk_w_out[64r+i]``
     - ``tile(r,0).trk_w_in[i]``, ``tile(r,0).trk_w_out[i]``
   * - ``trk_e_in[64r+i]``, ``trk_e_out[64r+i]``
     - ``tile(r,3).trk_e_in[i]``, ``tile(r,3).trk_e_out[i]``

Every boundary bit passes one boundary register in the top. An incoming bit goes port, boundary
register, tile. An outgoing bit goes tile, clamp, boundary register, port. The clamp forces the bit to 0
while the clamp enable is asserted. A crossing between two clusters therefore takes three
microcycles: the sending tile's track register, its cluster's outgoing boundary register and the
receiving cluster's incoming boundary register.

Every boundary register loads on exactly the edges on which the tiles' track registers load, that is
at the end of every D stage of a running user cycle, and only while the power state is on. In every
cycle in which the tile reset is asserted, the boundary registers load 0. Otherwise they hold. Because
the whole chain of registers stops and restarts on the same edges, a stop and run between clusters
that stop together loses and repeats no value.

Configuration stream
~~~~~~~~~~~~~~~~~~~~

A word is accepted at the end of every cycle in which ``cfg_valid`` and ``cfg_ready`` are both high.
``cfg_ready`` is high exactly when the power state is on and the fab_clk domain is out of reset. It
falls at once, without a clock edge, when ``fab_rst_n`` is asserted. The loader never stalls a word
otherwise.

.. list-table::
   :header-rows: 1

   * - Bits
     - Context write (op 0)
     - Control (op 1)
   * - 31:30
     - op
     - op
   * - 29:28
     - row mask (bit ``r`` selects row ``r``)
     - ignored
   * - 27:24
     - column mask (bit ``c`` selects column ``c``)
     - ignored
   * - 23:22
     - side of the multiplexer
     - ignored
   * - 21:19
     - track of the multiplexer
     - ignored
   * - 18:16
     - context pair ``p``
     - ignored
   * - 15:8
     - context word of ``2p+1``
     - ignored
   * - 7:0
     - context word of ``2p``
     - command: 0x01 run, 0x02 stop

A word accepted at the end of cycle ``t`` is handled as follows.

* A context write with ``p < P`` is sent to every tile whose row bit and column bit are both set. Each
  such tile sees ``cfg_we`` in cycle ``t+2``. The new pair is therefore used by every D stage in
  cycle ``t+6`` or later, and every D stage before cycle ``t+6`` uses the old pair. A word with an
  empty row or column mask writes nothing and is no error.
* A context write with ``p >= P``, a word with op 2 or 3, and a control word whose command is not 0x01
  or 0x02 are dropped, and the load error counter counts one (at the end of cycle ``t+1``, saturating
  at 65535). When ``C`` is odd, bits 15:8 of pair ``P-1`` are ignored and counted as no error.
* A run or stop command sets or clears the run request at the end of cycle ``t+1``. A run command also
  lowers ``cfg_reload`` at the end of cycle ``t+1``. A run while running and a stop while stopped have
  no further effect. A run command is dropped, with no error, if the power state leaves on at the end
  of cycle ``t``, because the run request must stay clear through standby.
* Every accepted word counts one in the word counter (16 bits, wrapping) at the end of cycle ``t+1``.

Two words accepted in successive cycles are handled in order. When two writes reach the same pair of
the same multiplexer, the later one wins. A word accepted during the priming user cycle or while
running is handled as at any other time.

A full reload without multicast writes every pair of every multiplexer of every tile, which is
``8 x 32 x P`` words in as many cycles.

Microcycle sequencer
~~~~~~~~~~~~~~~~~~~~

User cycles. A ``cfg_sync`` pulse in cycle ``s`` marks the cycles ``s + mC`` (for every whole ``m``) as
the D stages of context 0. The D stage of context ``c`` of a user cycle that starts at ``u`` is cycle
``u + c``. The sequencer is locked from cycle ``s+2`` after the first ``cfg_sync`` pulse since the
fab_clk reset. Until then every user cycle is idle.

Decision. The kind of the user cycle that starts at D-stage cycle ``u`` is decided at the end of cycle
``u-5`` from the state in cycle ``u-5``:

.. list-table::
   :header-rows: 1

   * - Locked
     - Run request
     - Previous user cycle
     - This user cycle
   * - no
     - any
     - any
     - idle
   * - yes
     - 0
     - any
     - idle
   * - yes
     - 1
     - idle
     - priming
   * - yes
     - 1
     - priming or running
     - running

A run or stop word accepted at the end of cycle ``t`` thus governs every user cycle with ``u >= t+7``.
A run command is followed by one priming user cycle and then by running user cycles. A stop command
takes effect at the end of the user cycle in progress at D-stage cycle ``t+6`` (or earlier, if the next
user cycle starts at ``t+7`` or later), and the track registers then hold.

.. list-table::
   :header-rows: 1

   * - User cycle
     - Pointer sent to the tiles
     - Run bit
     - Effect
   * - idle
     - no context (15)
     - 0
     - Configuration registers, track registers, slots and boundary registers hold.
   * - priming
     - 0 to ``C-1``
     - 0
     - Every context is read as usual (keep included) and loads the configuration registers. Track
       registers, slots and boundary registers hold.
   * - running
     - 0 to ``C-1``
     - 1
     - Every D stage loads the track registers, the slots that its context names, and the boundary
       registers.

The pointer for a D stage in cycle ``y`` leaves the sequencer's register in cycle ``y-4`` and passes
one pointer register in the spine, so every tile sees it on ``seq_ptr`` in cycle ``y-3`` and all
256 multiplexers use the same context in the same cycle.

Sync pulses while locked. A pulse in a cycle ``s'`` that is not one of the marked context-0 cycles is
off the wrap. If the user cycle decided last, counting a decision made at the end of cycle ``s'+1``,
is priming or running, the pulse sets the sync error flag
(at the end of cycle ``s'+1``) and is otherwise ignored. If it is idle, the pulse relocks the sequencer
to ``s'`` from cycle ``s'+2``, with no error. A pulse on the wrap changes nothing. A pulse in the
cycle after a pulse that locks or relocks the sequencer is judged against the phase that pulse set.

Power-state control
~~~~~~~~~~~~~~~~~~~

The power controller sits in the always-on logic on fab_clk. ``pwr_fab_ack`` passes a two-stage
synchronizer. Its filtered value follows the synchronizer's output at the eighth successive rising edge
at which the two differ. A change of ``pwr_fab_ack`` that is sampled at the end of cycle ``e``
therefore reaches the filtered value at the end of cycle ``e+9``. The synchronizer and the filtered
value are 0 while the fab_clk domain is in reset. In test mode the synchronizer's input
is held high.

The controller's outputs come from flip-flops with asynchronous reset, which take the values of the
row "after a fab_clk reset" while ``fab_rst_n`` is low.

.. list-table::
   :header-rows: 1

   * - State
     - Status code
     - ``pwr_fab_req``
     - Clamp
     - Tile reset
     - Tile clock
     - Leaves when
   * - after a fab_clk reset
     - 1
     - 0
     - on
     - on
     - off
     - the filtered ack has been 0 in ``QUIET_CYCLES`` successive cycles of this state; then wake
       request
   * - off
     - 0
     - 0
     - on
     - on
     - off
     - a wake command is applied; then wake request
   * - wake request
     - 1
     - 1
     - on
     - on
     - off
     - the filtered ack is 1; then wake reset
   * - wake reset
     - 1
     - 1
     - on
     - on
     - on
     - after 16 cycles; then wake clamp
   * - wake clamp
     - 1
     - 1
     - on
     - off
     - on
     - after 1 cycle; then on, and ``cfg_reload`` rises
   * - on
     - 2
     - 1
     - off
     - off
     - on
     - a standby command is applied; then standby clamp
   * - standby clamp
     - 3
     - 1
     - on
     - off
     - on
     - after 1 cycle; then standby reset
   * - standby reset
     - 3
     - 1
     - on
     - on
     - on
     - after 4 cycles; then standby clock
   * - standby clock
     - 3
     - 1
     - on
     - on
     - off
     - after 1 cycle; then standby release
   * - standby release
     - 3
     - 0
     - on
     - on
     - off
     - the filtered ack is 0; then off

The length of this quiet wait is the power controller's parameter ``QUIET_CYCLES``, 1,024 in releases
1.0 and 1.1 and 1,117 in the 1.2 GHz grade. The count starts with the first cycle out of reset, and
restarts whenever the filtered ack is 1. If ``fab_rst_n`` is first sampled high at the end of cycle
``t0``, the domain leaves reset on the edge that ends cycle ``t0+1`` and the count starts in cycle
``t0+2``. With the filtered ack at 0 throughout, the count ends with cycle ``t0+QUIET_CYCLES+1``, and
``pwr_fab_req`` is therefore high from cycle ``t0+QUIET_CYCLES+2``: ``t0+1026`` in releases 1.0 and 1.1
and ``t0+1119`` in the 1.2 GHz grade. The wait lasts about 931 ns in both grades and covers the
regulator's longest response of 0.91 us (1,000 cycles at 1.1 GHz, about 1,092 at 1.2 GHz), so a late
acknowledge to a request that the reset cut short is seen and waited out before a new request is made.

Faults. In wake reset, wake clamp and on, a filtered ack of 0 is a regulator fault. At the end of that
cycle the controller goes straight to standby release: ``pwr_fab_req`` falls, the clamps close, the tile
reset is asserted and the tile clocks stop, all on the same edge. The ack error flag is set. The
controller then passes to off once the filtered ack is 0, which it already is.

Leaving on, by a standby command or a fault, clears the run request and lowers ``cfg_reload`` on the
same edge. The power state is then no longer on, so the boundary registers stop and ``cfg_ready`` falls.
``cfg_reload`` is high from the end of wake clamp until a run command is accepted or the power state
leaves on. The configuration source must drop any word it holds when ``cfg_reload`` falls, and start
again from the first word when it rises.

Commands. A power command is applied only in the states on and off. In on, standby starts the standby
sequence and wake does nothing. In off, standby does nothing, and wake is applied once the filtered ack
is 0 (it waits while the ack is 1). A command that arrives in any other state waits, and is applied
when the sequence in progress ends in on or off. The command is acknowledged to the APB side on the
edge at which it is applied.

Test mode. While ``test_mode`` is high, ``pwr_fab_req`` is high, the clamps are open, the tile clock
enables are on and the tile reset is released, whatever the controller's flip-flops hold. These
overrides are applied after those flip-flops.

Clock gates. Each tile's fab_clk passes its own clock gate in the spine. The gate's enable is the tile
clock of the table; its test enable is ``scan_en``.

APB slave
~~~~~~~~~

The slave has no wait states. ``apb_pready`` is high except while the apb_clk domain is in reset, when
it is low. It falls at once, without a clock edge, when ``apb_rst_n`` is asserted. A transfer completes
at the end of an access cycle (``apb_psel``, ``apb_penable`` and ``apb_pready`` high). The address, the
direction and the write data's validity are decoded at the end of the setup cycle (``apb_psel`` high,
``apb_penable`` low), so a transfer must follow the protocol's setup and access order. A transfer
whose setup cycle falls while the domain is in reset waits in its access phase and completes once
``apb_pready`` is high. In the access cycle of a read without error, ``apb_prdata`` carries the
register's value in that cycle. It is 0 in every other cycle. Whether a ``CMD`` write fails because a command is pending or because the fab_clk
domain is in reset is decided in the access cycle.
``apb_pslverr`` is high in the access cycle of a transfer that fails, and low otherwise.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x000
     - ``ID``
     - read
     - 31:16 0x5254, 15:8 version (0x06 from release 2.8, 0x05 in release 2.7, 0x04 in release 2.6,
       0x03 in releases 2.3 to 2.5, 0x02 in releases 1.1 to 2.2, 0x01 in release 1.0), 7:0 ``C``
   * - 0x004
     - ``CMD``
     - write (reads 0)
     - 1:0 command: 1 wake, 2 standby
   * - 0x008
     - ``STATUS``
     - read
     - 2:0 power state code, 3 command pending, 4 fab_clk domain in reset, 6:5 sequencer: kind of
       the user cycle decided last (0 idle, 2 priming, 3 running), or 1 armed while it is idle and the
       run request is 1, 7 ``cfg_reload``, 8 sync error, 9 ack error, 10 command
       dropped (from release 1.1; reads 0 in release 1.0)
   * - 0x00C
     - ``LOAD_ERRORS``
     - read
     - 15:0 load error counter
   * - 0x010
     - ``LOAD_WORDS``
     - read
     - 15:0 word counter

A transfer fails, and has no effect, when it writes a read-only register, reads or writes an address
that is not listed or not a multiple of 4, or writes ``CMD`` with a 32-bit value other than 1 or 2, while a command is pending, or
while the fab_clk domain is in reset. Reads of ``CMD`` return 0 without error.

Command crossing. A write to ``CMD`` that does not fail stores the command and raises a request at the
end of its access cycle. The request stays high, with the command held, until the fab_clk side's
acknowledge has passed the apb_clk side's two-stage synchronizer. The request then falls, the fab_clk
side drops its acknowledge once the fallen request has passed its own two-stage synchronizer, and the
command stops being pending once the fallen acknowledge has passed back. ``STATUS`` bit 3 is high while
the request is up or a raised acknowledge is out of the apb_clk side's synchronizer, which in a
handshake is from the end of the write until then. The fab_clk side applies the command on the edge on which it raises
the acknowledge, as the power-state section says. With both clocks running, a command that finds the
controller in on or off is applied on the third or fourth fab_clk edge after its request rises, which
is at the end of its access cycle unless the command waits as the next paragraph says.

From release 2.7 the request rises only while the fab_clk side reads ready, and from release 2.8 only
while the apb_clk side's hold is down (below). A command written while either keeps the request low is
stored and pending (bit 3 reads 1), and its request rises on the first apb_clk edge on which neither
does. The command is then taken as any other. A fab_clk reset drops a stored command whose request has
not risen yet as it drops one whose request is up, and sets bit 10.

Status crossing. ``STATUS`` bits other than 3, 4 and 10, ``LOAD_ERRORS`` and ``LOAD_WORDS`` are read from a
copy in the apb_clk domain. The copy is refreshed over and over by a four-phase handshake: the apb_clk
side raises a snapshot request. After the request passes the fab_clk side's two-stage synchronizer,
the fab_clk side takes a snapshot of all these fields on one edge and raises its acknowledge. After the
acknowledge passes the apb_clk side's two-stage synchronizer, the apb_clk side copies the snapshot
into its copy and lowers the request. The fab_clk side lowers the acknowledge once the fallen request
arrives, and the apb_clk side raises the next request once the fallen acknowledge arrives. All fields
of one read come from one snapshot, so a read is never torn.

Five rules keep the two sides in step across a reset of either one:

* The apb_clk side's synchronizer of the acknowledge has no reset. The request rises on an edge on
  which the synchronized acknowledge reads low. A high acknowledge answers the request only after the
  synchronizer has given a low one that its first stage sampled on or after the edge on which the
  request rose. If the first such sample is high, the request falls without a copy, and a new
  handshake starts once the acknowledge reads low.
* The request falls, or stays low, on every edge on which the fab_clk side reads not ready or the hold
  is up (below). An answer that arrives on that edge is still copied.
* The fab_clk side leaves its reset with its request synchronizer reading high, and takes a snapshot
  only after it has sampled the request low since the reset. The snapshot has no reset.
* The fab_clk side is ready once the fab_clk sides of both crossings have each sampled their request
  low since the fab_clk domain left reset. A fab_clk register records this one edge later. It is
  cleared by the fab_clk reset, and on every fab_clk edge on which the fab_clk side reads the hold
  (fifth rule). The apb_clk side reads the fab_clk side as not ready while ``STATUS`` bit 4 reads 1 or
  that register reads 0, through two apb_clk flip-flops of its own without reset, so it changes two
  apb_clk edges after either input. Neither crossing raises its request while the fab_clk side reads
  not ready.
* The apb_clk reset raises a hold on every apb_clk edge on which the apb_clk domain is in reset. Once
  the domain has left reset, the hold falls on the first apb_clk edge on which the apb_clk side reads
  the fab_clk side not ready. Neither crossing raises its request while the hold is up. The fab_clk
  side reads the hold through two fab_clk flip-flops of its own without reset. Unless the fab_clk side
  already reads not ready for another reason, the hold therefore falls only once fab_clk has run after
  the reset.

A request that falls while fab_clk stands still, at a reset of either domain, therefore does not rise
again before fab_clk has run and sampled it low.

So the snapshot never loads while it can be copied, provided that fab_clk, after any stop, runs for at
least three cycles at its period before it stops again. After an apb_clk reset, ``STATUS`` bits 2:0
and 9:5, ``LOAD_ERRORS`` and ``LOAD_WORDS`` read 0 until a snapshot taken for a request raised after
the reset has been copied, which with fab_clk stopped waits until fab_clk runs. After a fab_clk reset
the copy is refreshed by a snapshot taken after the reset in the first handshake that finds both
clocks running. In releases 1.0 to 2.5 the acknowledge's synchronizer is cleared by the apb_clk reset,
and the copy can take a snapshot from before the reset. Their fab_clk side also answers a request left
high across its own reset, and can then load the snapshot while the apb_clk side copies it. Release
2.6 lacks the readiness rule: if fab_clk stops before the fab_clk side has sampled the request low
after its reset, and the apb_clk side lowers and raises the request while fab_clk stands still, the
fab_clk side never answers and the copy is never refreshed again until a reset of either domain.

The sync error and ack error flags, the load error counter and the word counter are cleared only by a
fab_clk reset.

Resets
~~~~~~

Each domain's reset acts on its own domain alone. Neither resets the other.

.. list-table::
   :header-rows: 1

   * - Port
     - While ``fab_rst_n`` is low
     - While ``apb_rst_n`` is low
   * - ``cfg_ready``
     - 0 at once
     - unaffected
   * - ``cfg_reload``
     - 0 from the first edge
     - unaffected
   * - ``trk_*_out``
     - 0 from the first edge
     - unaffected
   * - ``pwr_fab_req``
     - 0 at once
     - unaffected
   * - ``apb_pready``
     - unaffected
     - 0 at once
   * - ``apb_prdata``, ``apb_pslverr``
     - unaffected (``STATUS`` bit 4 reads 1)
     - 0
   * - ``scan_out``
     - 0 while ``test_mode`` is low
     - 0 while ``test_mode`` is low

After ``fab_rst_n`` rises, the fab_clk domain leaves reset on the second edge (two-stage
synchronizer). The controller is then in the state "after a fab_clk reset". The sequencer is unlocked,
the run request is 0, the counters and flags are 0 and every boundary register is 0. The tiles are held
in reset until the wake sequence.

While the fab_clk domain is in reset, as seen by the apb_clk side through a synchronizer that asserts
at once, ``STATUS`` bit 4 reads 1 and a write to ``CMD`` fails. The status copy keeps values from
before the reset until the first snapshot taken after it is copied. A handshake under way when the
reset is asserted can still complete, with a snapshot taken before the reset.

Commands across a fab_clk reset. A command pending when the fab_clk reset is asserted is dropped,
whatever the order in which the two clocks run. It is never applied after the reset, and the power
state after the reset is that of the table's first row, which the reset itself sets. Three rules make
this so:

* The apb_clk side's view of the fab_clk reset (``STATUS`` bit 4) asserts at once, with no apb_clk
  edge, and is released only on the second apb_clk edge after the fab_clk domain has left reset. So
  the first apb_clk edge after the fab_clk reset is asserted always sees bit 4 high, however long
  apb_clk was stopped.
* On every apb_clk edge that sees bit 4 high, a request that is still up falls. A request that falls
  on an edge before which its acknowledge had not passed the apb_clk side's synchronizer sets the
  command dropped flag (``STATUS`` bit 10) on the next edge. The flag is cleared by the next ``CMD``
  write that does not fail, at the end of its access cycle, and by an apb_clk reset. Command pending
  (bit 3) falls with the request, but an acknowledge that was on its way raises it again while it
  passes the synchronizer, so bit 3 can read 0, then 1 for up to two cycles. It is 0 from the third
  apb_clk edge after the request falls, or from the edge on which bit 4 falls if that is earlier, so
  no new command is accepted while it is 1.
* The fab_clk side leaves its reset with its request synchronizer reading high, and takes a request
  only after it has sampled the request low. A request that is still up when the fab_clk domain
  leaves reset is therefore not taken, and is never acknowledged. No acknowledge is needed: the
  apb_clk side ends the handshake itself by the second rule. From release 2.7 the next request rises
  only once the fab_clk side reads ready (section APB slave, Status crossing), so the fab_clk side has
  sampled the low before it, whenever fab_clk runs.

Bit 10 therefore means that the fab_clk reset was seen before the command's acknowledge came back.
Whatever the command did before the reset, the reset puts the controller in the table's first row.

Release 1.0 lacks the flag and the third rule: its request synchronizer leaves reset reading low, so
with apb_clk stopped from the write until after the fab_clk domain leaves reset, the command is taken
and applied when the wake ends.

The outcomes, for a ``CMD`` write ``W`` that does not fail, the fall and rise of ``fab_rst_n`` (``R``,
``F``) and the wake (the controller reaching on):

.. list-table::
   :header-rows: 1

   * - Order
     - Outcome
   * - ``W``, then ``R``, apb_clk running
     - The request falls on the first apb_clk edge after ``R`` and bit 10 is set on the next. Bit 3
       falls within two more edges. The fab_clk side, reset, takes nothing after the reset.
   * - ``W``, apb_clk stopped from the write, ``R``, apb_clk restarts before ``F``
     - As above, from the first apb_clk edge after the restart. The fab_clk side leaves reset with the
       request already low, samples it low and is ready for the next command.
   * - ``W``, apb_clk stopped, ``R``, ``F``, apb_clk restarts before the wake ends
     - The fab_clk side leaves reset with the request high and does not take it. The controller runs its
       sequence from the first row. The first apb_clk edge lowers the request and the second sets bit
       10; the fab_clk side samples the low two fab_clk edges after the first, or, if fab_clk is
       stopped then, two edges after it runs again.
   * - ``W``, apb_clk stopped, ``R``, ``F``, the wake ends, then apb_clk restarts
     - As the row above; the power state stays on, and the dropped command (standby, say) is never
       applied.
   * - An apb_clk reset meets the dropped command, before or after ``R`` and with apb_clk running or
       stopped
     - The request falls at once with the reset, and bit 10 reads 0 after it: the apb_clk reset clears
       the flag, whether it was set before the reset or not. The fab_clk side takes nothing.
   * - A ``CMD`` write in the first access cycle after the fab_clk reset ends
     - It fails while bit 4 reads 1, up to the second apb_clk edge after the fab_clk domain has left
       reset (the second fab_clk edge after ``F``). The first write whose access cycle ends after that
       is accepted and clears bit 10. Its request rises once the fab_clk side reads ready, that is,
       once it has sampled the request low since the reset, so it is taken and applied once, however
       long fab_clk stands still in between. A command that arrives before the wake ends waits and is
       applied when the sequence ends in on, as the power-state section says.
   * - A ``CMD`` write in the first access cycle after the apb_clk reset ends
     - With fab_clk running it is accepted, unless the fab_clk domain is in reset. The request was low
       from the apb_clk reset to this write, for at least two apb_clk cycles, so the fab_clk side has
       dropped any acknowledge of an older command and takes the new request. With fab_clk stopped
       while an acknowledge is high, release 2.2 refuses it (``apb_pslverr``, bit 3 reads 1) until
       fab_clk runs and the acknowledge falls; releases 1.1 to 2.1 accept it, and the stale acknowledge
       can pass back and end the new request's handshake unapplied, with bit 10 at 0 (R11-5).

Where the order is free. A ``W`` whose access cycle ends as the view of the fab_clk reset asserts
either fails (``apb_pslverr`` high, bit 10 unchanged) or is accepted and then dropped (bit 10 set),
depending on the phase of the two clocks. Because the view asserts without a clock edge, a ``W`` whose
access edge falls inside a flip-flop's setup window of that assertion can also complete without error
while its request never rises. Bit 10 then stays 0, and the reset puts the controller in its first row
as for any dropped command. A command whose acknowledge had passed back before the edge that lowers
the request is not counted as dropped. One whose acknowledge had not, even if the fab_clk side applied
it long before ``R`` while apb_clk was stopped, is counted as dropped. An apb_clk reset close to ``R``
may come before or after the edge that sets bit 10; after the apb_clk reset the flag reads 0 either
way.

The copy behind ``STATUS`` bits 0 to 2 and 5 to 9, ``LOAD_ERRORS`` and ``LOAD_WORDS`` is refreshed by
its own handshake, so the first read after bit 4 falls can still return values from before the reset.
With fab_clk running, the first snapshot taken after the reset is copied within 12 apb_clk cycles of
bit 4 falling, so software that needs the values after the reset waits that long before it reads.

These rules need fab_clk to run while ``fab_rst_n`` is low and for at least 8 cycles after the fab_clk
domain leaves reset, and apb_clk at its specified period of 4 ns or longer. In releases 1.1 to 2.6 the
apb_clk side raises a new request without knowing that the fab_clk side has sampled the old one low.
With fab_clk stopped after the reset, before it has sampled the low, a command written afterwards is
then never taken, and stays pending, with every later ``CMD`` write failing, until a fab_clk or
apb_clk reset. Release 1.0 applied such a command. From release 2.7 the command waits, pending, until
fab_clk runs, and is then applied once.

After ``apb_rst_n`` rises, the apb_clk domain leaves reset on the second apb_clk edge. The status copy
then reads 0 until a snapshot taken for a request raised after the reset arrives (Status crossing).
An apb_clk reset during a pending command lowers the request at once. A command that the fab_clk side
has already applied stays applied. A command that has not been applied yet, because its request is
still in the synchronizer or because it waits for a power sequence to end, is dropped. One whose
request the fab_clk side has taken in when fab_clk stops can instead be applied, with its own command,
once fab_clk runs again. Which of these happens when the reset meets a command in flight depends on the
phase of the two clocks and is free. A command is never applied twice, and never applied that no write
made.

A ``CMD`` write after the reset is accepted as the table below says, and its request waits, held,
until the hold has fallen and the fab_clk side reads ready (Status crossing, fifth rule). Until the
hold falls, the command that the fab_clk side reads stays that of the last write before the reset, and
an acknowledge that passes the apb_clk side's synchronizer ends no command, since it can only answer a
request from before the reset. In releases 2.2 to 2.7 the request rises at once, or in release 2.7 once
the fab_clk side reads ready, which an apb_clk reset leaves unchanged. With fab_clk stopped
just after its side took in a request that the reset lowered, the fab_clk side then applies that
request with the new command when fab_clk runs, lowers its acknowledge after one cycle, and applies the
new command a second time, which can be a whole power sequence later.

Commands across an apb_clk reset. From release 2.2 the apb_clk side's synchronizer of the command
acknowledge has no reset, and it goes on sampling the acknowledge through an apb_clk reset. Command
pending (bit 3) is the request or the synchronized acknowledge, so after the reset it shows whether the
fab_clk side still holds an acknowledge high:

.. list-table::
   :header-rows: 1

   * - Case
     - Bit 3 in the first access cycle after the apb_clk reset
     - A ``CMD`` write in that cycle
   * - fab_clk running
     - 0, as in release 2.1
     - Accepted, and applied once the hold has fallen and the fab_clk side reads ready again
   * - fab_clk stopped, no acknowledge high
     - 0
     - Accepted, and applied once fab_clk has run, the hold has fallen and the fab_clk side reads ready
       again
   * - fab_clk stopped, an acknowledge left high
     - 1
     - Ends with ``apb_pslverr``, as does every ``CMD`` write until bit 3 falls

With fab_clk running the request falls with the reset, the fab_clk side samples the fall within three
fab_clk edges and lowers its acknowledge (2.5 ns at 0.833 ns), and the synchronizer reads it low by
the first apb_clk edge after the reset ends. With fab_clk stopped the acknowledge stays high. Once
fab_clk runs again the acknowledge falls within three fab_clk edges, and bit 3 falls on the second
apb_clk edge after that, so within two apb_clk periods and three fab_clk cycles of the restart
(10.5 ns). The next ``CMD`` write is then taken and applied, and bit 10 reads 0 throughout, since the
reset cleared it and no request fell unanswered.

This needs ``apb_rst_n`` low for at least one apb_clk period (4 ns). A shorter pulse that starts while
an acknowledge is high can let the synchronizer's first stage sample the acknowledge before it falls
and carry it into the first access cycle, so that bit 3 reads 1 there and a ``CMD`` write ends with
``apb_pslverr``. If the command was applied just after that sample and fab_clk then stops, the same
window loses a command as R11-5 did. Such pulses are outside the contract; no change of the metal
layers alone can serve them.

At power-up both clocks must run while the resets are low (Integration notes, Reset and power-up). With fab_clk
stopped from power-up, the fab_clk side's acknowledge is unknown until its first fab_clk edge in reset,
and so is bit 3. From release 2.7 the readiness register is unknown until then too, and from release
2.8 the hold's two fab_clk flip-flops until fab_clk has run two edges after the hold is set.

1.2 GHz grade
~~~~~~~~~~~~~

The 1.2 GHz grade (release 2.0) runs fab_clk at 0.833 ns and behaves at its ports as release 1.1,
except that the quiet wait after a fab_clk reset is ``QUIET_CYCLES`` = 1,117 cycles, so that it lasts as
long as in release 1.1 (section Power-state control). ``ID`` reads the same as in release 1.1. Every
bound above that is given in ns, or in fab_clk cycles that stand for a time, reads as follows in the
grade. All other cycle counts are the same in both grades.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Bound
     - 1.1 GHz grade
     - 1.2 GHz grade
   * - tile hop (section Tile, Ports), sender and receiver parts
     - 882 ps, 200 and 682 ps
     - 806 ps, 200 and 606 ps
   * - tile hop minimum, each side
     - 25 ps
     - 25 ps
   * - track port budget, and fab_clk skew between neighbouring clusters
     - 360 ps, and 160 ps at SS and 65 ps at FF
     - 360 ps, and 160 ps at SS and 65 ps at FF
   * - quiet wait after a fab_clk reset (``QUIET_CYCLES``)
     - 1,024 cycles, about 931 ns
     - 1,117 cycles, about 931 ns
   * - ``pwr_fab_req`` high, with ``fab_rst_n`` first sampled high at the end of cycle ``t0``
     - cycle ``t0+1026``
     - cycle ``t0+1119``
   * - regulator's longest response
     - 0.91 us, 1,000 cycles
     - 0.91 us, about 1,092 cycles
   * - request low before a write after a fab_clk reset is accepted (section Resets)
     - two apb_clk cycles, at least 8 fab_clk cycles (8.8)
     - two apb_clk cycles, at least 9 fab_clk cycles (9.6)
   * - fab_clk running after the fab_clk domain leaves reset
     - at least 8 cycles (7.3 ns)
     - at least 8 cycles (6.7 ns)
   * - first snapshot copied after bit 4 falls
     - within 12 apb_clk cycles
     - within 12 apb_clk cycles
   * - apb_clk period
     - 4 ns or longer
     - 4 ns or longer

In releases 1.1 to 2.6 the fab_clk side needs the request low for 8 of its cycles before it has
sampled it low, which two apb_clk cycles give in both grades (8.8 and 9.6 cycles). From release 2.7 the
request rises only after that sample, whatever the two periods.

Scan
~~~~

.. list-table::
   :header-rows: 1

   * - Chain
     - Contents
     - Clock
   * - 0 to 7
     - chain ``4r + c`` is tile ``u_tile_r_c`` alone, out through a clamp
     - fab_clk
   * - 8
     - always-on logic on fab_clk
     - fab_clk
   * - 9
     - always-on logic on apb_clk
     - apb_clk

Reset synchronizers and the power controller's output flip-flops are not scanned. In test mode the
clamps are open, so the tile chains reach ``scan_out``. While ``test_mode`` is low every ``scan_out``
bit is 0.
