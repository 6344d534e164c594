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
the return inputs met their registers unbuffered at that stage, as in the
first pass. Each now meets a held buffer among the register's cells, with
its pin higher on the east edge (see `The top routes again`_).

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
(2.91%) and two rows of cuts in each SRAM stack (2.24%). The base kept the
first pass's grid for a time; once the return inputs' buffers were held
again, the derived grid routed and the base carries it (see `The top routes
again`_).

Port buffers at the top
-----------------------

With a held buffer on every port and each buffer among its loads, the old
grid's layout stopped in detailed routing too: 572 violations, 416 markers
after the mend, and unrouted nets (global route 4,572 tracks over on 4,072
gcell edges). The top buffers again only the ports that meet gates, as on
cee075b, and the registered ports meet their registers.

Why the top stopped routing
---------------------------

Six layouts of the top from this tree were taken to detailed routing
earlier in the closure, and none routed (see the tables above and the run
table). Every try stopped with its markers around the descriptor SRAMs at
the band's north-east end, where the first pass's layout of cee075b routed
to one marker. The last try's router gave its cause::

    [INFO DRT-9984] Why: the count falls too slowly to reach 0 (7802 to 7512
    in 16 passes). Cure: more room at the places above: a lower density or
    more padding, a larger die, or more layers.

Counting the cells of that try's placed database by kind found the crowd:
all 540 return input nets fed placement buffers (none in the first pass),
and about 330 of those buffers stood in the band's top rows between x = 150
and 206 um, the rows nearest the ``ret_in`` pins over ``u_slice_ne``. The
hold on the return inputs' port nets had moved to their port buffers
(commit c9405fa), and went with the buffers when they were taken out
(commit d4572b1). Placement's slew repair then buffered each 250 um wire
from its pin end, into the corner beside the descriptor SRAMs. Between x = 150 and 185 um and y = 180 and 246 um that
try had 944 buffers and 1,785 inverters against 487 and 1,171 in the first
pass.

The top routes again
--------------------

Each return input now meets one held ``BUFx4`` among the return register's
cells, with its port net held, so that no repair puts a cell in the band by
the pins (floorplan document, Return input). Trials from the same netlist
and partition, each a change from the one above it unless named:

=====  ======================================  ============  ===============  =========================================
trial  change                                  global route  detailed route   result
=====  ======================================  ============  ===============  =========================================
A      return inputs buffered in the strip,    1,511 tracks  1 marker         setup -19.0 ps after global route
       pins from the spine edge on every       over
       track; gate ports' buffers held; the
       first pass's grid
C      A with the derived grid                 2,570         0                routed repair: +9.6 / +4.7 ps; sign-off:
                                                                              slack passes, 85 pins over the slew
                                                                              limit (0.478 ns), VSS drop 2.14%
D      C, every port buffered halfway, held    3,310         stopped          not taken
E      C, every port buffered among its        1,843         2 markers        setup -123.2 ps after global route (the
       cells, held                                                            scan ports' held nets)
F1     C, return pins from the upper third's   1,741         0                143 return wires over 30% round
       height on every track; ports' delay
       cells held after the tree
F2     F1 on every second track                1,688         0                sign-off: setup +26.2 ps, hold +5.8 ps,
                                                                              6 pins over the slew limit (0.435 ns),
                                                                              drop 1.65% VDD, 1.56% VSS
G      F2, pins handed out by the buffers'     7,558         stopped          the blockage crowded the band's west end
       places, no cell in the west pin strip
H      G with the strip soft again and no      1,884         1 marker         29 return wires round, longest 327 um
       cell at the rows' ends (2 um)
I      H, return buffers in a region of        7,960         stopped          their wires to the registers crowded
       their own at the strip's east end                                      the strip
K      F2, pins on every free M6 track, clear  see below     0                routed repair: +6.7 / +6.0 ps; sign-off:
       of the supply stacks' landings                                         21 pins over the slew limit (0.355 ns)
L      F2, pins on every second free track,    see below     0                routed repair: +7.6 / +7.8 ps; sign-off:
       handed out by the buffers' places                                      setup +2.7 ps, hold +7.2 ps, 3 pins
       after global placement                                                 over the slew limit at SS (0.336 ns)
=====  ======================================  ============  ===============  =========================================

Global route figures are the tracks over capacity at the end of the flow's
global route; sign-off figures are from runs of groups of checks (``--only``)
on each trial's final database, slack at SS. The base takes F2 (this
revision's scripts, commit a913fee), so its layout is F2's, built again from
the committed files: routed repair +18.1 ps setup and +5.8 ps hold, 0
markers. Trials K and L were built from a913fee's netlist and partition;
their global routes warned of 3,079 to 4,264 tracks over 115% as the base's
did, and both ended routed repair with 0 markers.

The return inputs' wires on the base layout (``final.odb``, wire length from
the database, straight run from pin to buffer):

