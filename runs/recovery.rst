Release 2.3: the top's hold buffers recovered at their cause
============================================================

Release 2.3 lays out the cluster top afresh from release 2.2's RTL with the band's incoming clock gates
and ``ID`` 0x03, over release 2.1's tile (Specification, section Release 2.3). The figures below come
from the sign-off run with ``--record`` of ``signoff/cluster_recovery.toml`` (run ``recovery-record``,
on the layout of 32cb992, record written in 230cd34) and from ``make VARIANT=recovery grade-checks
recovery-checks`` on the same layout (run ``recovery-checks``, and the release run ``release-2.3`` on
4365e32), unless another run is named. Release 2.2's figures are those of its record run, and the cause
is read from release 2.1's routed top by ``make recovery-cause``.

Cause
-----

Release 2.1's top has 1,400 hold buffers: 1,232 on the track inputs, 53 on the stream inputs, 94 on
scan links and 21 elsewhere. With every buffer of its path taken out, the worst track input
(``trk_n_in[249]``) is at -2.6 ps at FF, 7.6 ps short of the repair's 5 ps margin, and 319 track inputs
are under the margin. One buffer of about 13 ps covers each of them, so about 319 buffers would have
done, against 1,232 placed (1,234 counted along the inputs' paths: 552 by the placement repair, 682 by
the routed repair). At SS no input is below +26.7 ps. Two things put the rest in:

* The incoming registers of the latest segments (``u_band_north[3]``, ``u_band_east[0]``,
  ``u_band_west[1]``) arrive 3 to 6 ps after the mean at FF, and each picosecond costs their inputs
  about a picosecond of slack.
* The repair pads ends that already meet its margin narrowly. The routed repair of release 2.1 found
  three ends under the margin and inserted 796 buffers, among them one on every east and west input,
  which have at least +14 ps without any.

.. code-block:: text

    2.1 track: worst without buffers trk_n_in[249] at -2.63 ps FF, 7.63 ps short of the margin; the buffers
    add 13.17 ps each at FF on average, so about 319 would bring every input to the margin, against 1234 placed

The same run explains release 2.1's other two open figures. The top's fab_clk insertion delay grew by
42 ps at SS over release 2.0 across the whole tree (the root buffer 18.7 um from the port, a smaller
second level with more wire, a third-level BUFx8 and one more level in the register subtrees), with the
tiles' chains following; the tree builder had 52 more ungated sinks, the fab_clk spares, but a tree built
without them was not tried. The flat hold of +7.5 ps at FF is the apb_clk scan input ``scan_in[9]`` into
the apb spare flip-flop, not a track input; the track inputs' own flat hold went from +23.4 to +15.9 ps.

What was built
--------------

* Each band segment's incoming registers have a clock gate of their own with the outgoing gates' enable
  (``recovery/rtl.patch``), and ``ID`` reads 0x03 (``recovery/id.patch``, ``recovery/tb.patch``).
* After the tree is built, each segment's incoming gate moves up its own branch to the buffer input that
  brings its registers nearest 12 ps ahead of the mean at FF (``flow/recovery/band.tcl``); eight gates
  moved one level (14.8 to 22.7 ps at FF), four stayed. The tiles' chains are sized against the incoming
  registers as well as the outgoing ones.
* Chain 8 is stitched by clock gate, each segment's outgoing registers before its incoming ones.
* Hold repair keeps its 5 ps margin but pads no end that meets it, and it times the tiles' checks with
  25 ps of hold uncertainty at their clock pins.

.. code-block:: text

    band offset: mean fab_clk arrival at FF 241.0 ps
    band offset u_band_north[3]: incoming 4.5 ps after the mean, -1.6 ps ahead of outgoing, gate moved up 20.1 ps for 16.5 ps wanted
    band offset u_band_south[0]: incoming -5.8 ps after the mean, -1.7 ps ahead of outgoing, gate moved up 0.0 ps for 6.2 ps wanted

Layouts tried
-------------

Every layout was judged at the final stage with the flow's own timing and the band's arrivals, which took
about a minute each, before the sign-off.

