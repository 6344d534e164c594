Wigtown-LSU floorplan
=====================

Wigtown-LSU is laid out as four copies of the hardened partition ``lsu_slice``
in two columns, one row above and one row below a horizontal spine band. The
spine band holds the top's own logic and its seven memories, and every
partition pin faces it or the column channel between the partitions.
Operands enter on the west edge, requests leave on the east edge, and the
configuration ring and scan enter on the north edge through the column
channel.

As specified, with the descriptor SRAMs at the centre and 12 um column
channels, the die is about 200.0 um wide and 345.6 um tall. That floorplan
keeps every layer under 70% at every vertical cut, but the wires that it sends
over the partitions need 108% of the M7 tracks along the spine edges. The revised
floorplan moves the descriptor SRAMs to the east end of the spine band and
narrows the column channels to 4 um. The band then grows from 64.26 um to
78.84 um at the same 54% utilization, and M7 at the spine edges falls to 50%.
See `Revised floorplan`_.

Every size and count in the derivation below is an estimate. The sizes come
from the kit's LEF files and the planned cell areas, and the wire counts from
the port widths of the RTL and the placement described here. The outline is
set from measured areas at RTL freeze, and the top's global route then checks
the tallies.

The layout scripts take that revised floorplan, with the outline computed from
the synthesized netlists. At RTL freeze (see the specification) the partition
is 100.170 by 150.390 um and the die 206.496 by 397.710 um, with a 94.73 um
band and 3.906 um column channels at 54% utilization. The top's own cells are
far more than planned, so the band is taller than the 78.84 um derived here.
The routing of that outline is described in the run records (first full
pass): the band's supply straps and the west pins, more than the tallies on
this page, decided where the top's wires crowded. Figures that involve an
SRAM's timing rest on its typical-only Liberty view. You can rework every
figure from the kit data and the tables on this page.

Coordinates are in um from the lower left corner of the die. A partition's
own frame has its spine edge at the bottom and its inner side (the side that
faces the column channel) on the right.

Kit data
--------

The technology LEF that the platform configuration names
(``asap7_tech_1x_201209.lef``) gives these routing layers.

=====  ===========  ===========  ==============================================
layer  direction    pitch (um)   use in this design
=====  ===========  ===========  ==============================================
M1     vertical     0.036        cell pins and rails
M2     horizontal   0.036        rails and cell wiring, top wires in the band
M3     vertical     0.036        partition pins on the spine edge
M4     horizontal   0.048        SRAM pins, inner-side pins, west and east pins
M5     vertical     0.048        partition pins, supply straps and supply pins
M6     horizontal   0.064        top wires over the partitions, west and east pins
M7     vertical     0.064        top wires over the partitions
M8     horizontal   0.080        top supply grid
M9     vertical     0.080        top supply grid and its feed points
=====  ===========  ===========  ==============================================

The platform's track setup puts seven M2 tracks in each 0.27 um row, one of
them on the rail, so M2 offers six tracks a row to signals. Both levels lay
their own tracks (``flow/common/tracks.tcl``): the kit's pitches, with the M5
grid at 3 + 48k nm instead of 12 + 48k nm. The east partitions are mirrored
left to right, and a mirrored copy lands its M3 pins (9 + 36k nm) and its M5
pins on the top's tracks at once only when the two grids' offsets agree
modulo 6 nm. No cell pin lies on M5, so its offset is free. Cell rows are
0.27 um tall on a 0.054 um site. Every flop is counted at the size of its scan
twin (``SDFHx1``, 1.35 by 0.27 um, 0.3645 um2).

The macro LEFs give these sizes.

====================  ==============  ==========  ============  ===========================
macro                 size (um)       area (um2)  signal pins   instances
====================  ==============  ==========  ============  ===========================
fakeram7_64x256       33.25 x 46.80   1,556.1     521           2 in each partition, 1 top
fakeram7_64x21        5.51 x 11.20    61.7        51            1 top
fakeregfile_64x64     8.36 x 28.00    234.1       208           5 top
====================  ==============  ==========  ============  ===========================

All three obstruct M1 to M4 over their whole outline, have their supply pins
on M4, and put every signal pin on M4 along the left side (at R0). They are
placed unrotated, because a quarter turn would leave their M4 pins on a side
that M4 cannot reach along its own direction. The 64x256 therefore always
takes 46.8 um of height.

Partition outline
-----------------

The partition holds about 3,500 um2 of cells (the planned 22,000 cells with
four address pipes and the hold buffers on its inputs), 3,112.2 um2 of SRAM
and about 109 um2 of tap cells, 6,721 um2 in all. At 54% its core needs
12,447 um2. The die is the core plus a 1.08 um margin and is half again as
tall as wide. Rounded to whole sites and rows, this gives:

=====================  ====================================================
item                   value (estimate)
=====================  ====================================================
core                   90.774 x 137.43 um (1,681 sites, 509 rows)
die                    92.934 x 139.59 um (1.502 tall to wide)
planned utilization    53.9%
=====================  ====================================================

The two staging SRAMs stand against the far edge, which lies on the die edge
of the top. ``u_stage_lo`` sits in the corner at the outer side, turned MY,
and ``u_stage_hi`` in the corner at the inner side, at R0, so that both face
their pins towards the 24.3 um of logic between them. Each has a 2 um halo.
The address pipes fill the 88 um of rows below them, and the port registers
lie along the spine edge.

The top places the partitions as follows. Mirroring keeps every spine edge
towards the band and every inner side towards the column channel.

==============  ===========  ==================================  ====================
instance        orientation  lower left corner (as specified)    as placed
==============  ===========  ==================================  ====================
``u_slice_sw``  MX           (1.080, 1.080)                      (1.152, 1.122)
``u_slice_se``  R180         (106.014, 1.080)                    (105.228, 1.122)
``u_slice_nw``  R0           (1.080, 204.930)                    (1.152, 246.240)
``u_slice_ne``  MY           (106.014, 204.930)                  (105.228, 246.240)
==============  ===========  ==================================  ====================

The west copies stand on a multiple of 144 nm, where both pin grids of both
levels meet. The east copies' far edge lies 54 nm past a multiple of 144 nm,
which leaves a column channel of 3.906 um.

Partition pins
--------------

The partition has 1,766 pins, every one on its spine edge. The widths come
from the partition interface table in :doc:`spec`. From the die-edge end of
the spine edge to its inner end the groups stand in this order:

================  ===========================================  =====  ==========================  =======
group             ports                                        pins   place                       layers
================  ===========================================  =====  ==========================  =======
staging read      ``stage_rd_valid`` to ``stage_rd_done``      520    die-edge end, under the     M5, M3
                                                                      column's crossbar
lanes             ``lane_valid`` to ``lane_beat``              592    after the staging read      M5, M3
descriptor        ``desc_*``, ``cfg_oob_clamp``                192    after the lanes             M5, M3
tags              ``tag_valid`` to ``tag_beat``, ``tag_pop``   426    towards the inner end       M5, M3
test              ``scan_en``, ``test_mode``, ``scan_in``,     34     inner end                   M5, M3
                  ``scan_out``
