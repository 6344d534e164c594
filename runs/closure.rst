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
partition hold cells                   4,622        3,190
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

Scan order and equivalence
--------------------------

Sign-off's equivalence check on the top's netlist after the clock tree
(``--only equiv`` on the clock tree stage's DEF) failed::

    fail registers: 48 of 12783 registers' next states differ from the
    synthesised netlist: u_crossbar_e.sector_data[106], ...
    fail macros: 4 of 4263 macro inputs differ from the synthesised netlist:
    u_slice_nw/lane_data[71], ...

Walking back from ``scan_out`` to a chain's last flop, the ordering by leaf
moved the first buffer on the way to the new last flop, even where that
buffer also fed logic, and the old last flop's loads went with it. The walk
now stops at a net that feeds anything besides the path to ``scan_out``.
The same check then passed (6 of 6 items), and ``--only
crossings,structure`` passed on that netlist (6 and 7 items): the reset
crossing is closed. The partition's equivalence
had passed throughout, since none of its chains ended on a shared buffer.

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

Where the top stands
--------------------

Six layouts of the top from this tree were taken to detailed routing, and
none routed (see the tables above and the run table). Every try stopped
with its markers around the descriptor SRAMs at the band's east end, where
the first pass's layout of cee075b routed to one marker. The trial at the
start of this closure, with the first pass's settings and the reset bypass
gate, was still converging after 30 minutes (90 violations at the 15th
pass) when it was stopped. The settings changed since then are the hold
margin, the scan order by leaf, the held port buffers, the two rows of cuts
in each stack and the port buffers of the north pins at the channel's foot;
which of them tips the east end over is not found yet. One lead: between
x = 150 and 185 um and y = 180 and 246 um the latest tree's clock tree stage
holds 1,576 repair buffers against 796 with the first pass's settings, and
placement's slew repair adds 3,854 buffers in all, against 2,137.

A sixth try set the partition's port buffers free in repair again, since
held at BUFx4 they gave its timing views weaker drivers, and put the north
port buffers back halfway to their loads. Its global route was the least
crowded of the six (2,921 tracks over on 2,633 gcell edges), but detailed
routing still stopped at 3,945 violations, and the router gave its cause::

    [INFO DRT-9984] Why: the count falls too slowly to reach 0 (7802 to 7512
    in 16 passes). Cure: more room at the places above: a lower density or
    more padding, a larger die, or more layers.

The next step is a lower placement density at the band's east end, in and
around the east crossbar's region, which stands at half density beside
the descriptor SRAMs. The top's figures
therefore remain those of cee075b, and the routed repair stage has not yet
run on the top.

Partition sign-off
------------------

The partition passed two whole sign-off runs: one on its layout with held
port buffers (``SIGNOFF PASS lsu_slice: 29 passed``), and the last, after
its port buffers were set free in repair again, on the layout of commit
981cffb, recorded into ``runs/signoff.csv``::

    SIGNOFF PASS lsu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

====================  =========  =========  =========
figure                SS         TT         FF
====================  =========  =========  =========
setup WNS, func       +34.4 ps   +132.1 ps  +180.8 ps
hold WNS, func        +24.2 ps   +15.7 ps   +9.3 ps
setup WNS, shift      +5,671 ps  +5,769 ps  +5,818 ps
hold WNS, shift       +24.2 ps   +15.7 ps   +9.3 ps
====================  =========  =========  =========

TNS is 0 in every mode and corner. IR drop 0.31% (VDD) and 0.59% (VSS),
power 24.2 mW, clock latency 280 ps and skew 20.4 ps at SS, port registers
6.2 ps from the mean, 0 router violations and 0 markers of judged rules,
57.8% placed utilization, 30,394 placed cells, SLVT 10.38% (3,156 cells).
Its 3,190 hold cells split into 1,847 at ports, 682 on scan hops and 661
internal, 607 of those feeding SRAM pins.