.. list-table::
   :header-rows: 1
   :widths: 46 14 40

   * - Layout
     - Hold buffers
     - Result
   * - incoming gates of their own, no offset, chain 8 by place, release 2.2's repair
     - 2,553
     - 1,735 on scan links: the tour alternates incoming and outgoing registers on different gates
   * - offset 22 ps ahead of the outgoing registers at FF, chain 8 by gate
     - 756
     - window missed (outgoing 3.7 ps late, incoming 52.6 ps ahead at FF); 468 on track inputs, placed
       by the routed repair where the final timing needs none
   * - the same at 12 and 16 ps
     - 686, 618
     - window missed by 1 to 2 ps; the global route moved some segments by 10 to 20 ps against the tiles
   * - no padding past the margin, offset 0, 8 and 16 ps ahead of the outgoing registers
     - 252, 117, 103
     - 16 ps misses the window; 8 ps signed off (first sign-off run, 9e25eed), but ``u_band_north[3]``,
       the segment that lacked most, kept its gate and 67 of its inputs got buffers
   * - no padding, aim 4, 8 and 12 ps ahead of the mean at FF
     - 177, 51, 49
     - 8 ps reaches 50.0 ps of lead at FF; 12 ps signed off (second sign-off run, 361c395)
   * - the same at 12 ps, tiles' checks at 20 and 25 ps of hold uncertainty
     - 62, 87
     - flat hold of the scan inputs into the tiles -1.3 and +4.4 ps at FF (12 ps alone: -5.6 ps)

The tree builder's own way to build a latency into the tree (``-latency_as_skew`` with a latency set on
the incoming registers' clock pins) was tried once on the placement: it left those pins timed as ideal
and built 220 ps of skew, and was dropped.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Release 2.3
   * - verdict, cluster
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 29 checks, goals 5 of 5
   * - setup slack at SS, worst path
     - +63.8 ps, ``cfg_data`` input budget
     - +88.9 ps, ``cfg_valid`` to ``u_loader.word_valid``
   * - hold slack at FF, worst path
     - +7.1 ps
     - +3.9 ps, scan link from ``u_band_north[0]``'s last incoming register to the segment's run bit
   * - hold buffers at the top: track inputs, stream inputs, scan links, spine to tile, other, in all
     - 1,232, 53, 94, 9, 12, 1,400
     - 0, 0, 49, 38, 0, 87
   * - cells, cell area at the top (goal at most 1,465 um2)
     - 10,983, 1,521.9 um2
     - 9,828, 1,438.1 um2
   * - clock buffers and clock gates at the top
     - 201, 104
     - 294, 116
   * - wire length at the top
     - 77,899 um
     - 85,375 um
   * - workload power at TT, cluster (goal at most 34.27 mW)
     - 34.266 mW
     - 34.167 mW
   * - standby leakage of the top at TT
     - 6.12 uW
     - 5.25 uW
   * - mean fab_clk arrival at the top's registers, FF / TT / SS
     - 252 / - / 464 ps (release 2.1)
     - 218 / 287 / 407 ps

The power by part (``make VARIANT=recovery recovery-power-compare``, TT, the workload run):

.. code-block:: text

    workload power                               before      after     change       %    cells    cells
    clock network                                1.9301     2.2678     0.3378   +17.5      305      410
      buffers and inverters                      0.6782     0.8523     0.1741   +25.7      201      294
      clock gates                                0.1934     0.2031     0.0097    +5.0      104      116
      clock nets                                 1.0585     1.2124     0.1540   +14.5
    registers                                    2.5623     2.5703     0.0079    +0.3     2114     2114
    combinational logic                          1.4295     0.9858    -0.4437   -31.0   555065   556762
      hold buffers                               0.4290     0.0039    -0.4250   -99.1     1400       87
      port buffers                               0.3729     0.3797     0.0068    +1.8     1624     1624
      other logic                                0.6208     0.5954    -0.0254    -4.1     5506     5559
    tiles                                       28.3379    28.3379     0.0000    +0.0        8        8
    leakage of the top's cells                   0.0061     0.0053    -0.0009   -14.2
    total                                       34.2659    34.1671    -0.0989    -0.3

