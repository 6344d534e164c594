First full pass: clock trees, routing and sign-off
=================================================

Both levels were taken from the netlists of commit b32e73c past placement for
the first time: scan stitching, clock trees, routing, fill and GDS, then the
sign-off command. The runs below are those that decided something, in the
order they were made. Slack is at SS with 5% derate unless a corner is named.

Partition: first sign-off run
-----------------------------

The partition routed with no violation left by the router and went through a
whole sign-off run (scripts of commit 7773bc1, 26 min 45 s on 6 threads).

::

    SIGNOFF FAIL lsu_slice (not signed off): 24 passed; failed: structure, clocks, electrical, record
    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
    fail slew/func/TT: 61.801 ps (at most 60), g_pipe[0].u_pipe.texel[46]$_DFF_P_/CLK; 3 of 8040 pins over
    fail port_buffers: 10 ports meet logic with no buffer or pad between: desc_valid, lane_valid, rst_n, ...
    error run: runs/signoff.csv has no row for lsu_slice: run once with --record, and commit it

Setup slack was +35.9 ps, hold +9.0 ps, port skew 11.4 ps, IR drop 0.26% (VDD)
and 0.25% (VSS), power 24.6 mW, line and branch coverage 100%. The four
failures had these causes and fixes:

* ``test_mode`` is declared with the other scan ports but the partition needs
  none, since the top's reset synchronizer applies the test-mode bypass. It is
  listed under ``[[allow]]`` with that reason.
* The three slow clock pins sat on the register leaf on which the flow had hung
  an SRAM's 25 fF clock pin. Each SRAM now gets a clock buffer of its own, fed
  from the net above the nearest register leaf.
* Ten ports met logic gates directly. A port that meets any gate now gets a
  buffer at its pin.
* The record check needs a first run with ``--record``.

Top: clock tree
---------------

The top's first clock trees failed in ways that the partition's did not show.

==================================================  ==========  ==========  ============
tree and repair                                     setup, ps   hold, ps    hold buffers
==================================================  ==========  ==========  ============
partition views written with ideal clocks           -397.7      -1.3        11,801
views with propagated clocks, tree skew unbounded   -434.3      -4.3        11,873
tree skew bounded to 25 ps                          -105.5      -14.8       11,885
own SRAM clock buffers, shift repair adds only      -628.4      +5.0        27,948
delay cells freed, shift repair on scan inputs      +11.4       -15.3       9,283
==================================================  ==========  ==========  ============

* The partition's timing views had been written from a stale constraint file
  with ideal clocks, so their clock-tree path was 0 and the tree clocked the
  partitions' pins with the top's registers, 280 ps too late. The views are now
  written from the committed constraints with propagated clocks (226 to 350 ps
  of clock-tree path at SS).
* Unbounded, the tree builder spent up to 280 ps of skew on data paths, and
  hold repair ran into its cell limit. A bound of 25 ps gave a tree skew of
  17 ps.
* One SRAM hung on a register leaf made that leaf drive 139 fF with a 548 ps
  slew, which took 105 ps from the descriptor tag path into the partitions.
* Hold repair in shift mode, where setup has 10 ns, sized down cells on paths
  that are critical in functional mode (setup fell to -434 and then -628 ps).
  It now adds buffers only, and only on checks that functional mode does not
  time.
* With the kit's HB delay cells allowed (the platform bars every xp cell) hold
  took 9,283 cells instead of 11,885 and setup met.

Top: partition pins on tracks
-----------------------------

The first global route of the top stopped at pin access: 1,467 pins of the
mirrored copies (``u_slice_ne`` MY, ``u_slice_se`` R180) lay off the top's
tracks. With the kit's track offsets (M3 at 9 + 36k nm, M5 at 12 + 48k nm) a
copy mirrored left to right cannot have its M3 and its M5 pins on tracks at
once, for any origin. Placing the east copies unmirrored put their tag pins at
the far end, and the placed top's overflow rose from 7.5% to 12.4% of gcells.
Both levels now lay M5 tracks at 3 + 48k nm, so that the mirrored copies land
both layers on tracks when their far edge is 54 nm past a multiple of 144 nm.
The floorplan check confirms every M3 and M5 pin of the four copies on the
top's tracks.