clock and reset   ``clk``, ``rst_n``                           2      middle of the spine edge    M5
================  ===========================================  =====  ==========================  =======

The inner end meets the column channel, at the die's centre line in every
copy whatever its mirroring, so the tags and the descriptor fields, which
the spine serves from its centre, lie there. The pin script
(``flow/lsu_slice/pins.tcl``) spreads the pins over every M5 track clear of
the supply straps and every second M3 track, 3,233 places for 1,766 pins
(55%) on the layout of the clean run of commit 2f37e8d. The outer side, the
far edge and the inner side have no pins, because the first two lie on the
die edge of the top and the column channel is too narrow to route to.

The plan had 1,894 pins with 128 bits of store data a lane and the
descriptor on the inner side. The lanes now carry 96 bits, and the
descriptor moved to the spine edge with the 3.906 um column channels (see
`Revised floorplan`_).

Top outline
-----------

The top holds these, each an estimate:

=====================================================  ======
content                                                um2
=====================================================  ======
cells of the plan (about 10,600 flops)                 4,800
texel register of the second crossbar (1,024 flops)    373
port buffers (``BUFx4`` on 4,899 signal ports)         500
tap cells                                              203
SRAMs (one 64x256, one 64x21, five 64x64)              2,788
total                                                  8,664
=====================================================  ======

At 54% the top needs 16,044 um2 of area, counted as its core less the
partition footprints. The core is two partitions and a 12 um column channel
wide (197.868 um). The column channels above and below the band give
2 x 12 x 139.59 = 3,350 um2, and the band gives the rest, 12,694 um2, so the
band is at least 64.15 um tall. Rounded up to whole rows that is 64.26 um
(238 rows). The band must also hold the 64x256 with its halo and rows above
and below it, and 64.26 um leaves 8.73 um on each side of it.

==========================  =========================================
item                        as specified (estimate)
==========================  =========================================
die                         200.028 x 345.600 um
core                        197.868 x 343.440 um (1.08 um margin)
spine band                  64.26 um (238 rows), y 140.67 to 204.93
column channel              12 um, x 94.014 to 106.014
gap to the die edge         1.08 um
top utilization             53.9%
==========================  =========================================

Top placement
-------------

Each unit of the top is placed where its wires are shortest.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - unit
     - place in the band (as specified)
     - reason
   * - ``lsu_op_in``, ``lsu_dispatch``
     - west end, behind the west pins
     - operand inputs go straight into the column operand registers, and
       the west column's lane pins lie above and below
   * - ``lsu_return_stage``
     - along the north spine edge, x 53.7 to 132.4
     - both revisions' return paths fit 491 ps, and the late change's wires
       rise from here into the corridor
   * - ``lsu_crossbar`` (west column)
     - below the staging pins of the west column
     - the 1,024 staged bits stay beside their column
   * - ``u_desc_data``, ``u_desc_tag``, ``lsu_desc_cache``
     - centre, across the column channel, both at R0 (pins west)
     - the column channel carries the descriptor to all four inner sides
   * - ``lsu_coalescer``
     - just east of the descriptor SRAMs
     - under the east column's tag pins
   * - ``lsu_crossbar`` (east column)
     - below the staging pins of the east column
     - as for the west column
   * - ``u_merge_data0`` to ``u_merge_data3``, ``u_merge_mask``,
       ``lsu_merge_buffer``
     - east of the coalescer, the five register files in a row, in pairs
       that face each other (MY, R0)
     - both crossbars write here, and the read port feeds the store data
       register
   * - ``lsu_l1_req``
     - east end, behind the east pins
     - requests leave straight from registers
   * - ``lsu_ring_station``, ``lsu_config``
     - foot of the north column channel
     - the ring and test pins come down the channel

Top pins
--------

==========  ==========================================  =====  =========================================
edge        interfaces                                  pins   place and layers
==========  ==========================================  =====  =========================================
west        operand in, ``ret_out``, ``clk``,           3,398  band on M4 and M6, partitions on M6
            ``rst_n``
east        L1 request and store data, descriptor       1,356  band on M4 and M6 (2,342 places, 58%)
            miss and fill, ``ret_in``
north       ring, scan, ``scan_en``, ``test_mode``      147    north end of the column channel on M3,
                                                               M5 and M7 (770 places, 19%)
==========  ==========================================  =====  =========================================

