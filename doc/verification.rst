Verification
============

The cluster is verified by one testbench, ``cluster_tb``, which drives ``cluster`` and a reference model,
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
compared on the tile chains while the clamps are closed and on chain 2 while the fab_clk domain is in reset,
because a stitched netlist drives the chains at other times. Inputs change on the falling edge of their
clock, and the resets away from the edges of both clocks.

Each run also makes directed checks whose expected values are worked out from the interface by hand, for
example the cycle of the wake request after a fab_clk reset, the cycle at which ``cfg_ready`` rises after the
acknowledge, or the value that a known program puts on a track in a given D stage. A run prints
``BENCH PASS`` only when no output differed from the model and no directed check failed. A watchdog ends
every run.

Helpers
-------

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
     -
   * - ``+test=config +seed=1``
     - Multicast by row and column masks and empty masks. A pair write accepted at every phase of the user
       cycle, with the first D stage that uses it checked. Keep on context 0 after another program, once
       without a reset and once after a reset of the tiles. Stream errors of each kind counted exactly, the
       upper word of the last pair at an odd count, counters read while they count, failed transfers.
     - DR-5, DR-7
   * - ``+test=sync +seed=2``
     - Outputs looped back to the inputs as a neighbouring cluster would take them, through six stops and
       runs (three stopping in the last three contexts), checked value by value against a model that never
       stops. A run at every phase of ``cfg_sync``. A sync pulse off the wrap while idle (relock) and while
       running (sync error). Standby and wake while the neighbours' data and ``cfg_sync`` go on.
     - DR-1, DR-6
   * - ``+test=resets +seed=3``
     - ``fab_rst_n`` alone and ``apb_rst_n`` alone in mid-traffic, after an even and an odd number of
       commands, with an access in the first cycle after each reset. Commands during the fab_clk reset and
       while one is pending. An apb_clk reset while the fab_clk side holds a command, and one before it has
       seen the request.
     - DR-4
   * - ``+test=power +seed=4``
     - Regulator glitching through the quiet wait, a standby and a wake. A wake waiting for the acknowledge
       to fall. A reload cut short by standby. The acknowledge dropped while on, then a wake. A silent
       regulator with a standby waiting behind the wake, dropped by a fab_clk reset shorter than an apb_clk
       cycle. Then a slow regulator (850 to 950 cycles): a fab_clk reset while waiting for the acknowledge
       to fall, another during the wake that follows, whose late acknowledge must be waited out, and a slow
       wake.
     - DR-2, DR-4

Every run reloads the tiles on ``cfg_reload`` after each wake, and the counters are read while they count
in ``config``.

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

The file list is ``tb/cluster_tb.f``. The testbench also passes with ``RTC_CONTEXTS`` defined as 7.