Top: congestion
---------------

==========================================  =================  ===========
placed top, scratch global route            gcells over        worst
==========================================  =================  ===========
east copies unmirrored                      12.4%              38 tracks
mirrored, 25% of every layer held back      7.5%               19 tracks
mirrored, 10% of M6 and M7 held back        2.5%               14 tracks
==========================================  =================  ===========

M6 and M7 at the top carry long straight runs and lose only the M8 grid's
stacked vias, so the global route now holds back 10% of them rather than the
platform's 25%. The flow's global route after the clock tree, with its hold
buffers, still ended with 17% of the die over the adjusted capacity, though
with no gcell edge short of free tracks, so it now goes on to detailed
routing. The repair that follows global routing then added 14,801 buffers on
13,479 nets into and over the partitions to cure crosstalk, which no limit of
this block asks for, and the worst spot rose to 558%. Those cures are now
turned off.

Top: first complete route
-------------------------

The first detailed route with crosstalk cures off stalled at 1,712
violations, most of them on M2 and M4 within 40 um of the west pins, and left
nets unrouted. Two causes stood out in the layout there. Each top M5 strap
column stacks vias from the M1 and M2 rails at every row, so the band's
east-west wires on M2 and M4 must pass a column of via landings every 5.4 um.
And the port buffers stood in a solid column at the west pins, which carry a
pin on most M4 tracks. The band's M5 straps now stand 10.8 um apart, the
first 5.4 um from the edge, and a soft blockage keeps 4 um of rows open at
the west pins, with each port buffer placed halfway between its pin and the
cells on its net.

==========================================  ============  ==============
placed top                                  gcells over   DRC at the end
==========================================  ============  ==============
M5 straps every 5.4 um                      2.5%          1,712, unrouted
M5 straps every 10.8 um, open west rows     0.4%          1
==========================================  ============  ==============

Detailed routing then went from 44,774 violations in its first pass to 644
in its sixth and 1 at its end, and the flow stopped at
extraction, which refused the short that was left (between ``ret_in[319]``
and a neighbouring net). The route step now mends the router's last markers
on the routed database before fill (``tools/route_finish.tcl``).

Final build of this pass
------------------------

Both levels were then built again from commit 3aa261e (scripts) on the frozen
RTL, the partition first, and signed off. The partition took 6 minutes to
GDS, the top about 45 minutes, most of it in detailed routing, which ended with no
violation after the route step's mend.

Partition (sign-off run on commit cee075b, whose layout scripts equal
3aa261e's):

::

    SIGNOFF FAIL lsu_slice (not signed off): 26 passed; failed: electrical
    fail slew/func/SS: 16 pins over; worst rebuffer12/A 0.3382 ns (at most 0.32), rebuffer10/A 0.3379 ns (at most 0.32)

The run before it, on commit bf488a9, had passed every check (SIGNOFF PASS,
27 passed). Between the two, the port buffers moved from their pins to
halfway between pin and loads, which lengthened the nets into the repair
buffers ``rebuffer10`` and ``rebuffer12`` past what the last repair saw on
its estimates. The next run gives the flow's repair a slew margin.

========================================  ================  ================
partition figure                          bf488a9           3aa261e
========================================  ================  ================
setup WNS, SS (func)                      +39.9 ps          +34.7 ps
hold WNS, FF (func)                       +7.1 ps           +5.8 ps
port registers from the mean arrival      7.3 ps            8.8 ps
clock skew, insertion (SS)                not read          22.1 ps, 268 ps
clock slew at registers (TT)              27.2 ps           27.8 ps
slew over the limit at SS                 0 pins            16 pins
IR drop VDD, VSS                          0.29%, 0.59%      0.40%, 0.59%
power (workload, TT)                      24.2 mW           24.1 mW
router violations                         0                 0
placed cells, utilization                 not read          31,705, 58.2%
SLVT share                                not read          10.3%
========================================  ================  ================