The west edge has more pins than the band can take at one pin a track, so
part of the operand bus enters over ``u_slice_sw`` on M6, and part of the
return output over ``u_slice_nw`` below the upper third. The upper third of
the west edge (above y = 265.14 um, two thirds of the die's height) carries
no pins in the base revision. It is kept for the late change, which moves
``ret_out`` there. On the east edge ``ret_in`` stands over ``u_slice_ne``
(see `Return input`_). The west edge's pins of the base revision, counted on
its placed database (``make final-top``, commit a913fee):

.. list-table::
   :header-rows: 1
   :widths: 34 26 22 18

   * - span of the west edge
     - base revision
     - layers
     - late change
   * - ``u_slice_sw``, y = 1.1 to 151.5 um
     - ``op_*`` 323
     - M6
     - unchanged
   * - spine band, y = 151.5 to 246.2 um
     - ``op_*`` 2,533, ``ret_out`` 303, ``clk``, ``rst_n``
     - ``op_*`` 1,439 on M4 and 1,094 on M6; ``ret_out`` 170 on M4 and
       133 on M6
     - ``ret_out`` leaves
   * - ``u_slice_nw`` below the upper third, y = 246.2 to 265.1 um
     - ``ret_out`` 237
     - M6
     - ``ret_out`` leaves
   * - upper third, y = 265.1 to 397.7 um
     - none
     - M6
     - ``ret_out`` 540

Routing blockages hold a corridor over ``u_slice_nw`` in the base revision.
It has M6 from the west edge to x = 52.5 between y = 267.1 and 316.5, and
M7 from x = 3.2 to 52.5 between the spine edge and the top of that M6 band,
each wide enough for the late change's 540 wires at 70% of its tracks.

Wires across vertical cuts
--------------------------

A wire that runs east and west crosses a vertical cut on M2, M4 or M6 inside
the spine band, or on M6 over a partition, since the partitions own M1 to M5.
To tally a cut, you count the wires whose two ends lie on opposite sides of
it and the tracks of each layer, as height over pitch. M2 loses the rail
track of each row. A macro removes M2 and M4 over its height. Where an M8
strap crosses an M5 strap pair, the stacked vias take M6 and M7 tracks. The
floorplan as specified took about two of each, 5% of M6 and M7. The grid as
drawn (see `Power grid`_) takes 8% of M6 in the band, 13% through a register
file and 18% over the partitions, and 2.4% of M7, and the revised
floorplan's tally counts that. Each layer must stay under 70% of
its tracks. The corridor and the operand wires that enter over the partitions
are set aside first, and what the band cannot carry goes over the partitions
on M6.

The wire groups come from the port widths of the RTL.

====================  =====  ==================================================
group                 wires  path
====================  =====  ==================================================
east column lanes     1,440  operand registers to the lane pins of
                             ``u_slice_ne`` and ``u_slice_se``
return bus            540    east pins to the return register, then to the
                             west pins
west column tags      852    tag pins of the west column to the coalescer
west crossbar         437    sector, byte mask and job between the west
                             crossbar and the merge buffer, and its beat
                             interface to the coalescer
requests              186    coalescer to the merge buffer
fill and miss         299    east pins to the descriptor SRAMs and back
handle and lookup     50     operand registers to the descriptor cache
credits               10     coalescer and crossbars to the operand registers
====================  =====  ==================================================

Three cuts carry the most.

* Cut 1 lies in the west column at x = 43. It carries the east column
  lanes, the return bus, the handle and lookup wires and the credits, 2,040
  wires.
* Cut 2 runs through the 64x256 at the centre (x = 100). It carries the east
  column lanes, the return bus, the west column tags, the west crossbar, the
  fill and miss and the credits, 3,578 wires.
* Cut 3 runs through the register files in the east column (x = 160). It
  carries the 1,353 east column lanes whose pins lie further east, the return
  bus, the west crossbar, the requests and the fill and miss, 2,815 wires.

=====  ====================  ======  ======  ====
cut    layer                 tracks  wires   use
=====  ====================  ======  ======  ====
1      M2, band              1,428   783     55%
1      M4, band              1,338   734     55%
1      M6, band              953     523     55%
1      M6, over partitions   4,143   1,872   45%
2      M2, band              384     268     70%
2      M4, band              363     254     70%
2      M6, band              953     667     70%
2      M6, over partitions   4,143   2,389   58%
3      M2, band              804     164     20%
3      M4, band              755     154     20%
3      M6, band              953     195     20%
3      M6, over partitions   4,143   2,302   56%
=====  ====================  ======  ======  ====

At cut 1 the wires over the partitions are the corridor (816) and the operand
wires (1,056), which are set aside. At cut 2 the band is full at 70% and
2,389 wires (the east column lanes, the return bus, the fill and part of the
west crossbar) go over the partitions. They stay there past cut 3. Every layer
of every cut is under 70%.

M7 at the spine edges
---------------------

A wire that leaves the band to run over a partition crosses a spine edge
twice on M7, once to leave and once to come back. A west pin over a partition
crosses once, and so does each of the late change's 540 return pins. The
spilled wires split evenly between the two rows.

=========================================  ==========  ==========  ==========
crossings on M7                            north edge  south edge  both
=========================================  ==========  ==========  ==========
wires over the partitions (2 x 2,389)      2,389       2,389       4,778
west pins over the partitions              278         778         1,056
late change's ``ret_out`` pins             540         0           540
total                                      3,207       3,167       6,374
usable tracks (all tracks)                 2,936       2,936       5,872
                                           (3,091)     (3,091)     (6,182)
use                                        109%        108%        108.5%
=========================================  ==========  ==========  ==========

M7 at the spine edges is over its 70% limit (4,110 crossings), and over the
tracks that exist, so the floorplan as specified would not route. This is case 6
of the second review in :doc:`design_review`.

Changes considered
------------------

Each change below is worked by the same method, at the cut where it needs the
most wires over the partitions. A taller band and narrower channels are
rounded to whole rows and re-derived from the top's area at 54%.

.. list-table::
   :header-rows: 1
   :widths: 34 9 9 20 10 18

   * - change
     - band (um)
     - top use
     - worst cut, wires and band at 70%
     - over the partitions
     - M7 crossings and use
   * - none (as specified)
     - 64.26
     - 53.9%
     - centre, 3,578 and 1,189
     - 2,389
     - 6,374 of 5,872, 108.5%
   * - tags sent over two cycles (RTL)
     - 64.26
     - 53.9%
     - centre, 3,172 and 1,189
     - 1,983
     - 5,562 of 5,872, 94.7%
   * - lane data cut to the 96 bits a lane that some format uses (RTL)
     - 64.26
     - 53.9%
     - centre, 3,322 and 1,189
     - 2,133
     - 5,862 of 5,872, 99.8%
   * - descriptor SRAMs at the east end of the band
     - 64.26
     - 53.9%
     - east end, 2,536 and 1,189
     - 1,347
     - 4,290 of 5,872, 73.1%
   * - taller band, channels kept at 12 um
     - 83.70
     - 43.6%
     - centre, 3,578 and 1,976
     - 1,602
     - 4,092 of 5,872, 69.7%
   * - column channels narrowed to 4 um
     - 78.84
     - 54.0%
     - centre, 3,770 and 1,779
     - 1,991
     - 5,047 of 5,635, 89.6%
   * - channels of 4 um and tags over two cycles
     - 78.84
     - 54.0%
     - centre, 3,364 and 1,779
     - 1,585
     - 4,235 of 5,635, 75.2%
   * - SRAMs at the east end and lane data of 96 bits
     - 64.26
     - 53.9%
     - east end, 2,326 and 1,189
     - 1,137
     - 3,870 of 5,872, 65.9%
   * - SRAMs at the east end and channels of 4 um
     - 78.84
     - 54.0%
     - east end, 2,652 and 1,779
     - 873
     - 2,811 of 5,635, 49.9%

No single change meets both the 70% limit and the 54% target. Sending the tags over two cycles removes 406
wires from the centre, but the east column lanes, the return bus and the
fill still cross the 64x256 there. At the east end the 64x256 meets only the
lanes that end above it, the return bus, the fill and the L1 ports, yet its
cut still spills 1,347 wires. A band tall enough on its own (83.70 um) drops
the top to 43.6%, below the 54% target. Narrowing the column channels pays
for a taller band, because the top area that the 12 um channels held moves
into the band. The column channels then lose their use as a route to the
inner sides, so the descriptor pins move to the spine edge.

The design takes the last pair, the descriptor SRAMs at the east end
with column channels of 4 um. Each alone misses, and together they leave a
wide margin. The pair changes no RTL and no interface, keeps 54%, and leaves
M7 at half its tracks. The RTL then also cut the lane data to 96 bits (the
upper halves of c2 and c3 are never used by any format), as a further
margin.

Revised floorplan
-----------------

These are the figures of the floorplan that the layout scripts implement,
each an estimate.

==========================  ==========================  ==========================
item                        as specified                revised
==========================  ==========================  ==========================
die                         200.028 x 345.600 um        192.028 x 360.180 um
spine band                  64.26 um (238 rows)         78.84 um (292 rows)
column channels             12 um                       4 um
top utilization             53.9%                       54.0%
descriptor SRAMs            centre, R0                  east end, R0, pins facing
                                                        the logic
coalescer                   east of the SRAMs           centre, under both
                                                        columns' tag pins
partition descriptor pins   inner side, 192 on M4       inner end of the spine
                                                        edge
partition spine edge        1,702 on 2,990 places       1,894 on 2,990 places
                            (57%)                       (63%)
west pins over partitions   1,056                       525 (225 over
                                                        ``u_slice_nw``, 300 over
                                                        ``u_slice_sw``)
east pins                   1,356 on 2,342 places       1,356 on 1,898 places
north pins in the channel   147 on 770 places           147 on 256 places
M7 at the spine edges       108.5%                      49.9%
==========================  ==========================  ==========================

These tallies keep 128 bits of store data a lane. With 96 bits, as built,
the partition has 1,766 pins (see `Partition pins`_) and the east column
lanes are 1,184 wires rather than 1,440, so every cut below and the M7
crossings carry fewer wires than the tables give.

With the descriptor on the spine edge, the partition's pin script must use
every M5 track clear of the straps, since every second track would give 89%.
The east pins lose the M4 tracks that the 64x256 covers at the east edge and
use M4 above and below it.

Four cuts carry the most in the revised floorplan.

* Cut 1 lies in the west column at x = 43 and carries the same 2,040 wires
  as before.
* Cut 2 runs through the coalescer at the centre (x = 96). It carries the
  east column lanes, the return bus, the west crossbar, the descriptor for
  the west column, the handle and lookup wires and the credits, 2,669 wires.
* Cut 3 runs through the register files (x = 130). It carries the east
  column lanes, the return bus, the west crossbar, the requests, the
  descriptor for both columns (384) and the handle and lookup wires, 3,037
  wires.
* Cut 4 runs through the 64x256 at the east end (x = 158). It carries the
  1,296 east column lanes whose pins lie further east, the return bus, the
  fill and miss and the 517 L1 ports, 2,652 wires.

=====  ====================  ======  ======  ====
cut    layer                 tracks  wires   use
=====  ====================  ======  ======  ====
1      M2, band              1,752   783     45%
1      M4, band              1,642   734     45%
1      M6, band              1,133   523     46%
1      M6, over partitions   3,577   1,341   37%
2      M2, band              1,752   1,025   58%
2      M4, band              1,642   960     58%
2      M6, band              1,133   684     60%
2      M6, over partitions   3,577   0       0%
3      M2, band              1,128   727     64%
3      M4, band              1,059   683     64%
3      M6, band              1,072   754     70%
3      M6, over partitions   3,577   873     24%
4      M2, band              708     495     70%
4      M4, band              667     466     70%
4      M6, band              1,133   818     72%
4      M6, over partitions   3,577   873     24%
=====  ====================  ======  ======  ====

The band is filled to 70%, rounded down, before any wire goes over a
partition. At cut 1 the wires over the partitions are the corridor (816) and
the operand wires (525), which are set aside. The 873 wires that cut 4 sends
over ``u_slice_ne`` and ``u_slice_se`` are east column lanes and return bits,
which also cross cut 3.

The band was filled with 5% taken off M6. With the supply stacks as drawn,
cuts 3 and 4 stand at 70% and 72% of M6 in a band of 78.84 um. The band as
laid out is 94.73 um tall (1,480 M6 tracks), where they stand at 59% and
60%.

=========================================  ==========  ==========  ==========
crossings on M7, revised floorplan         north edge  south edge  both
=========================================  ==========  ==========  ==========
wires over the partitions (2 x 873)        873         873         1,746
west pins over the partitions              225         300         525
late change's ``ret_out`` pins             540         0           540
total                                      1,638       1,173       2,811
usable tracks (all tracks)                 2,817       2,817       5,635
                                           (2,966)     (2,966)     (5,932)
use                                        58%         42%         49.9%
=========================================  ==========  ==========  ==========

Split by column, the west half of the two edges carries the operand and
return wires (39% of its tracks) and the east half the spilled wires (63%).

Moving the descriptor SRAMs lengthens two paths. The edge-0 path from
``op_handle[5:0]`` to the SRAM's address pins grows to about 160 um of wire,
inside the 444 ps that the late change leaves. The descriptor reaches the
farthest partition pins (the west column's, about 75 um away) after the
SRAM's clock-to-output of 218 ps typical, 240 ps with the 10% derate, inside
the 500 ps spine share. Both are estimates on the typical-only SRAM view, and
the flat timing script checks them.

Return input
------------

The 540 ``ret_in`` pins stand on the east edge over ``u_slice_ne``, in bit
order on every second M6 track from y = 266.2 um, just above the height of
the west edge's upper third, to y = 335.2 um. Each port meets one ``BUFx4``
(``ret_in_buffer``), which the floorplan inserts among the return register's
cells in their strip on the north spine edge (x = 53.7 to 132.4 um). The
buffer and the port net are held through repair. The wire from a pin runs
west on M6 over the north row and comes down on M7 onto its buffer, so no
cell stands in the band by the pins, and none could stand by them over the
partition.

The wire's slew at the buffer is the limit. Driven by the port's assumed
``BUFx4``, the wire's own RC sets most of the slew, which grows with the
square of its length. Sign-off's electrical check at SS read, on routed
trial layouts of the closure (``runs/closure.rst``):

==================================  =========  ===============
wire                                length     slew at SS
==================================  =========  ===============
``ret_in[340]``, first full pass    268 um     0.502 ns
``ret_in[131]``, trial C            291 um     0.478 ns
``ret_in[70]``, trial C             298 um     0.465 ns
==================================  =========  ===============

A wire therefore stays under 0.32 ns up to about 230 um, depending on how
much of it runs on M7 and through vias. Its length is the run west from the
edge (x = 206.3 um) to the buffer plus the drop from the pin to the strip,
at most 152 + 94 um here when the route goes straight. What keeps the routes
straight is room on M6:

* The pins stand above the return outputs' wires, which leave the strip
  westward on M6 between the spine edge and the upper third (their pins
  stand on the west edge from y = 235.9 to 264.6 um). With the inputs' pins
  from the spine edge up, the two buses met over the strip, and the router
  took 323 of the inputs' wires more than 30% round (trial C: mean 189 um,
  longest 299 um, 85 pins over the limit at SS).
* On every M6 track (y = 266 to 301 um) the supply stacks left too few
  tracks, and 143 wires went round (trial F1). On every second track (trial
  F2, this revision's scripts) the routed wires are 187 um long on average,
  19 run more than 30% over their straight length, the longest 303 um, and
  6 pins stay over the limit at SS, the worst at 0.435 ns (layout of
  a913fee).
* Where the wires run, the top's M8 straps over the north partitions stack
  down to the partitions' M5 pin straps, each stack with an M6 landing
  0.44 um tall every 3 um of height, at 43 places across ``u_slice_ne``. A
  wire whose pin stands on a covered track must leave it at the first
  stack: on this revision's layout 329 of the 540 wires leave their pin's
  track within 7 um of the edge. Pins on every free track instead (trial
  K: y = 266.2 to 308.2 um) packed the band so that the router spread 256
  wires above it, and 21 pins were over the limit (worst 0.355 ns). Pins on
  every second free track, handed out after global placement by their
  buffers' places, the westmost buffer taking the lowest pin (trial L: y =
  266.2 to 353.4 um), cut the longest straight run to 191 um and the pins
  over the limit to 3 at SS (worst 0.336 ns, none at TT or FF), with setup
  +2.7 ps and hold +7.2 ps at SS. Trial U below laid it out again with
  the route bound.
* Handing the pins out by the buffers' places after global placement, so
  that the buffer farthest west takes the lowest pin, cut the longest
  straight length from about 246 to 183 um, but the low pins' wires then
  ran west over the strip's crowded M7 drops and 29 went round, the longest
  to 327 um (trial H). Buffers in a region of their own at the strip's east
  end took the return wires out of the band, but their wires to the
  registers crowded the strip (7,960 tracks over at global route, trial I).
  Neither was taken.

Commit 68c0aeb keeps F2's pins and buffers and bounds each return input's
route to 230 um (``tools/return_routing.tcl``), so that the router routes
these nets first and lets them give way last. On its routed layout the
wires are 179 um long on the mean, one runs more than 30% round and the
longest is 258 um; the two left over the limit at SS (0.373 and 0.337 ns)
are straight runs of about 240 um from pins high on the edge to buffers at
the strip's west end. Handing the pins out by the buffers' places after
global placement as well, as trial L did (trial U: the buffer farthest west
takes the lowest pin), brought the longest wire to 229 um and the longest
straight run to 184 um, none round, and no return input over the limit;
but six of ``u_slice_ne``'s ``lane_data`` input pins then read 0.384 ns at
SS against their 0.319 ns limit and hold fell to +1.8 ps, so it was not
taken (run record of the closure, Boundary clock, return inputs and the
corridor). Two more arrangements were laid out on this revision's netlist
and not taken: the buffers in a region of their own between the return
register's strip and the east crossbar (trial M) stopped in detailed
routing at 10,260 markers, as trial I had; wires twice the layers' width
(trial P) took more room over ``u_slice_ne``, ran longer (mean 209 um, 144
more than 30% round, the longest 350 um) and left 69 pins over the limit
at SS (worst 0.420 ns).

The buffers now stand within reach of their pins instead of by their
register bits. After global placement the top's hook moves each return
input's buffer east along its row in the strip until its pin is at most
``RETURN_INPUT_REACH`` = 190 um away, Manhattan (on trial W, whose top DEF
the clean run of commit 2f37e8d rebuilt unchanged, 184 buffers, up to 55.7
um); the rest of the run to the register becomes the buffer's own wire,
which its ``BUFx4`` drives easily. The clock tree stage's hook moves any
buffer that hold repair's legalization pushed beyond the reach back to 1 um
inside it and legalizes again (on the layout of commit ec31421, without that
step, one buffer stood 201.6 um from its pin). On trial V1 a straight run of 190 um
routed to about 200 to 226 um, and wires of about 220 um sit at the slew limit at SS,
where coupling decides between two wires of the same length. So the routed
repair stage then moves the buffer of every wire routed over
``RETURN_INPUT_ROUTED`` = 205 um east by the excess and 10 um more, with
every other cell held, and routes its two nets again: on trial W
19 buffers moved, the longest wire fell from 259 to 204 um, and no return
input was over the limit at any corner (run record of the closure, Return
input reach). A reach of 170 um at placement instead (trial V2) crowded the strip's
east end (311 buffers moved), took the detailed route from about 10 to 35
minutes and left setup at -74 ps on the routed wires before repair.

Arrangements laid out before the closure, each with its result:

=================================  ================  =====================
arrangement                        gcells over       detailed routing
=================================  ================  =====================
pins on the band's east edge       5,233 (2.1%)      stopped at 1,352
above the descriptor SRAM,                           markers and unrouted
buffers at the pins                                  nets
pins over ``u_slice_ne`` just      6,539 (2.6%)      not tried
above the spine edge, buffers in
the band's top rows
pins over ``u_slice_ne`` above     1,725 (0.7%)      routes; 0.50 ns at
the corridor, no buffer, port                        the registers
nets held (first full pass)
=================================  ================  =====================

With the port nets not held, placement's slew repair put a chain of buffers
on each return wire, about 330 of them in the band's north-east corner
beside the descriptor SRAMs, where every try of the closure's first half
stopped in detailed routing (``runs/closure.rst``). In the band, the bus
crosses the band's north edge between the register files and the spine
edge, where M2 and M4 were already above 80% of their tracks. A repeater
halfway along the bus needs rows under it, which only a wider column
channel would give.

Port buffers
------------

Every port that meets a gate gets a ``BUFx4`` before the first repair
(``flow/common/port_buffers.tcl``), halfway between its pin and the mean of
its cells, and the buffer and the net between it and its port are held
(dont_touch) to the end of the flow. Timing repair would otherwise remove
the buffer or merge it into the gate behind it, and hold repair would put
its delay cells on the port's side of it. The hold repair of scan shift
holds every cell while it runs and releases them afterwards, so
``flow/common/post_cts.tcl`` holds the port buffers again after it. The
return outputs' and inputs' buffers stand with the return register (see
`Return input`_).

A registered input needs no buffer of its own at the top: the hold repair
after the clock tree puts delay cells between it and its registers, since
its minimum input delay of 0 counts from the registers' mean arrival. Those
delay cells stand for the port's buffer. The top's clock tree stage
(``flow/wigtown_lsu/post_cts.tcl``) then holds every port whose cells are
all buffers or delay cells, with those cells, because the repairs after it
turned such cells into pairs of inverters on two to three ports of each
trial. Sign-off's port check counts a delay cell as a buffer.

The partition's buffers stand halfway between pin and cells, and repair may
move and size them there. A held ``BUFx4`` on every port of the top, among
the cells it serves, left the scan ports' long held nets from the channel's
head and setup at -123.2 ps after global routing (trial E of the closure),
and was not taken.

Timing at the partition boundary
--------------------------------

A path between a spine register and a partition register has one period
(943 ps) less 28 ps of setup uncertainty, 915 ps. It is shared out as
follows.

===========================================  ======
share                                        ps
===========================================  ======
spine, between its register and the pin      500
partition, between the pin and its register  335
skew between the two port registers          50
derate on unshared clock branches            30
total                                        915
===========================================  ======

The derate share is 5% late on the launching branch and 5% early on the
capturing branch, each about 300 ps of clock path that the two registers do
not share. Boundary paths are short at FF, so the partition's share includes
the hold buffers on its inputs. The flat timing script
(``scripts/flat_timing.tcl``) times these paths across the hierarchy at SS and
FF, since neither level's own sign-off sees them whole.

Port budgets
------------

Inside a port path the block has the period less the outside share, less
28 ps of setup uncertainty.

========================================  ==================  ==============  ========
ports                                     edge                outside         inside
========================================  ==================  ==============  ========
``op_*`` inputs, ``op_ready``             west                40%             538 ps
``l1req_*``                               east                40%             538 ps
``desc_*``                                east                45%             491 ps
``ret_in``, ``ret_out``                   east in, west out   45%             491 ps
``ring_in``, ``ring_id``, ``ring_out``    north               40% of 4 ns     2,372 ps
``op_*`` inputs, ``l1req_*`` outputs      late change         50%             444 ps
========================================  ==================  ==============  ========

Operand inputs go straight into registers at the west end and L1 requests
leave straight from registers at the east end, which was expected to meet the
late change's 444 ps. The base layout does not: the operand valid reaches the
enables of the operand registers' clock gates, which take their clock early
in the tree, and the handle reaches the descriptor SRAMs at the east end (see
the run record of the late change). The return register sits where both the base
and the late-change ``ret_out`` pins are within 491 ps. The scan ports take 40%
of their clock too, of ``ring_clk`` for the ring's chain (bit 19) and of
``clk`` for the others.

Clocks
------

The core clock enters on the west edge in the middle of the band. A trunk
runs east along the band to the clock pin of each partition, in the middle of
its spine edge (x = 48 and x = 152 as specified), and to the spine's leaf
clusters. The SRAM clock pins hang on the register tree, not on a tree of
their own.

The clock tree scripts build this as follows. Before the tree is built, the
SRAMs' clock pins are taken off their nets (``flow/common/clock_prepare.tcl``),
so that the tree builder makes no separate macro tree for them. The tree's
skew is bounded to 25 ps, since an unbounded tree spent up to 280 ps of skew
on data paths at the top and hold repair then ran out of cells. Afterwards
each SRAM gets a ``BUFx12f`` of its own beside its clock pins, fed from the
net above the nearest register leaf (``flow/common/clock_attach.tcl``), so
that it is clocked with those registers and loads no leaf of theirs. The
partition's timing views carry its clock-tree path (226 to 350 ps at SS on
the first full pass), and
the top's tree reaches each partition's clock pin that much earlier than its
own registers.

