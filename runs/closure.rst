Closure on the frozen design
============================

The frozen design was closed again on the limits of the RTL freeze, which add the outline as a goal
(5,081 um2 for the tile, 60,000 um2 for the cluster), after a review of the signed-off layouts of commit
3d71066. Both levels were rebuilt from synthesis and judged by whole sign-off runs on the tree of commit
b8c1ddb, the tile first and then the cluster, each with ``--record``. Both end in SIGNOFF PASS. The
"before" figures are those of the sign-off run of 3d71066 and, for the hold buffers by path group, of a
build of commit 67f793f (the same tile, and the cluster with the ten scan chains).

Hold buffers in the tile
------------------------

Of the tile's 1,356 hold buffers, 1,301 sat between one scan flip-flop's output and the next one's scan
input, and none on a track. The chain joined flip-flops by place alone, so most links crossed from one
clock-gate branch to another, and the tree balances those branches only to about 20 ps. Counted by the
driver and the sink pin of each hold buffer's chain in the routed DEF of 67f793f:

.. code-block:: text

      1297 SDFHx1/QN to SDFHx1/SI
        48 AND2x2/Y to SDFHx1/D

The stitch now takes the flip-flops behind one clock gate in a row, at the place of their gate's centre,
so a chain crosses between branches about 576 times instead of at nearly every link. The remaining 55
functional hold buffers sit on the write port and pointer inputs from the spine, whose minimum input
delay is 0. The track inputs need none: their hold slack is 55 ps at FF even with a minimum of 0.

The hop's minimum is split like its maximum, so that the tile's constraints say what the flat timing
checks. A track output changes at least 43 ps after the tile's mean clock arrival at FF (track register
and output buffer, by the flow's timing of the routed tile), and the split takes 25 ps of it, which
leaves 8 ps of output hold slack after the 10 ps of uncertainty. The tile's sign-off checks both sides
of the split.

Hold buffers at the top
-----------------------

At the top, 2,818 hold buffers sat between the track inputs and the incoming band registers, 548
between the outgoing band registers and the track outputs, and 118 between the stream inputs and the
loader. Their budgets count from the mean clock arrival of the top's registers with a minimum of 0, and
the band registers sit at the end of a tree as deep as the tiles' (about 270 ps at FF), so the 5% derates
open about 27 ps between the reference register's early arrival and a band register's late one:

.. code-block:: text

    0.00  244.73 v input external delay          (reference register, early)
   11.40  257.08 v input1932/Y (BUFx2_ASAP7_75t_R)
   11.94  269.02 v _09739_/Y (AND2x2_ASAP7_75t_R)
          272.72 ^ ...incoming[1]$_DFF_P_/CLK     (band register, late)
   10.00  282.72   clock uncertainty
    1.64  284.36   library hold time
         -15.32   slack (VIOLATED)

Each track and stream input's port buffer is now the kit's HB4xp67 delay cell, about 40 ps at FF,
which serves the input's whole fan-out in place of a chain of three or four hold buffers. The north and
south outputs, which see only the neighbour's port buffer, leave through the same cell. The east and
west outputs get their delay from the 50 um channel, now part of their load. About two buffers an input
are still added by the routed repair's 5 ps margin, since the delay cell leaves a few picoseconds at
most over the requirement on the inputs whose band registers come latest.

.. list-table::
   :header-rows: 1

   * - Path group
     - Before
     - After
   * - tile: scan links
     - 1,301
     - 144
   * - tile: write port and pointer inputs
     - 55
     - 55
   * - top: track inputs to band registers
     - 2,818
     - 1,378
   * - top: band registers to track outputs
     - 548
     - 0
   * - top: stream inputs to loader
     - 118
     - 5
   * - top: scan links and others
     - 62
     - 80
   * - tile, total
     - 1,356
     - 199
   * - top, total
     - 3,546
     - 1,463

The counts by group come from ``scripts/hold_groups.py``, run on each level's final DEF, which follows
every hold buffer's chain to the register pin or port that it serves.

Trials
------

Each idea was judged on a trial run of the flow to GDS, with the flow's own timing, before the sign-off
runs. The cluster trials ran on the tile of the build before the closure, the later ones on the closed
tile.

.. list-table::
   :header-rows: 1

   * - Trial
     - Top hold buffers
     - Outcome
   * - delay cells as the port buffers of the track and stream inputs
     - 479 after placement repair
     - kept; the north and south outputs still took 175 in the routed repair
   * - the same cells on the north and south outputs too
     - 711 routed
     - kept (commit 5d13519)
   * - the same, on the closed tile
     - 1,651 routed
     - the reference register moved about 20 ps earlier against the band registers
   * - band clock gates fixed at ICGx8DC
     - 1,385 routed
     - not kept: the library hold time fell by 5 ps, but the deeper tree took it back
   * - hold repair allowed the delay cells (HB1xp67 to HB4xp67)
     - 1,848 routed
     - not kept: the repair chose the weakest cell, mostly HB1xp67

Loads and drivers by edge
-------------------------

The two-cluster boundary check measured 9.9 to 10.8 fF on the east and west outputs and 0.5 to 1.4 fF
on the north and south ones. The constraints take 11.0 and 1.5 fF for setup, slew and capacitance, and
9.5 and 0.4 fF for hold, and the east and west inputs carry the channel's 9.5 fF on their driver. A first
setting of 10.5 and 1.1 fF, from the views of the build before the delay cells, was below what the
check then measured, and was raised before the runs below.

The sign-off command takes one driver for every input, the specification's BUFx2. A run with the north
and south inputs driven by the neighbour's HB4xp67 failed its ``sdc`` check:

.. code-block:: text

    fail driver/func: trk_n_in[0], trk_n_in[100], trk_n_in[101] and 509 more: driven by
    HB4xp67_ASAP7_75t_R, and the specification has BUFx2_ASAP7_75t_R

The constraints keep BUFx2, which is stronger and so the more pessimistic for hold, and the
two-cluster boundary check times the real driver.

A first pair of sign-off runs on the tree of commit b8b96cd passed at both levels, with the first load
setting. Its boundary check measured the larger loads, so the constraints were raised and both levels
were run again on the tree of commit b8c1ddb. Those are the figures below.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile before
     - Tile after
     - Cluster before
     - Cluster after
   * - setup slack, SS (ps)
     - +32.7
     - +36.2
     - +119.6
     - +63.4
   * - hold slack, SS and FF (ps)
     - +9.8
     - +13.4
     - +10.3
     - +9.4
   * - placed cells (top cells at the cluster)
     - 13,296
     - 12,193
     - 12,288
     - 11,139
   * - cell area (um2)
     - 2,766.3
     - 2,687.5
     - 1,621.7
     - 1,514.2
   * - workload power at TT (mW)
     - 3.26
     - 3.22
     - 32.3
     - 31.0
   * - static IR drop (%)
     - 0.21
     - VDD 0.19%, VSS 0.14%
     - 0.40
     - VDD_FAB 0.71%, VDD_AON 0.39%, VSS 0.76%
   * - mutants caught, all and control
     - 29 and 20 of 30 and 20
     - 29 of 30 (one more proved equivalent), 20 of 20
     - 29 and 19 of 30 and 20
     - 29 of 30, 20 of 20
   * - verdict
     - PASS, 27 checks
     - PASS, 27 checks
     - PASS, 29 checks
     - PASS, 29 checks

Not done or still open
----------------------

The top still carries about 1,463 hold buffers. Fewer would need a shallower tree to the band
registers or the incoming band registers clocked ahead of the others, which share their clock gates
with the outgoing ones. Neither was tried.
