Closure: both levels toward sign-off
====================================

The first full pass (layouts of commit cee075b) left the partition with 16
slow pins and the top with misses in seven groups. Each class was traced to
its cause and fixed there, the partition first. Slack is at SS with 5%
derate unless a corner is named.

Partition electrical
--------------------

The 16 pins over 0.32 ns sat on one net that timing repair had rebuilt, an
INVx2 driving fifteen inverters (``rebuffer4``), which repair had judged
inside the limit on estimated wires. Repair now aims 20% under the slew and
load limits (``SLEW_MARGIN``, ``CAP_MARGIN``), and a routed repair stage
repairs setup, hold and limits once more on extracted parasitics.

=======================  =============  ===================
figure                   cee075b        this closure
=======================  =============  ===================
pins over 0.32 ns, SS    16 (0.338 ns)  0
setup WNS                +34.7 ps       see the table below
hold WNS                 +5.8 ps (FF)   see the table below
=======================  =============  ===================

Reset crossing
--------------

In functional mode the crossing check followed both reset pins through the
test-mode bypass of ``lsu_reset_sync``::

    reset/rst_n | ring_rst_n to u_ring_station.cfg_update_wanted: stage 1 of 2
    (u_ring_station.cfg_update_wanted) must feed one flip-flop of its own
    clock and nothing else, ...

The bypass was a mux, which synthesis mapped to an AND-OR cell whose pin arc
stays open when ``test_mode`` is held at 0. The pin now passes an AND2 of
the kit with ``test_mode`` (``u_bypass_gate``), whose output is a constant
under that case analysis. A timing session on the synthesized top finds no
path from ``rst_n`` through the gate with ``test_mode`` at 0, and one
without the case analysis. The testbench (12 runs), the four-state reset
check (1,664 checks, none unknown) and its bad case pass as before.

Hold cells
----------

The top placed 14,431 hold delay cells on cee075b. Counted by class with
``make hold-cells-top`` on that database:

==========  ======  ==========  ==========================================
class       cells   area, um2   cause
==========  ======  ==========  ==========================================
port        6,356   489.5       min input delay 0 from the registers' mean
                                arrival, 5% derates (specification)
boundary    95      8.5         added after global route, none needed
scan hop    6,961   468.8       hops between two clock leaves, whose
                                unshared clock paths carry the derates
internal    1,019   77.6        573 feed SRAM pins under the 10% derate
==========  ======  ==========  ==========================================

Two settings put most of them there. A 10 ps hold repair margin stood on
top of the 8 ps hold uncertainty: at FF 5,632 cells were needed with it and
2,217 without. The scan chains were stitched by location after global
placement, before any clock leaf existed, and 4,963 of the hops that got
hold cells crossed a leaf. The chains are now ordered leaf by leaf after the
tree (``flow/common/scan_restitch.tcl``), and the top's margin is 2 ps, with
the routed repair settling the last ps on extracted parasitics. The 40% cap
did not bind and is now 25% at the top.

=====================================  ===========  ===========
figure                                 cee075b      this closure
=====================================  ===========  ===========
partition hops across clock leaves     4,379        966
partition hold cells                   4,622        3,046
top hops across clock leaves           7,869        947
=====================================  ===========  ===========

Return inputs and port buffers
------------------------------

Sign-off wants a buffer at every port that switches, and counts a
register's data pin as logic. Every port now gets a buffer before the first
repair, held with its port net through repair. Three plans for the return
inputs were laid out:

==========================================  ==============  =================
plan                                        gcells over     result
==========================================  ==============  =================
pins on the band's east edge, buffers at    5,233 (2.1%)    detailed route
the pins                                                    stopped, 1,352
                                                            markers
pins over ``u_slice_ne`` just above the     6,539 (2.6%)    not routed
spine edge, buffers in the band's top rows
pins over ``u_slice_ne`` above the          1,725 (0.7%)    routed
corridor, buffer at the register
==========================================  ==============  =================

With the buffer at the register, the pin wire's slow edge reached the
payload clock gate's enable through it (-123 ps at SS after the tree), so
the return inputs meet their registers unbuffered, as in the first pass.
Their slew and port buffers stay open.

Power grid
----------

The grid was derived in the floorplan page from the current of each region
and drawn anew: M5 strap pairs of each SRAM's own, band straps every 5.4 um
east of x = 96, 2 um M8 and M9 pairs every 6 um, feed points along the M9
straps under 16 um bumps on a 50 um grid, and M5 to M8 stacks of two to six
rows of cuts. Redrawn on the routed top of cee075b, sign-off's IR check read
1.82% (VDD) and 1.44% (VSS) against 8.09% and 6.98% before, and its deck
found no marker of a judged rule at the floorplan stage. Laid out on this
tree it did not route:

==================================  ==================  ===================  ===============
grid                                global route        router markers left  setup, routed
==================================  ==================  ===================  ===============
derived, 64x256 straps at 2.7 um    4,672 tracks over   884                  not reached
derived, 64x256 straps at 8.1 um    5,110 tracks over   686                  -154.9 ps
==================================  ==================  ===================  ===============

The markers lay above the 64x256 and beside the 64x21 on M6. Three lighter
variants, replayed through sign-off's IR script on the redrawn first-pass
top, missed 2%: band straps every 10.8 um (2.37%), M8 pairs every 12 um
(2.91%) and two rows of cuts in each SRAM stack (2.24%). The base keeps the
first pass's grid, with its stacks cut to two rows of cuts.

Port buffers at the top
-----------------------

With a held buffer on every port and each buffer among its loads, the old
grid's layout stopped in detailed routing too: 572 violations, 416 markers
after the mend, and unrouted nets (global route 4,572 tracks over on 4,072
gcell edges). The top buffers again only the ports that meet gates, as on
cee075b, and the registered ports meet their registers.