The partition's tree is built first. Its timing views carry its insertion
delay, and the top balances to that latency, so that the port registers on
the two sides of a boundary are within 50 ps. On the routed layout of commit
a913fee they were not: flat timing at SS put the top's boundary registers
at 540.1 ps on the mean (529.2 to 571.3 ps) and the partitions' port
registers at 509.5 ps (302 ps behind each clock pin at 207 to 210 ps), so
that every boundary pair had the top's register later, by 15.5 to 58.9 ps.
The tree had left 18 ps of that offset already on placement estimates, and
routing the top's longer branches added the rest. The top's clock tree
stage therefore delays each partition's clock pin after the tree is built
(``flow/wigtown_lsu/partition_clock.tcl``): a ``BUFx12f``, a buffer of the
kind that the tree is made of, stands in the band's edge row by each
partition's clock pin and added 23 to 32 ps at SS on placement estimates
of the first layout that had it (run record of the closure, Boundary
clock, return inputs and the corridor; ``PARTITION_CLOCK_DELAY`` aims at
25 ps), which centres the span. A buffer
scales across corners as the tree's own do, so the difference shrinks at
FF with the rest of the tree. The cost falls on paths from a partition to
the top, which the repairs after the tree then time on the delayed pins.
The limits are:

* insertion at most 595 ps from ``clk`` to every register, flat
* skew at most 100 ps
* each level's port registers within 47 ps (5% of the period) of that clock's
  mean arrival at its registers, the gated return register included