=====  ==========  =====================  ==============  ===============
trial  mean, um    more than 30% round    longest, um     longest straight
=====  ==========  =====================  ==============  ===============
F2     187         19                     303             243
K      185         72                     266             219
L      194         19                     277             191
=====  ==========  =====================  ==============  ===============

Neither K nor L is taken into this revision: K leaves more pins over the
limit, and L, though it leaves half as many, 0.1 ns less slow, ends with
setup +2.7 ps at SS against the base's +26.2 ps. The floorplan document
gives the cause (Return input).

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

The partition's layout of commit a913fee is that of 981cffb, built again
from the committed files; its sign-off run in the whole run below gave the
same figures and ``SIGNOFF PASS lsu_slice: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, faults``.

Top sign-off on the layout of a913fee
-------------------------------------

A whole ``make signoff`` was started from a clean checkout of commit
a913fee. Its top run judged every check on the base layout, the deck
included, and ended::

    SIGNOFF FAIL wigtown_lsu (not signed off): 21 passed; failed: routing, ir,
    drc, slack, clocks, sdc, constrained, exceptions, record; open: electrical;
    not applicable: frozen, antenna, faults

Four of the failures were the pending list's: routing, IR drop, slack and
the deck passed, and their rows (written for cee075b) had to go::

    fail pending/*: nothing fails under the pending row wigtown_lsu:drc: remove the row
    note: the deck ran on 168 of the die's 840 windows; --seed draws others
    note: 138928 markers lie in 14 rules that stock blocks break too, and are not judged
    drop/VDD  1.6506 % (at most 2), 11.6 mV at u_desc_cache.u_desc_tag.u_macro (159.411, 189.12)
    drop/VSS  1.5553 % (at most 2), 10.9 mV at _053810_ (65.88, 235.44)

The constraint audit of the functional mode at SS (which the sdc, clocks,
constrained and exceptions checks share) had not finished after the 60
minutes that a patience of 3 allows, while trial layouts and the deck ran
beside it on the same machine::

    error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)

The record check failed on the first pass's recorded figures (setup -8.8
ps, wire length 1.41e6 um). The top's configurations now take a patience of
6, the stale rows are gone, and the release run renews the record. The run
was stopped after the top's checks, since its pending list was wrong for
the late change too: a row named after the late change's configuration must
name one of its checks, and ``wigtown_lsu_eco:corridor`` did not, which
fails a run before it starts (``SIGNOFF ERROR``).

Figures of that run, all from the same layout as this revision's base:

=========================  =========  =========  =========
figure                     SS         TT         FF
=========================  =========  =========  =========
setup WNS, func            +26.2 ps   +150.6 ps  +203.2 ps
hold WNS, func             +21.5 ps   +16.6 ps   +5.8 ps
setup WNS, shift           +5,254 ps  +5,480 ps  +5,605 ps
hold WNS, shift            +21.5 ps   +16.6 ps   +5.8 ps
slew, pins over 0.32 ns    6          3          1
=========================  =========  =========  =========

TNS is 0 in every mode and corner. Power 183.3 mW (152.2 mW in the
macros), placed cells 70,442, cell area 10,018 um2, wire 1.379e6 um, 0
router violations, SLVT 4.86%. Flat timing on that layout
(``make flat-timing``): func SS setup +9.6 ps, hold +4.1 ps; FF setup +196.2
ps, hold +1.4 ps; clock insertion 571 ps and skew 68.3 ps at SS (302 and
35.2 ps at FF); boundary clock difference 58.87 ps at SS, over the 50 ps
budget, and 20.68 ps at FF. Hold cells at the top: 11,458 (9,369 port, 905
boundary, 402 scan hop, 782 internal) against 14,431 on cee075b, with
placed utilization 62.7% against 63.1%.

The clean run of 48246ec
------------------------

``make signoff THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--record`` from a
clean checkout of commit 48246ec (the layout scripts of a913fee, the top's
deck left out, patience 6), with an empty ``build/``. Its verdict
lines::

    SIGNOFF PASS lsu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PARTIAL wigtown_lsu (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, faults, record; not run: drc

Excerpts of the top's report::

    OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 6 pins over; worst ret_in_buffer1007/A 0.4347 ns (at most 0.32), ret_in_buffer922/A 0.3902 ns
          fail slew/func/TT: 3 pins over; worst ret_in_buffer1007/A 0.3876 ns
          fail slew/func/FF: 1 pins over; worst ret_in_buffer1007/A 0.3646 ns
    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  exceptions   3 of 3 items passed, 8293 s
    PASS  clocks       16 of 16 items passed, 8294 s
    PASS  constrained  19 of 19 items passed, 8295 s
    PASS  levels       1 of 1 items passed
    figures: synth_cells=47388 die_area_um2=82126 core_area_um2=18482 cell_area_um2=10018
             wire_length_um=1.3788e+06 power_mw=183.31 setup_slack_ns=0.026249 hold_slack_ns=0.005767

The top's constraint audit, which the clocks, constrained and exceptions
checks share, took 119 of the 120 minutes that a patience of 6 allows
(13:43 to 15:42 by the audit's files), so the top's configurations now take
a patience of 12. Clock figures of the top at SS: insertion 500 ps, skew
36.7 ps, port registers 19.2 ps from the mean (limit 47 ps). The
partition's figures equal those of its run on 981cffb above. The project's
checks that the run reached: scan shift, floorplan, hold cells and cell
count at both levels, SLVT share, the top's feed points and corridor, and
flat timing, which fails on the boundary clock difference alone (58.87 ps
at SS against 50 ps); all but flat timing pass. The run then built the late
change (0 cells added, 540 moved, op_* -46.0 ps and l1req_* +16.5 ps at SS
by its script) and was in the late change's sign-off, about two hours,
when this record was written.

A run of ``make signoff-eco`` on the late change built from the same base
layout (``make eco-top``, patience 6) ran beside the clean run and had not
finished its constraint audit when this record was written. By then 22
checks had passed (lock, rebuilt, placement, design, size, grid, structure,
crossings, equiv, frozen, rtl, bench, parasitics, corners, coverage, power,
lvs, routing, gatesim, macros, ir, mutants) and two were open::

    OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 8 pins over; worst ret_in_buffer1007/A 0.4345 ns (at most 0.32), ret_in_buffer922/A 0.4047 ns
    OPEN  slack        35 of 36 items passed
          fail setup/func/SS: -0.042286 ns (at least 0), op_valid to u_op_in.g_column[1].u_gate_first.u_icg/ENA;
          11 of 29787 endpoints miss, by 0.196 ns in all

The late change's own script reported -46.0 ps on ``op_*`` and +16.5 ps on
``l1req_*`` at SS after its 30 SLVT swaps; ``make eco-share`` moved 540 of
the top's 70,449 cells (0.77%) and none of a partition's, and ``make
check-corridor-eco`` found three other nets on M7 inside the corridor
(``_013323_``, ``net2360``, ``scan_out[1]``).

Boundary clock, return inputs and the corridor
----------------------------------------------

Flat timing of a913fee's layout failed on the boundary clock difference
alone: 58.87 ps at SS against the 50 ps that the port budgets assume
(20.68 ps at FF). A session that wrote out every one of the 33,436
register pairs across a partition boundary at SS showed that the top's
register was the later one in every pair:

==============================  ======  =========================
pairs                           count   launch less capture, ps
==============================  ======  =========================
top to a partition              4,812   +17.6 to +58.9
a partition to the top          28,604  -48.9 to -15.5
==============================  ======  =========================

The partitions' port registers arrive 302 ps behind their clock pins
(207 to 210 ps), at 509.5 ps on the mean, and the top's boundary registers
at 540.1 ps (529.2 to 571.3 ps). The offset was 18 ps already in the
clock tree stage's own timing on placement estimates (top registers 532.7
ps on the mean, partition pins 211 to 215 ps) and grew to 31 ps on the
routed tree. The top's clock tree stage now puts a ``BUFx12f`` by each
partition's clock pin (``flow/wigtown_lsu/partition_clock.tcl``), which
adds 23 to 32 ps at SS on placement estimates. A ``BUFx4`` at the leaf
that drives two partitions, the first try, added 60 ps, and setup after
the tree's repair fell to -74 ps; a ``BUFx4`` by the pin added 42 ps.

For the late change's operand budget, trial Q built the base's tree with
the tree builder's clock gate copies allowed (``-clone_clock_gates``), so
that a copy near its registers would take its clock later than the
operand clock gates, which stand about 230 ps ahead of the registers'
mean. The tree builder made no copy (44 gates before and after), and the
trial was stopped after the clock tree stage.

Return inputs, on this revision's netlist:

=====  ======================================  ============  ===============  =========================================
trial  change                                  global route  detailed route   result
=====  ======================================  ============  ===============  =========================================
M      F2 with the return input buffers in a   5,528 tracks  stopped at       the buffers' wires to the registers
       region of their own between the         over          10,260 markers   crowded the band's north edge, as in I
       return register's strip and the east                  in the fifth
       crossbar (x = 138.2 to 153.9 um)                      iteration
P      F2 with wires twice the layers' width   1,476         0 (1,760 s)      sign-off: 69 pins over the slew limit at
       (non-default rule) and a 230 um bound                                  SS (0.420 ns), 17 at TT, 4 at FF
       on their length; partition clock
       buffers
R      P with wires of the layers' width       2,188         0 (630 s)        commit 68c0aeb, the clean run below:
                                                                              2 return inputs over the slew limit at
                                                                              SS (0.373 ns), 1 at TT (0.326 ns)
U      R with the routed repair's round for    1,825         0                sign-off: no return input over the
       the scan enable trees, and the pins                                    limit; 6 of ``u_slice_ne``'s
       handed out by the buffers' places                                      ``lane_data`` pins over theirs at SS
       after global placement (as L)                                          (0.384 ns against 0.319 ns); setup
                                                                              +39.6 ps, hold +1.8 ps
=====  ======================================  ============  ===============  =========================================

The wide wires of trial P took more room over ``u_slice_ne``: 144 of the
540 ran more than 30% round (19 on F2), the mean length grew from 187 to
209 um, the longest to 350 um, and 166 wires exceeded the bound (50 on
F2). Its flat timing passed (boundary clock difference 28.08 ps at SS and
16.79 ps at FF; setup +4.4 ps, hold +21.9 ps at SS; hold +8.5 ps at FF),
which the partition clock buffers gave, and its own level's slack passed
(setup +24.9 ps, hold +8.0 ps).

Trial R is this revision (commit 68c0aeb). The bound on the return inputs'
length kept their wires straight: on its routed layout the 540 wires are
179 um long on the mean (187 on F2), one runs more than 30% round (19 on
F2), the longest is 258 um (303), and 28 exceed the bound (50), all of them
straight runs of 230 to 245 um from a pin to a buffer at the strip's west
end. Its detailed route took 630 s. The wires of trial U are 180 um long on
the mean, the longest 229 um, the longest straight run 184 um, and none
runs more than 30% round; it was not taken, for the partition input pins
that it left slow. Those are band-to-partition nets that went round: on
trial U's layout ``lane_data[36]`` of ``u_slice_ne`` runs 192 um from its
driver at (105.5, 234.9) um to its pin at (170.0, 246.2) um, 76 um apart
(96 um on R's layout), and ``lane_data[354]`` 168 um for 55 um. The
likely cause, not traced wire by wire: the return inputs, which the bound
routes first, come down on M7 across that stretch of the spine edge once
their pins follow their buffers.

Partition release run
---------------------

``signoff run -j 4 signoff/lsu_slice.toml --release`` ran on the
partition's layout at commit 37e4429 (the layout of 981cffb, built again;
the clean run below rebuilt its DEF byte for byte). A release runs every check,
counts no extra bench and compares the figures with ``runs/signoff.csv``
(``record``: 19 of 19 items within 2%)::

    SIGNOFF PASS lsu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's and the late change's release runs were not made: with items
open they cannot pass, and the record has to be renewed by a run of its own
before a release compares with it.

The clean run of 68c0aeb
------------------------

``make signoff`` ran on a clean checkout of commit 68c0aeb with an empty
``build/``, in one go, the steps side by side (``scripts/signoff_all``),
the deck included at the top, and ``SIGNOFF_FLAGS=--record``.
It began at 18:07 and the partition's sign-off ended 23 minutes in, the
top's build 27 minutes in, the late change's build 8 minutes after that;
the top's sign-off took 130 minutes beside the late change's, most of it
in the constraint audit.

Verdicts::

    SIGNOFF PASS lsu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN wigtown_lsu (not signed off): 29 passed; open: electrical; not applicable: frozen, antenna, faults, record
    SIGNOFF OPEN wigtown_lsu_eco (not signed off): 29 passed; open: slack, electrical; not applicable: antenna, faults, record

Excerpts of the top's report::

    OPEN  electrical   9 of 13 items passed, 891 s
          fail slew/func/SS: 68 pins over; worst u_coalescer.ir_line[8][22]$_DFF_P_/SE 0.4261 ns (at most 0.32),
               rebuffer1644/A 0.4261 ns (at most 0.32)
          fail slew/func/TT: 1 pins over; worst ret_in_buffer925/A 0.3262 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 904 s
          setup/func/SS 0.031185 ns, u_slice_ne/tag_lane[40] to u_coalescer.ir_match[12]$_DFF_P_/D
          hold/func/FF 0.010078 ns, u_coalescer.skid_entry[181]$_DFF_P_/QN to u_coalescer.head_entry[181]$_DFF_P_/SI
    PASS  ir           2 of 2 items passed, 1908 s
          drop/VDD 1.6899 % (at most 2), drop/VSS 1.4464 % (at most 2)
    PASS  drc          3 of 3 items passed, 6230 s
    PASS  clocks       16 of 16 items passed, 7786 s
          port_skew/func/SS/clk 0.020783 ns (at most 0.04715), mean 0.4293
    figures: synth_cells=47388 die_area_um2=82126 core_area_um2=18482 cell_area_um2=9683.6
             wire_length_um=1.3591e+06 power_mw=182.61 setup_slack_ns=0.031185

The 68 pins over the slew limit at SS are 60 scan enable pins and 4
buffer inputs and 2 buffer outputs on two scan enable nets (net1622, a ``BUFx2`` driving 47
``SE`` pins and 3 buffers, 0.426 ns; net1839, 0.326 ns) and two return
inputs (``ret_in_buffer925/A`` 0.373 ns, ``ret_in_buffer922/A`` 0.337 ns).
Case analysis holds ``scan_en`` constant in functional mode, so no repair
after placement, where the scan enable tree is built, saw those nets on
routed wires. The routed repair stage now gives them a round of their own
with ``scan_en`` and ``test_mode`` timed as plain inputs with no path from
them (commit cb01509). Run again from the routed repair stage on the clean
run's routed database, it split net1622 (24 and 29 loads) and moved its
drivers to SLVT, and sign-off's electrical and slack checks on the result
(``--only electrical,slack``) found only the two return inputs over the
limit at SS (the same 0.373 and 0.337 ns) and one at TT (0.326 ns), with
slack passing. The whole sign-off of that layout has not run.

Figures of the clean run by level and corner (ps; TNS is 0 everywhere):

==================  ===========  ===========  ===========  ===========  ===========  ===========
figure              slice SS     slice FF     top SS       top FF       flat SS      flat FF
==================  ===========  ===========  ===========  ===========  ===========  ===========
setup, func         +34.4        +180.8       +31.2        +203.8       +10.4        +203.9
hold, func          +24.2        +9.3         +30.2        +10.1        +28.3        +9.8
setup, shift        +5,671       +5,818       +5,254       +5,603       +5,268       +5,628
hold, shift         +24.2        +9.3         +30.2        +10.1        +28.3        +9.8
==================  ===========  ===========  ===========  ===========  ===========  ===========

Flat timing: clock insertion 455.7 to 490.8 ps at SS (skew 35.1 ps) and
242.8 to 274.9 ps at FF (32.1 ps), boundary clock difference 22.24 ps at
SS and 27.27 ps at FF against 50 ps (9.44 and 11.52 ps on the mean). The
top alone: clock latency 429 ps on the mean at SS, skew 31.0 ps, port
registers 20.8 ps from the mean; IR drop 1.69% VDD and 1.45% VSS, which
with the partition's 0.31% and 0.59% gives 2.00% and 2.04% against 3%;
power 182.6 mW (152.2 mW in the SRAMs and partitions); 0 judged DRC
markers (136,528 stock); utilization 53.3% planned and 61.1% placed; SLVT
5.60%; 66,466 placed cells, 7,481 of them hold cells (5,749 at ports, 77
on paths across the partition boundary, 717 on scan hops and 938 internal,
593 of those feeding SRAM pins), against 11,458 on a913fee's layout; die
82,125.5 um2.

Return input reach, the late change's operand paths, and the stage stamps
-------------------------------------------------------------------------

After the clean run of 68c0aeb, three things changed, each tried on a
layout and judged by ``signoff run --only`` before the next clean run.

Stage stamps. Each layout stage's stamp was meant to take ``config.mk`` up
to the next stage's heading, but make handed the shell the escaped heading
marks, so the match never held and every stage took the whole file: any
setting restarted the level at its floorplan. The heading marks now come
from a variable (commit cfba51c), and a placement setting restarts the top
at placement.

Return inputs. On the routed layout of cb01509 the two wires over the slew
limit ran 257 um from straight runs of 229 and 216 um: the pins stand in
bit order high on the east edge, and global placement puts each buffer by
the register bit that it feeds, up to the strip's west end. The top's hook
after global placement (``flow/wigtown_lsu/post_global_place.tcl``) now
moves each buffer east along its row in the strip until its pin is within
``RETURN_INPUT_REACH`` um, Manhattan; the rest of the run to the register
becomes the buffer's own wire.

=====  ==============================================  ===============  ===========================================
trial  change                                          detailed route   result (sign-off ``--only
                                                                        electrical,slack``, SS)
=====  ==============================================  ===============  ===========================================
V1     reach 190 um, 230 um bound (this revision):     about 10 min,    2 return inputs over 0.32 ns:
       184 buffers moved, up to 55.7 um                0 markers        ``ret_in_buffer795/A`` 0.340 ns
                                                                        (``ret_in[320]``, 259 um for a straight
                                                                        run of 188 um, 49 um more on M6 and 23
                                                                        more on M7) and
                                                                        ``ret_in_buffer1059/A`` 0.327 ns
                                                                        (``ret_in[72]``, 222 um); none at TT or
                                                                        FF; setup +18.5 ps, hold +9.7 ps
V2     reach 170 um, 200 um bound: 311 buffers         35 min, to 0     routed setup -74.1 ps and 79 pins at
       moved, up to 75.7 um                            markers after    their limits before repair; stopped in
                                                       the last mend    the repair's eighteenth round
R      cb01509's routed layout, the return inputs      two rounds of    23 wires, then 20; the longest 257.8, then
       over 200 um and 5% over their straight run      the whole        258.9 um; dropped
       routed again after the repair rounds            detailed route
W      V1's placement, and the routed repair           about 10 min,    every electrical item passes at SS, TT
       stage's step for the wires routed over          0 markers        and FF; setup +17.9 ps, hold +9.7 ps;
       205 um: 19 buffers moved east by 11.8                            the longest return input wire 204.3 um
       to 50.0 um with every other cell held,                           (259.3 on V1), ``ret_in[320]`` 140 um,
       their nets routed again (commit daa6f4b)                         ``ret_in[72]`` 174 um
=====  ==============================================  ===============  ===========================================

On V1's layout the 540 wires are 175 um long on the mean, the longest
straight run is 193 um, and one wire runs more than 30% round. Slew near
the limit does not follow length alone: ``ret_in[191]`` runs 220 um with
the same split of M6 and M7 as ``ret_in[72]`` and passes, and in the late
change of cb01509 ``ret_in[438]``, routed again at 238 um, passed where
its 257 um in the base had read 0.373 ns. Wires of about 220 um sit at the
limit, so the two that stay over it are the ones that the detailed route
led round.

Late change. The operand budget's worst path ran about 100 um of wire out
and back between the operand clock gates by the west edge and the gates
of their enables' other inputs. The late change now copies the far cells
of each late operand path to its endpoint, repairs on its routed wires
with the tree and registers held, and lets the threshold swaps take a
port's held buffer; the run record of the late change gives trials E1 to
E4. On the routed base of cb01509 (E4) sign-off read setup +2.0 ps at SS
against -22.5 ps on the clean run of 68c0aeb, with electrical, equiv and
frozen passing.

The clean run of 2f37e8d
------------------------

``make signoff THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--record`` on a
clean checkout of commit 2f37e8d with an empty ``build/``, in one go, from
01:03 to 03:23 by its log (140 minutes). The partition's final DEF equals
that of the clean run of 68c0aeb, and the top's that of trial W, byte for
byte. Verdicts::

    SIGNOFF PASS lsu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wigtown_lsu: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS wigtown_lsu_eco: 31 passed; not applicable: antenna, faults, record
    signoff: 36 passed, 1 failed: check-floorplan-final-top

Excerpts of the top's report::

    PASS  electrical   13 of 13 items passed, 906 s
          slew/func/SS 0 pins over; worst u_slice_ne/lane_data[382] 0.3126 ns (at most 0.3195)
    PASS  slack        36 of 36 items passed, 922 s
          setup/func/SS 0.017886 ns, u_slice_ne/tag_lane[182] to u_coalescer.ir_match[16]$_DFF_P_/D
    PASS  ir           2 of 2 items passed, 1579 s
          drop/VDD 1.7233 % (at most 2), drop/VSS 1.5766 % (at most 2)
    PASS  drc          3 of 3 items passed, 4943 s
    figures: synth_cells=47388 placed_cells=66818 die_area_um2=82126 cell_area_um2=9724.7
             power_mw=183.01 setup_slack_ns=0.017886 hold_slack_ns=0.009732

and of the late change's::

    PASS  frozen       7 of 7 items passed
    PASS  slack        36 of 36 items passed
          setup/func/SS 0.01005 ns, op_valid to u_op_in.g_column[0].u_gate_second.u_icg/ENA
    PASS  electrical   13 of 13 items passed
          slew/func/SS 0 pins over; worst wire29030/A 0.3145 ns (at most 0.32)
    figures: cells_added=23 cells_removed=3 cells_resized=568 cells_moved=661

The one failure of the project's own checks: the top's floorplan check on
the final database failed its return input reach item (3 buffers beyond
190 + 2 um, the farthest 193.2 um, ``ret_in[504]``), since the clock tree
stage's detailed placement moved buffers up to 3.2 um after the placement
hook had put each within 190 um. Commit 011bd3e gives the item 5 um for
legalization; run by hand on this run's final database it passes. Every
other own check passed, with each bad-input case.

Figures of the clean run by level and corner (ps; TNS is 0 everywhere):

==================  ===========  ===========  ===========  ===========  ===========  ===========
figure              slice SS     slice FF     top SS       top FF       flat SS      flat FF
==================  ===========  ===========  ===========  ===========  ===========  ===========
setup, func         +34.4        +180.8       +17.9        +214.3       +8.5         +210.6
hold, func          +24.2        +9.3         +27.2        +9.7         +28.3        +9.8
setup, shift        +5,671       +5,818       +5,249       +5,599       +5,262       +5,625
hold, shift         +24.2        +9.3         +27.2        +9.7         +28.3        +9.8
==================  ===========  ===========  ===========  ===========  ===========  ===========

The late change: setup +10.1 ps at SS and +168.4 ps at FF, hold +27.5 ps
at SS and +9.2 ps at FF, shift setup +5,252 and +5,601 ps; IR drop 1.73%
VDD, 1.57% VSS; power 183.1 mW; 0 judged DRC markers (136,698 stock).
``make eco-share``: 23 cells added (10 repair buffers, 7 slew buffers, 6
copies), 661 moved (540 return output buffers, 34 hold cells, 12 repair
buffers, 2 slew buffers, 2 port buffers) and 3 removed, of 66,825: 1.02%
against 5%, none in any partition; the corridor held 540 return nets on
M6 and 473 on M7 and no other net.

Flat timing: clock insertion 458.9 to 507.5 ps at SS (skew 48.6 ps) and
248.6 to 275.4 ps at FF (26.8 ps), boundary clock difference 24.92 ps at
SS and 19.52 ps at FF against 50 ps. The top alone: clock latency 435 ps
on the mean at SS, skew 42.8 ps, port registers 31.6 ps from the mean
(limit 47 ps); IR drop 1.72% VDD and 1.58% VSS, with the partition's
0.31% and 0.59% 2.03% and 2.17% against 3%; power 183.0 mW; 0 judged DRC
markers (136,448 stock); utilization 53.3% planned and 61.3% placed; SLVT
7.02%; 66,818 placed cells, 8,202 of them hold cells (6,801 at ports, 33
on paths across the partition boundary, 646 on scan hops and 722
internal, 578 of those feeding SRAM pins), against 7,481 on 68c0aeb's
layout; die 82,125.5 um2.

Release 1.0: the clean run of 80389a9 and the release runs
-----------------------------------------------------------

A clean run of commit cd074a2 (``make signoff THREADS=8 SIGNOFF_THREADS=8
SIGNOFF_FLAGS=--record``, from 03:42) rebuilt the final DEFs and netlists of
the partition, the top and the late change byte for byte equal to those of
the clean run of 2f37e8d, and each of the project's own checks that ran in
it passed, the top's floorplan check included. Its top-level sign-off did
not finish. A release run of the partition had been started beside the
two top-level sign-offs, and 48 minutes in the machine ran out of memory
and the kernel killed the top's sign-off process (10 GB resident). The run
was stopped and is not counted. The partition's release run on that
checkout passed::

    SIGNOFF PASS lsu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A second clean run, of commit 80389a9 (documents changed since cd074a2, no
input of any build), ran from 04:54 to 07:17 by its log (143 minutes),
with the partition's release run beside it only while the top was being
built. Its final DEFs and netlists equal those of the clean run of
2f37e8d, and so does every figure of its three sign-off reports, so the
tables above stand for it too, and ``runs/signoff.csv`` did not change::

    SIGNOFF PASS lsu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wigtown_lsu: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS wigtown_lsu_eco: 31 passed; not applicable: antenna, faults, record
    signoff: 37 passed, 0 failed

Excerpts of the top's report::

    PASS  electrical   13 of 13 items passed
          slew/func/SS 0 pins over; worst u_slice_ne/lane_data[382] 0.3126 ns (at most 0.3195)
    PASS  slack        36 of 36 items passed
          setup/func/SS 0.017886 ns, u_slice_ne/tag_lane[182] to u_coalescer.ir_match[16]$_DFF_P_/D
    PASS  drc          3 of 3 items passed, 5201 s
          note: 136448 markers lie in 15 rules that stock blocks break too, and are not judged

``signoff run -j N signoff/NAME.toml --release --out build/release/NAME``
on that checkout, with the run's databases (``-j 4`` for the partition,
``-j 7`` for the top and the late change, the two side by side after the
clean run, 07:14 to 09:02):
::

    SIGNOFF PASS lsu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wigtown_lsu: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS wigtown_lsu_eco: 32 passed; not applicable: antenna, faults

The record check passed 19 of 19 items at the partition and 20 of 20 at
the top and at the late change.

A release run counts no extra bench and compares the run's main figures
with ``runs/signoff.csv`` (``record``).

The same on another machine
~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the machine was replaced, a clean run of commit 552baa8 (records and
documents changed since 80389a9, no input of any build) was made the same
way on a fresh clone with an empty ``build/``: 14:16 to 15:25 by its log (69
minutes). It gave the same verdicts and "signoff: 37 passed, 0 failed",
and ``--record`` left ``runs/signoff.csv`` unchanged, so every recorded
figure of the three levels came out the same. The release runs on its
databases (``-j 7``; the top and the late change side by side, then the
partition, 15:25 to 16:38) passed at all three, with the record check at
19 of 19 items at the partition and 20 of 20 at the top and the late
change::

    SIGNOFF PASS lsu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS wigtown_lsu: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS wigtown_lsu_eco: 32 passed; not applicable: antenna, faults

The mended RTL
--------------

The four RTL mends (:doc:`rtl_mends`, freeze at commit ec31421) change the
top's logic and leave the partition's RTL as it was, so the top was laid out
again and the partition's layout, rebuilt, gave the figures of release 1.0
at sign-off (setup +34.4 ps, hold +9.3 ps, cell area 5,230.4 um2).

A clean run of commit ec31421 (``make signoff THREADS=8 SIGNOFF_THREADS=8
SIGNOFF_FLAGS=--record`` on a fresh clone with an empty ``build/``, on the
machine before this one) ended when that machine was shut down, with the
top's deck still running. By then the partition had SIGNOFF PASS (28
passed), every item of the top's sign-off that had ended had passed, and two
steps had failed:

* ``check-floorplan-final-top``, return input reach: the buffer of
  ``ret_in[537]`` stood 201.6 um from its pin, against 190. Placement had
  held it within reach, and the clock tree stage's legalization had moved
  ``ret_in_buffer1057`` 11.7 um west. The clock tree stage now runs the
  same reach step as global placement (``flow/wigtown_lsu/return_inputs.tcl``,
  commit 0a49b08): up to three rounds, each moving every buffer beyond
  ``RETURN_INPUT_REACH`` to 1 um inside it, then legalizing and checking the
  placement. On the layout of commit 0a49b08 the check passed with the
  farthest buffer 189.9 um from its pin (``ret_in[469]``).
* The late change's sign-off, setup at SS (:doc:`eco_revision`, On the
  mended RTL), mended in commit 14ffdfc.

On the top laid out from commit 14ffdfc, sign-off's ``--only
frozen,equiv,rtl,electrical,routing,placement,structure`` on the late change
failed one item: slew at SS, ``u_slice_ne/lane_coord[134]`` at 0.3318 ns
against 0.3146. The base had the same pin at 0.3399 ns by the router's
timer. Its net ran 201 um from a ``BUFx3`` 50 um west of the pin, up over the
partition on M6 and M7 and back down, round the crowded spine band (140% of
the tracks asked for near x 113, y 223). The flow's routed repair had left
it 8% over its limit after the round that times ``scan_en`` and
``test_mode`` as plain inputs, whose routing had led the wire round; its
warning named the pin. Two more rounds of ``repair_routed_timing`` with a
3% margin, tried on that layout, found no repeater that gained and were
undone. With the same wire, the router's timer gave 287 ps at the pin
behind a ``BUFx6f``, 276 ps behind a ``BUFx8`` and 264 ps behind a
``BUFx12f``. The routed repair stage now grows each buffer or inverter that
drives a pin past its slew limit to ``BUFx12f`` or ``INVx13``, legalizes it
with every other cell held and routes its nets again (commit 65c4d0b). On
the same top it grew that driver alone; no pin but the two held return
inputs that the stage's next step mends was left past its limit, the
partition came out unchanged, and sign-off's ``--only slack,electrical``
passed on the base (setup +13.0 ps, hold +4.3 ps) and on the late change
(setup +11.4 ps, hold +4.3 ps).