The hold buffers' 0.43 mW is gone, but the clock network costs 0.34 mW more. The twelve incoming gates
each drive a subtree of their own along their 64 registers (about six leaf buffers each), and the tree
has 93 more buffers and 15% more clock wire. The top's power falls by 0.10 mW, within the goal.

Band arrivals
-------------

``make VARIANT=recovery recovery-band-arrivals``, with each corner's extracted wires and the late
derates (ps). Offset is the outgoing less the incoming registers' mean arrival, ahead the top's mean less
the incoming registers' own.

.. code-block:: text

    mean arrival of the top's fab_clk registers, midway between early and late: 218.3 ps
    segment          tile               incoming        outgoing  tile registers  offset   ahead   reach     lag    lead
    u_band_north[0]  u_tile_0_0    214.7-217.9     231.8-236.5     242.3-260.8      15.6    14.7    46.1    -5.8    28.9
    u_band_north[1]  u_tile_0_1    230.3-233.1     230.3-238.7     254.0-272.4       1.0     0.9    42.1   -15.3    42.1
    u_band_north[2]  u_tile_0_2    230.1-231.7     229.6-254.5     257.7-276.2      15.4     1.7    46.1    -3.3    46.6
    u_band_north[3]  u_tile_0_3    239.4-242.9     249.4-253.8     262.1-280.6      10.6    -7.3    41.2    -8.3    31.2
    u_band_south[0]  u_tile_1_0    237.2-238.8     233.9-239.1     252.5-271.0      -2.1    -4.8    33.8   -13.4    37.1
    u_band_south[1]  u_tile_1_1    226.3-229.3     235.8-237.6     253.3-271.7       9.3     5.9    45.4   -15.7    35.9
    u_band_south[2]  u_tile_1_2    226.2-229.6     232.5-237.7     252.7-271.1       6.7     4.7    44.9   -15.0    38.6
    u_band_south[3]  u_tile_1_3    222.3-223.6     231.7-237.8     249.7-268.2      11.5     9.7    45.9   -11.9    36.5
    u_band_west[0]   u_tile_0_0    221.8-222.9     230.6-237.1     242.3-260.8       9.6     9.7    39.0    -5.3    30.1
    u_band_west[1]   u_tile_1_0    235.7-238.2     236.8-240.5     252.5-271.0       1.9    -3.8    35.3   -12.0    34.2
    u_band_east[0]   u_tile_0_3    237.3-238.8     245.9-249.0     262.1-280.6       8.6    -5.0    43.3   -13.2    34.7
    u_band_east[1]   u_tile_1_3    224.3-227.7     234.5-249.2     249.7-268.2      10.4     6.2    43.9    -0.5    33.6
    mean offset of the 12 segments: 8.2 ps (at least 5)
    PASS band arrivals fast: 12 segments within offset -5 to 41.7 ps, mean offset 5 ps, ahead within 41.7 ps, reach and lead 50 ps, lag 0

By branch, the late arrivals of the three kinds of registers span (ps):

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean of the top's registers
     - Incoming band registers
     - Outgoing band registers
     - Tiles' registers
   * - FF
     - 218.3
     - 214.7 to 242.9
     - 229.6 to 254.5
     - 242.3 to 280.6
   * - TT
     - 287.0
     - 282.5 to 315.2
     - 303.6 to 328.1
     - 320.3 to 366.3
   * - SS
     - 407.0
     - 399.7 to 448.9
     - 426.5 to 455.4
     - 457.4 to 518.3

The mean offset is 10.6 ps at TT and 14.9 ps at SS, the largest lead of an incoming register over its
tile 46.1 ps at FF and 96.1 ps at SS, and the outgoing registers' worst lag -0.5 ps (FF) and -11.3 ps
(SS). The offsets at the routed stage are not those aimed at with the placement's wires: the top's mean
came 23 ps earlier after routing while some moved gates did not, so ``u_band_north[3]`` and
``u_band_east[0]`` end 7 and 5 ps after the mean at FF although their gates moved. Their inputs still
need no buffer. Release 2.2's layout fails the check at every corner (mean offset 0.0).