* port registers on the two sides of a partition boundary within 50 ps

The ring clock enters at the north end of the column channel and runs down
it to the ring station at the foot of the channel.

Power grid
----------

A partition routes on M1 to M5. It has rails on M1 and M2 and M5 straps 0.12
um wide and 0.072 um apart, a pair every 5.4 um, which are also its supply
pins. The staging SRAMs' M4 supply pins join the M5 straps over them. The top
carries its own rails and M5 straps in the band, M5 straps of their own over
its SRAMs, and a mesh on M8 (east and west) and M9 (north and south) over
the whole die. M9 is fed at the chip's bumps.

The base revision carries the grid that this section derives (see `Grid of
this revision`_).

The static IR drop limit of 3% a rail is shared out between the levels,
since their drops add. A partition may drop 1% from its M5 pins to its
cells, and the top 2% (14 mV of 0.7 V) from the bumps to the partitions'
M5 pins and to its own cells and SRAMs.

How sign-off judges the grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's IR check takes the power of its own power check: the first mode
(func), the typical corner (TT, 0.7 V) and the activity of the workload
run. A partition draws the power of its own sign-off run. An SRAM draws its
Liberty power plus the figure that the limits file gives for it, so a 64x64
draws 5.9 + 3.0 mW. Sign-off draws each macro's current at the middle of
each of its supply pin shapes: at mid-height of a partition's M5 straps, and
on the vertical centre line of an SRAM, where its M4 pins have their
midpoints. The grid is fed only at the feed points of
``signoff/wigtown_lsu.power.toml``.

