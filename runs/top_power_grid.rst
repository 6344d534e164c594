Top power grid: IR drop and DRC
===============================

The first full pass left the top 8.09% (VDD) and 6.98% (VSS) of static drop
against its 2%, and 405 DRC markers of two rules at the band's supply via
stacks. The grid was derived again (floorplan document, Power grid) and
redrawn. No full flow was run: each grid was judged on the routed top of the
first full pass (layouts of commit cee075b) with its supply wiring removed
and drawn again by the grid step, and on the top's floorplan stage.

Causes
------

* The band's M5 straps stood 10.8 um apart and the register files have no
  straps of their own, so a 64x64's M4 supply pins reached M5 at one strap or
  none, and its 12.7 mA came up through a few stacks.
* Sign-off takes the kit's 0.401 ohm a square for M8 and M9. Straps of 1.6 um
  every 10.8 um (M8) and 21.6 um (M9) made a mesh of 2.7 and 5.4 ohm a square
  for each rail, and even the partitions dropped 3.4% to 5.0%.
* Sign-off draws a partition's current at the middle of each pin strap, and
  the nearest M8 strap of VSS stood 3.4 um of 0.12 um M5 away from it.
* pdngen's M5 to M8 stacks landed on M6 as tall as the M8 strap (1.536 um),
  against the kit's 0.64 um (M6.W.2), and their V6 and V7 rows did not line
  up (V7.M7.EN.1). The markers stood wherever the sampled windows met a
  stack, not only at the two columns listed.

Fix
---

The band's straps stand every 5.4 um east of x = 96 um, among the SRAMs,
and keep their 10.8 um in the west. Every SRAM has strap pairs of its own,
one pair's gap on its centre line. M8 and M9 are 2 um straps 1 um apart, a
pair every 6 um, and three narrow M8 pairs cross each partition at
mid-height. Stacks are held to a few rows of cuts, so that their M6 landing
is at most 0.422 um tall. The feed points stand under the chip's bumps, 16 um
pads every 50 um on each rail.

========================================  ==============  ==============
figure                                    first pass      this grid
========================================  ==============  ==============
IR drop, VDD                              8.09%           1.82%
IR drop, VSS                              6.98%           1.44%
worst VDD point                           u_merge_data0   ``sram_clock_``
                                                          ``buffer_5``
top's drop at the partition pins, VSS     4.96%           1.21%
feed points a rail                        80              704 and 640
DRC markers of judged rules               405             see below
========================================  ==============  ==============

The IR figures of this grid are sign-off's (``signoff run`` of a scratch copy
of the top's configuration with ``--only ir``, the partition's sign-off
report in place, power 182 mW at TT)::

    PASS  ir           2 of 2 items passed, 681 s
    drop/VDD 1.8231 % (at most 2), 12.8 mV at sram_clock_buffer_5 (140.994, 193.59)
    drop/VSS 1.4371 % (at most 2), 10.1 mV at _053776_ (65.178, 237.06)

The same check on the grid with the band's straps every 5.4 um throughout
gave 1.82% and 1.35%.

The trials between were judged by a replay of the IR script that sign-off had
written for the first pass, pointed at each trial's database and feed points.
On the first pass's grid it gave sign-off's 8.09% and 6.98% exactly.

==================================================  ======  ======
trial                                               VDD     VSS
==================================================  ======  ======
SRAM grids, narrow M8 (0.48 um every 5.45 um)       5.41%   3.91%
M8 of 2 um every 6 um                               2.29%   2.28%
band straps every 5.4 um                            1.74%   2.28%
narrow M8 pairs at the partitions' mid-height       1.83%   1.78%
those pairs 0.12 um apart                           1.82%   1.36%
straps every 10.8 um west of x = 96 um (this grid)  1.83%   1.44%
==================================================  ======  ======

DRC
---

Sign-off's DRC check ran on the top's floorplan stage with the grid (``make
floorplan-top``, streamed to GDS with the standard cells' and the
partition's layouts), from a scratch configuration with ``--only drc``. Its
168 windows of the die's 840 found no marker of a judged rule; the first
pass's routed top had 405 in its 168 windows. That run had the band's straps
every 5.4 um throughout::

    pass deck ran 258 rules; markers in .../signoff/drc_fp/drc/violations.txt
    note: 59040 markers lie in 13 rules that stock blocks break too, and are not judged

Its ``gds/cells`` item failed, since a floorplan has no placed cells to
stream. The grid as committed was then checked with the same deck, cut into
twelve windows as sign-off cuts them (the band's west and east strap
columns, the seam between them, three register files, the 64x21, the 64x256,
two partitions at mid-height and the corridor), with no marker of a judged
rule. The stock rules that the grid meets are V4 to V7 via widths under wide
straps (V4.M5.AUX.2 to V7.M8.AUX.2), which stock grids break too, and
M8.S.8 between the narrow M8 pairs, which keep the technology LEF's 0.12 um.

What was not checked
--------------------

* The grid has not been through placement and routing. The band's straps now
  take about 5% of M5 east of x = 96 um (3% before), the SRAM straps 30% of
  M5 over the macros, and the stacks 8% of M6 in the band, 13% through the
  register files and 18% over the partitions (30% before).
* The IR figures rest on the first pass's placement, netlist and activity.
  The worst VDD point is a row end beside ``u_merge_data3``, 2 um of rail
  from a strap. Moving the band's straps by 2.7 um put it 4.6 um from one,
  and the replay then read 2.34%.

Laid out
--------

The derived grid was then laid out on this revision's netlist, from the
floorplan to detailed routing, twice. With the 64x256's strap pairs every
2.7 um the global route ended 4,672 tracks over and detailed routing left
884 markers; with them every 8.1 um, 5,110 tracks over and 686 markers, and
setup at -154.9 ps on the routed database. The markers gathered above the
64x256 and beside the 64x21, on M6, where the L1 and descriptor ports' wires
cross the descriptor SRAMs. The base revision keeps the first pass's grid,
with its M5 to M8 stacks cut to two rows of cuts, until a grid that routes
and meets the limit is found.