Scan chain 8
------------

Chain 8 keeps its 1,992 flip-flops. Through the bands it now runs 750 links between outgoing registers,
748 between incoming registers and 12 from a segment's last outgoing register to its first incoming one,
and no link from an incoming to an outgoing register; release 2.2's chain had 590 of those. Between
segments the tour passes through the spine's and the band groups' own flip-flops. The shift-mode hold at
FF is +3.9 ps at worst in the sign-off, the same link as in functional mode (from ``u_band_north[0]``'s
last incoming register to the segment's run bit), and 49 hold buffers sit on scan links, 13 of them on
band links.

Views and the boundary
----------------------

Written with 7% derates, the views are pessimistic on every track and stream input at every corner
(``recovery-views-check``, worst view less sign-off in ps):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - SS
     - -1.3
     - -10.7
   * - TT
     - -0.3
     - -7.6
   * - FF
     - -0.6
     - -6.2

Release 2.2's views, without derates, are up to +44.2 ps optimistic on setup and +35.0 ps on hold at
SS, and fail 42 of the 52 items (``recovery-views-check-before``). Written at 5% the views of release
2.2's layout were still up to 6.6 ps optimistic, at 6% 0.4 ps, which set the 7%. The two-cluster check
on release 2.3's views with no reserve:

.. code-block:: text

    worst slack (ps)  corner  case                W->E      E->W      N->S      S->N
    setup             slow    clk_a early 160     530.9     197.4     461.3     116.5
    hold              slow    clk_a early 160      11.5     363.1      34.9     362.8
    hold              fast    clk_a late 65      144.1       9.1     146.6      21.6
      slow: 171.5 ps, set by hold W->E; bound 171 ps, 170 ps in steps of 5
      fast: 74.1 ps, set by hold E->W; bound 74 ps, 70 ps in steps of 5

Own checks
----------

``make VARIANT=recovery grade-checks`` ran release 2.2's checks on the new layout: floorplan and scan
targets, flat timing (func, standby and shift at SS and FF: register hold +5.6 ps, band to tile +51.1
ps, inputs +4.4 ps at ``trk_n_in[196]``, outputs setup +103.6 ps at SS), the gate-level benches and their faults, measured
targets, supplies, hand-off views, equivalence, the views against the layout and the abstract against
release 1.0's, 18 in all, the two boundary checks with the earlier reserve left out. ``make
VARIANT=recovery recovery-checks`` ran the 17 of release 2.3, listed in the Verification document,
section Release 2.3. In the working tree one failed: the hand-off equivalence's planted fault landed on
the gate of ``scan_out[1]``, the first AND2 of release 2.3's netlist, which the check leaves out, and
passed as equivalent. The plant now skips gates that drive a scan output (4365e32); earlier releases
keep their planted gate. On 4365e32 the release run passed all 18 and all 17 (runs/release.rst, section
Release 2.3).

What went unchecked
-------------------

* The clock arrivals move between the stages: the global route shifted some segments by 10 to 20 ps
  against their tiles, and the routed mean came 23 ps earlier than the placement's. This was not traced
  to its cause; the final band check is what holds.
* The views' 7% is an empirical margin from release 2.2's layout; release 2.3's own comparison leaves
  0.3 ps at TT on setup.
* The track inputs' flat hold at FF is +4.4 ps (release 2.2: +15.9 ps): the repair stops at its 5 ps
  margin in the flow's timing of the top, and flat timing of both levels reads a little less.
* The tiles' hold uncertainty of 25 ps was set from one path (``scan_in[4]`` into ``u_tile_1_0``); the
  flat check passes at +4.4 ps.
* Whether the fab_clk spares made release 2.1's tree 42 ps later was not tested.
* The standby leakage uses the workload's state probabilities, not the standby state.
* TT's window of 100 ps in the band check follows SS's; the Specification's Boundary skew gives FF and
  SS only.