Sign-off takes the kit's resistances, whatever the flow sets.
``layer_rc.tcl`` gives M8 and M9 a resistance only so that the flow's own
drop analysis runs, and that analysis read 3.6% where sign-off read 8.1% on
the first full pass, so you cannot steer the grid by it.

=====  ============  =====  ============
layer  ohm a square  cut    ohm a cut
=====  ============  =====  ============
M1     1.268         V1-V3  17.2
M2     0.832         V4     11.8
M5     0.463         V5     11.8
M6     0.380         V6     8.2
M7     0.401         V7     8.2
M8     0.401         V8     6.3
M9     0.401
=====  ============  =====  ============

M8 and M9 are as thin as M7, so the mesh must be wide, and an M1 rail 18 nm
wide has 70 ohm/um. The currents that the grid carries are these, from the
power that sign-off measured on the first full pass (layouts of commit
cee075b). The clean run of commit 2f37e8d measured 24.2 mW a partition and
183.0 mW in all.

========================  ===========  ==========  ===================================
load                      power (mW)   mA a rail   where it enters the grid
========================  ===========  ==========  ===================================
each partition (four)     24.1         34.4        19 M5 pin straps, 1.81 mA each
each 64x64 (five)         8.9          12.7        18 M4 pins, 0.70 mA each
64x256                    7.0          10.0        62 M4 pins
64x21                     4.0          5.7         15 M4 pins
band logic                30.8         44.0        M1 rails
total                     182.6        261
========================  ===========  ==========  ===================================

The five 64x64 register files stand within 50 by 62 um and draw 63.5 mA,
which is what the first pass could not feed: their straps fell between the
band's M5 straps, 10.8 um apart, and reached M8 through a few via stacks.

Share of the 2%
~~~~~~~~~~~~~~~

