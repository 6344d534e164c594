First full pass: clock trees, routing and sign-off
==================================================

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

Top (sign-off run on commit cee075b):

::

    fail structure unread_input: 512 unread inputs not listed under [[allow]]: op_data[1008], ...
    fail crossings reset/rst_n: ring_rst_n to u_ring_station.cfg_update_wanted: stage 1 of 2 ... must feed one flip-flop
    fail crossings other/rst_n: ring_rst_n: matches no crossing that an earlier entry has not taken
    fail electrical slew/func/SS: 144 pins over; worst u_return_stage.payload[340]$_DFF_P_/D 0.5022 ns (at most 0.32)
    fail electrical port_buffers: 154 ports meet logic with no buffer or pad between: op_valid, ret_in[217], ...
    fail slack setup/func/SS: -0.008776 ns, u_merge_buffer.sd_slot[1]$_DFF_P_/QN to u_l1_req.sd_out_entry[313]$_DFF_P_/D; 1 of 29787 endpoints
    fail slack hold/func/SS: -0.003468 ns, ret_in[327] to u_return_stage.payload[327]$_DFF_P_/D; 2 of 29783 endpoints
    fail ir drop/VDD: 8.0891 % (at most 2), 56.6 mV at u_merge_buffer.u_merge_data0.u_macro (117.266, 215.808)
    fail drc rule/M6.W.2: 343 of 'Max. vertical width of M6 : 640nm' at (93.07, 190.28) ... stock blocks have none
    fail drc rule/V7.M7.EN.1: 62 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
    fail levels lsu_slice: build/signoff/lsu_slice/report.json says FAIL
    SIGNOFF FAIL wigtown_lsu (not signed off): 23 passed; failed: structure, crossings, ir, drc, slack, electrical, levels

The run took 101 minutes on 4 threads. Setup at TT and FF is met (+177.7 and
+215.5 ps), hold at TT and FF too (+9.0 and +7.8 ps). The top's own clock
tree has 427 ps of insertion and 40.4 ps of skew at SS, and its port
registers lie within 25.2 ps of the mean arrival. Power is 182.6 mW, of
which 151.8 mW in macros (the four partitions' own runs and the SRAMs).

The structure and shift-mode crossing items were mended in the configuration
after this run: the 512 store-data bits that no format packs are listed, and
the shift-mode reset entry went, since the shift constraints time both reset
pins against their clocks. A run of those two checks on the same layout
passes structure and leaves only the functional reset crossing, whose cause
(the test-mode bypass mapped to an AND-OR cell that the constant does not
close) stands in ``signoff/pending``. The other misses have these causes:

* The return inputs run about 250 um from the east edge with no repeater, as
  the floorplan keeps repair off them, so their slew at SS reaches 0.50 ns.
  Their hold misses by 3.5 ps at two bits.
* Timing repair removed port buffers, among them ``op_valid``'s; the return
  inputs that got hold delay cells count as meeting logic.
* Halving the band's M5 straps left register files between straps, and the
  drop at ``u_merge_data0`` reaches 8.1%. The flow's own estimate had read
  3.6% after the change.
* Where the band's M5 straps now meet the M8 straps under the return
  register, the stacked supply vias merge their M6 landings (405 markers of
  two rules in two columns).
* The levels check wants the partition's own run to pass.

The project's own checks on the same layouts:

===================================  ==========================================================
check                                result
===================================  ==========================================================
scan shift (``make scan-shift-*``)   pass: all 16 partition chains, all 84 top chains
                                     (20 of the top's own, 64 through the partitions)
flat timing (``make flat-timing``)   fail: func SS setup -28.0 ps (1 endpoint), hold -15.2 ps
                                     (TNS -313 ps); FF setup +222 ps, hold +3.7 ps; insertion
                                     490 ps, skew 58.7 ps at SS
SLVT share (``make slvt-share``)     pass: 10.3% partition, 3.9% top
floorplan (``check-floorplan-*``)    pass: 27 checks partition, 46 top, on the final databases
feed points                          pass: 80 points on 10 M9 straps of each net
corridor (``make check-corridor``)   pass: no signal wire in the 2,593 um2 (M6) and 3,469 um2
                                     (M7) held over ``u_slice_nw``
four-state reset (``reset-check``)   pass: 1,664 checks, none unknown
===================================  ==========================================================

Each of these was also run on its bad input and failed, as it must.