=====================================  =====  ==========================================
segment                                share  worst case of the estimate
=====================================  =====  ==========================================
bump pads to the stacks (M9 and M8)    0.6%   about 20 mA a bump beside the register
                                              files in 1.2 ohm a square
stacks from M8 to M5                   0.6%   a partition pin, 1.81 mA in 2.3 ohm
M5 straps, SRAM pins                   0.5%   a register file's middle strap and its
                                              V4 cuts
M1 and M2 rails                        0.2%   a rail 2.7 um from a strap
reserve                                0.1%
=====================================  =====  ==========================================

The shares set the sizes as follows.

* Mesh. A bump feeds the mesh at its pad and the current spreads out over
  the sheet of M8 and M9 of its rail. The drop across a bump's cell is about
  I x R / 2 pi x (ln(R_cell / r_pad) - 1/2). With 20 mA under the register
  files, a 28 um cell radius and an 8 um pad, 0.6% needs at most 1.7 ohm a
  square, so each rail takes at least a quarter of M8 and of M9. Straps of
  2 um (the kit's widest) 1 um apart, a pair every 6 um, give each rail a
  third (1.2 ohm a square).
* Stacks. A band stack has one column of cuts on a 0.12 um strap, two rows
  of V5, V6 and V7 (14 ohm), and carries 0.09 mA. A stack on an SRAM's
  0.408 um strap has four rows of five cuts (1.4 ohm), and a register
  file's middle strap meets M8 about five times, 2.7 mA each. A partition's
  0.12 um pin strap takes at most six rows (4.7 ohm). Its current all
  arrives at mid-height, so three narrow M8 pairs cross there, each pin
  meeting a strap of its net 0.1, 0.7 and 1.3 um away (2.3 ohm together).
* M5 and pins. A pair of SRAM straps stands with its gap on the macro's
  centre line, where the pins' current arrives. The middle strap carries
  0.45 mA/um between stacks 6 um apart (2.3 mV), and each M4 pin drops 1.2
  mV through seven V4 cuts.
* Rails. East of x = 96 um, among the SRAMs, band straps every 5.4 um keep
  a rail within 2.7 um of a strap. A row that ends beside a macro can end up
  to 5 um from a strap, and the BUFx12f that clocks an SRAM there (46 uA)
  drops 0.4% in 2 um of rail. West of x = 96 um the straps keep the 10.8 um
  that the first pass needed for its M2 and M4 wiring near the west pins,
  and the band's logic there drops at most 1.5% with them.

Feed points
~~~~~~~~~~~

The chip's bumps are 16 um pads on a 50 um square grid for each rail, and
the VSS grid is offset from the VDD grid by 25 um in x and y, so that a bump
of either rail stands every 35 um. VDD bumps start at (15.75, 11.35), which
puts the die's 32 VDD and 32 VSS bumps evenly over the four partitions and
the band. A bump is an area, so the feed points are laid along every M9
strap of the bump's net whose centre lies under its pad, one strap width
apart (eight points on each strap). A bump then feeds two or three straps.

Derived grid
~~~~~~~~~~~~

Offsets are those of the grid step: the VSS strap of a pair is centred on
the offset, counted from the core's lower left corner (from the macro's for
its own grid), and its VDD strap follows one spacing on.

=====  ===============================  =========  ========  =========================
layer  where                            width, um  gap, um   pitch and place
=====  ===============================  =========  ========  =========================
M1/2   rows                             0.018      -         every row
M5     band, x < 96 um                  0.12       0.072     10.8, offset 5.4
M5     band, x > 96 um                  0.12       0.072     5.4, offset 2.7
M5     every SRAM                       0.408      0.072     2.7, a gap on the macro's
                                                             centre line
M8     band and column channel          2.0        1.0       6.0, offset 0
M8     partitions, at mid-height        0.48       0.12      three pairs, gaps at 0.6
                                                             um steps, the middle gap
                                                             at mid-height
M8     partitions, elsewhere            2.0        1.0       6.0, 1.08 um clear of
                                                             the narrow pairs
M9     whole die                        2.0        1.0       6.0, offset 0
=====  ===============================  =========  ========  =========================

M8 and M9 are joined at every crossing through V8 cuts 114 nm apart.
M5 meets M8 through stacks of V5, V6 and V7 cuts 78 nm apart, in these rows
of cuts. A stack's M6 landing then stays under the kit's 0.64 um limit on M6
height, and the V6 and V7 rows line up.

==========================  ====  ==================  ==================
stack                       rows  M6 landing height   M6 tracks a stack
==========================  ====  ==================  ==================
band                        2     0.132 um            3 to 4
register files, 64x21       4     0.288 um            6
64x256                      2     0.132 um            3 to 4
partition pins              6     0.444 um            8 to 9
==========================  ====  ==================  ==================

Every M4 pin of an SRAM meets its macro's straps, which cover 30% of M5
over the macro. The band's M5 straps stand 0.5 um clear of the SRAMs.
No supply stack stands in the corridor over ``u_slice_nw``, since the
grid step keeps out of its routing blockages, as before.

Tracks
~~~~~~

A band strap pair takes about six M5 tracks, 3% of M5 in the west of the
band and 5% in the east, and its stacks from the rails take the M4 track on
each rail. A stack blocks the M6 tracks whose wires would come within the M6
spacing of its landing. An M8 pair every 6 um crosses 94 M6 tracks, so the
band's stacks and the 64x256's
take about 7 of them (8%), a register file's 12 (13%), and a partition's
pins 17 (18%), with most of 3.5 um at mid-height. The first pass's stacks,
1.536 um tall every 10.8 um, took 30%. A stack's M7 landing is one cut wide
in the band and over the partitions, one M7 track of every 42 (2.4%).

Drop as measured
~~~~~~~~~~~~~~~~

The grid was judged by sign-off's IR check on the routed top of the first
full pass, with its supply wiring removed and drawn again by this grid. The
signal wires were left as they were, since the IR check does not read them.
The first pass's grid had dropped 8.09% (VDD) and 6.98% (VSS). The top's own
limit is 2%.

===========================  ======  ======
load                         VDD     VSS
===========================  ======  ======
band cells                   1.82%   1.44%
64x21                        1.65%   1.11%
register files               1.36%   1.09%
64x256                       0.65%   0.34%
partition pins               1.17%   1.21%
===========================  ======  ======

The worst VDD point is the BUFx12f that clocks ``u_merge_data3``, at the end
of a row beside the macro, 2 um of rail from the nearest strap. A row end
beside a macro is where the grid is weakest, since an M1 rail has 70 ohm/um,
so check it again whenever the SRAMs, their clock buffers or the band's
strap offset move.

The partition's own drop and the top's drop at the partition pins add up.
On the redrawn first-pass layout both sums were within 3%:

=====  =================  ========================  ==========
rail   partition's own    top, at partition pins    sum
=====  =================  ========================  ==========
VDD    0.40%              1.17%                     1.57%
VSS    0.59%              1.21%                     1.80%
=====  =================  ========================  ==========

Grid of this revision
~~~~~~~~~~~~~~~~~~~~~

The base revision carries the derived grid. Laid out with the first netlist
of the closure it did not route (884 and 686 router markers above the
64x256, with the SRAM straps at 2.7 and 8.1 um), but the cause was not the
grid: the return inputs had lost their held port nets, and placement's slew
repair had put about 330 buffers into the band's north-east corner
(``runs/closure.rst``). With each return input buffered and held, the same
grid routes to no marker.

Sign-off's whole run on the base layout of the clean run of commit 2f37e8d
read, with the workload's power at TT:

=====  ===============================  ===============================  ==========
rail   top, worst point                 partition's own (its own run)    sum
=====  ===============================  ===============================  ==========
VDD    1.72% (12.1 mV), at a cell in    0.31% (2.2 mV)                   2.03%
       the band's east half
       (x = 134.0, y = 185.5 um)
VSS    1.58% (11.0 mV), at a cell of    0.59% (4.1 mV)                   2.17%
       the band's north edge
       (x = 66.2, y = 235.4 um)
=====  ===============================  ===============================  ==========

The top's figure is its worst point anywhere, not at a partition pin, so
each sum is an upper bound, within the 3% that the two levels share. The
deck found no marker of a judged rule on the 168 windows that sign-off
drew, so the grid's stacks keep to the rules (136,448 markers lie in the 15
rules that stock blocks break too). The layout of commit a913fee had read
1.65% and 1.56% with the same grid.

Late change
-----------

The late change starts from the base revision's routed top
(``eco/wigtown_lsu_eco.tcl``, run by ``make eco-top``). It moves the 540
``ret_out`` pins into the corridor and their port buffers toward it, copies
the logic of the late operand paths to the operand clock gate enables,
routes again the nets that these changes touch, and repairs the routed
timing with every clock cell and register held. The routing repair's rounds
lead any other net out of the corridor. Every other cell keeps its place
unless legalization moves it beside a changed one. On the clean run of
commit 65c4d0b that added 26 cells, moved 614 (540 of them return buffers)
and removed 6 of 70,360, 0.91% against the 5% allowed.

The layout scripts build the corridor from the corridor's wire count and track
share (``CORRIDOR_WIRES`` and ``CORRIDOR_TRACK_SHARE``), not from the hand
figures under `Top pins`_. Each band is 540 x 0.064 / 0.7 = 49.37 um wide. The
M6 band starts 2 um above the upper third (y = 267.14 to 316.51) and runs from
the west edge to x = 52.52, and the M7 band runs from x = 3.15 to 52.52
between the spine edge and the top of the M6 band. The late change reads the
bands from the blockages in the database, so it follows any later floorplan.

==========================  ==================================================
item                        late change
==========================  ==================================================
``ret_out`` pins            on M6 at the west edge, in bit order from the
                            bottom, spread over the M6 tracks of the band
                            less 0.5 um at each end (756 tracks, 71%)
port buffers                each moved toward the foot of the M7 band, beside
                            the return register (5.57 um mean and 12.42 um at
                            most after legalization, clean run of commit
                            65c4d0b), and sized to ``BUFx6f``
blockages                   taken out of the database, since a blockage cannot
                            admit some nets only; the corridor check then shows
                            that only return outputs use the corridor
operand paths               each late ``op_*`` path to an operand clock gate
                            copied without its buffers and inverter pairs:
                            its first gate once for all such gates, at their
                            centre where that lies more than
                            ``ECO_CLONE_REACH`` (20 um) from it, and its
                            later gates beside each clock gate
nets routed again           those of the moved pins and buffers, of the copies,
                            and of any cell that repair changes, then any
                            other net that the route leads into the corridor
timing repair               repair on the extracted route with every clock
                            cell, register and clock net held (sizes, buffers,
                            gate copies, pin swaps), then threshold swaps to
                            SLVT in place
==========================  ==================================================

A return output's wire runs from its buffer west along the band to the M7
band, up the M7 band and west along the M6 band to its pin. For the farthest
buffer (x = 127 after the move) that is about 75 um to the M7 band, 72 um up
to the top of the M6 band and 52 um to the edge, 200 um in all. On M6 and M7
(about 0.012 kOhm and 0.17 fF a um) it has 2.4 kOhm and 34 fF, and with the 4
fF port load the far end sees 38 fF. A ``BUFx6f`` at SS gives a 98 ps
transition into 38 fF (``BUFx4``: 145 ps). The wire adds about 2.2 x 2.4 kOhm x
(17 + 4) fF = 110 ps, so the slew at the pin is at most about 210 ps with a
``BUFx6f`` and 255 ps with a ``BUFx4``, both under the 320 ps limit. No
repeater is needed, and the stronger buffer leaves room for detours.

Checks
------

The floorplan check (``scripts/check_floorplan.tcl``) compares a placed
design with this page: utilization, keep-outs, pin sides and layers, macro
orientations and routing layers. At the top it also checks that every
``ret_in`` pin stands over ``u_slice_ne`` behind a lone buffer within
``RETURN_INPUT_REACH`` (plus 5 um for legalization) of its pin, and that every port that
switches meets a buffer first, never a register, a gate or a delay cell. The tallies on this page are hand counts.
They are confirmed only by the top's global route with no overflow at the
spine edges and the partition edges. When you change a placement or a port
width, rework the cut it touches and the M7 tally before you change the
scripts.

The flat timing check (``scripts/flat_timing.tcl``) times the whole block
from the final netlists and SPEF files of both levels, so that paths across a
partition boundary are seen whole. Each partition copy is annotated from the
partition's SPEF. Every mode (func, shift) is timed at SS and at FF, each in a
session of its own. The check fails on negative setup or hold slack, on a
loaded net without parasitics, and on a clock tree outside the limits given
under Clocks. Clock arrival is that of the rising edge on the late side,
counted from the ``clk`` pin to the clock pin of every register of both
levels, and skew is the spread of these arrivals. SRAM clock pins are listed
apart. The SLVT share of each level's final netlist is checked against its
28% limit, with taps, fill and decaps left out.

===========================  ===================================================
command                      what it does
===========================  ===================================================
``make flat-timing``         both modes at both corners, four sessions at once,
                             with the figures in ``build/flat_timing/flat_timing.txt``
``make slvt-share``          the SLVT share of each level
``make flat-timing-bad``     flat timing with one partition copy unannotated, with
                             the core clock at half its period and with a SPEF
                             missing, each of which must fail
``make slvt-share-bad``      the share check on the partition's netlist renamed to
                             28.1% SLVT, which must fail, and to 27.9%, which must pass
===========================  ===================================================

The inputs default to ``final.v`` and ``final.spef`` in ``build/lsu_slice``
and ``build/wigtown_lsu``. You can name others with ``FLAT_TOP_NETLIST``,
``FLAT_TOP_SPEF``, ``FLAT_SLICE_NETLIST`` and ``FLAT_SLICE_SPEF``.
