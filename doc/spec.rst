Wigtown-LSU specification
=========================

Wigtown-LSU is the typed storage-image load-store address unit of a GPU
shader core. It takes operations from the operand collector on its west edge,
16 lanes a beat, turns each lane's image coordinates into a 48-bit byte
address through a cached image descriptor, and sends 128-byte line requests
and 32-byte store sectors to the L1 on its east edge. It also carries the
L1's 540-bit return bus from east to west through one register stage. It runs
at 1.06 GHz in ASAP7 and holds about 192,000 placed cells and 15 SRAMs.

What the ports and registers do is given in :doc:`interface`. This page gives
the structure behind them: levels, units, pipeline, memories, clocks and the
contract between the top and its partitions. The floorplan and its budgets are
in :doc:`floorplan`.

Levels and units
----------------

The top level ``wigtown_lsu`` (the spine) holds four instances of the
address-slice partition ``lsu_slice``: ``u_slice_nw``, ``u_slice_ne``,
``u_slice_sw`` and ``u_slice_se``. The partition is hardened once and placed
four times. Its parameter ``ADDRESS_PIPES`` (address pipes a partition) has its
default in the RTL and is never overridden at instantiation. It may be 4 or 5;
3 pipes give 12 lanes a cycle at most and miss the rate of 16.

==================  =========  ==============================================================
unit                level      job
==================  =========  ==============================================================
lsu_op_in           top        two column operand registers, beat numbers, credits, op_ready
lsu_desc_cache      top        descriptor tag and data SRAMs, valid flops, hit check, miss
                               request, fill, replay of waiting beats
lsu_dispatch        top        half beats and descriptor fields to the partitions
lsu_coalescer       top        beat's 16 tags, equality matrix, leader-select loop, one line
                               request a cycle
lsu_crossbar        top        reads a store beat's staged texels once, gathers one sector and
                               its byte mask a cycle
lsu_merge_buffer    top        16-line write-combining buffer, line match, flush
lsu_l1_req          top        request and store data channels and their order
lsu_return_stage    top        540-bit return register, payload gated by the valid bit
lsu_ring_station    top, ring  ring node, CONFIG and STATUS, holding register, handshake
lsu_config          top        core copy of the configuration, handshake, initial fetch
lsu_slice_in        partition  lane input registers, descriptor register
lsu_addr_pipe       partition  bounds, swizzle, multiplies, address, texel packing
lsu_stage_buf       partition  staging SRAMs and their read port
lsu_slice_out       partition  tag queue, tag output registers
==================  =========  ==============================================================

Wrappers hold every SRAM (``lsu_sram_64x256``, ``lsu_sram_64x21``,
``lsu_rf_64x64``), the clock gate (``lsu_clock_gate``, the kit's integrated
clock gate with its test enable), the two-flop synchronizer (``lsu_sync``) and
the reset synchronizer (``lsu_reset_sync``). No other module instantiates a
memory macro, a kit cell or a crossing.

Beats, columns and half beats
-----------------------------

Accepted beats go in turn to the west column (``u_slice_nw`` takes lanes 0 to
7, ``u_slice_sw`` lanes 8 to 15) and the east column (``u_slice_ne`` and
``u_slice_se`` likewise). The first beat after reset goes west. Each column has
one operand register, which takes every second beat and holds it two cycles.
Each partition therefore gets 8 lanes every second cycle, and takes them as two
half beats of 4 lanes: its lanes 0 to 3 in the first cycle and 4 to 7 in the
second. The descriptor comes with the first half, straight from the descriptor
SRAM through the hit check.

A partition's pipes take lanes in groups of ``ADDRESS_PIPES``: with 4 pipes,
each half beat is one group. With 5, the first cycle takes lanes 0 to 4 and
the second lanes 5 to 7. The descriptor fields that later pipe stages use
travel down the pipe with their group, because the partition's descriptor
input changes every second cycle.

Pipeline and latency
--------------------

Edges are counted from the edge that accepts a beat (edge 0), for a beat whose
descriptor hits.

======  ==========  ==========================================================
edge    where       what is captured
======  ==========  ==========================================================
0       spine       beat in its column's operand register; the descriptor
                    SRAMs latch ``op_handle[5:0]`` straight from the port
1       partition   first half beat, descriptor fields and hit
2       partition   second half beat
2 to 6  partition   first group through five pipe stages: bounds and
                    swizzle, two multiply stages, address sum, pack and tag
7       partition   second group leaves the pipes; the beat's 8 texels are
                    written to the staging SRAMs in one cycle
8       partition   tag output register (8 line tags)
9       spine       coalescer input register and equality matrix
10      spine       first line request formed by the loop; merge-buffer line
                    match
11      spine       L1 request output register drives the port
======  ==========  ==========================================================

The first request of an operation, load or store, leaves at edge 11, two
cycles inside the bound of 13. With five pipes the first group waits for
lane 4 and enters the pipes at edge 3, so it and every later row of the table
stand one edge later for every beat, and the first request leaves at edge 12.
The sustained rate is one beat, one line request and one 32-byte sector a
cycle, when each beat's lanes fall in one line and its descriptor hits.

Partition interface
-------------------

Every partition port is registered on both sides of the boundary. A partition
drives nothing combinationally from an input.

==================  ====  =====  ====================================================
port                dir   bits   meaning
==================  ====  =====  ====================================================
lane_valid          in    1      a half beat is offered (the top gates it with the hit)
lane_second         in    1      0 for lanes 0 to 3, 1 for lanes 4 to 7
lane_mask           in    4      active lanes of the half beat
lane_coord          in    192    4 lanes of {layer, y, x}
lane_data           in    384    4 lanes of store data, {c3[15:0], c2[15:0], c1, c0}
lane_store          in    1      store beat
lane_last           in    1      op_last of the beat
lane_beat           in    8      beat number
desc_valid          in    1      descriptor fields are valid (with the first half)
desc_hit            in    1      the lookup hit; a first half without it is dropped,
                                 and so is its second half
desc_base           in    48     base
desc_mip_offset     in    32     mip_offset
desc_width          in    16     width
desc_height         in    16     height
desc_layers         in    16     layers
desc_pitch          in    24     pitch
desc_array_stride   in    32     array_stride
desc_format         in    3      format
desc_swizzle        in    2      swizzle
cfg_oob_clamp       in    1      CONFIG.oob_clamp from the core copy
tag_valid           out   1      a beat's tags are at the head of the queue
tag_lane            out   408    8 lanes of {line[40:0], offset[6:0], size[1:0], valid}
tag_slot            out   6      staging slot of the beat
tag_store           out   1      store beat
tag_last            out   1      op_last of the beat
tag_beat            out   8      beat number
tag_pop             in    1      the top takes the head beat
stage_rd_valid      in    1      read a staging slot
stage_rd_slot       in    6      slot to read
stage_rd_data       out   512    8 lanes of 64-bit texels, low bytes first; bytes
                                 above a texel narrower than 64 bits are free
stage_rd_done       out   1      stage_rd_data holds the slot that was asked for
clk, rst_n          in    1      core clock and reset (already synchronized by the top)
scan_en, test_mode  in    1
scan_in, scan_out   in/o  16
==================  ====  =====  ====================================================

A tag's valid bit is 1 for a lane that is active and not dropped. Its line and
offset are address bits 47 to 7 and 6 to 0; its size is the beat's.

**Tag queue.** Each partition queues the tags of up to 8 beats in
``lsu_slice_out``. ``tag_valid`` and the head's fields stand in the output
registers. When the top pulses ``tag_pop`` for one cycle, the partition
presents the next beat two edges later (one for the input register, one for
the output register), so a partition gives a beat every second cycle at most,
which is its column's rate. The top pops both partitions of a column together.
``tag_pop`` is the one partition input that the spine drives from logic
rather than a register. It is formed from the partitions' registered
``tag_valid`` and ``tag_store`` and the coalescer's flops, and must arrive
within the spine's share of the boundary path. A registered pop could only
follow a head that had already been seen, and each column would then give a
beat every third cycle.

**Staging.** A partition numbers the store beats that it takes (the hit
ones) modulo 64 and writes a store beat's 8 texels into slot ``n`` of its two
staging SRAMs, lanes 0 to 3 in ``u_stage_lo`` and 4 to 7 in ``u_stage_hi``,
in the cycle after the second group leaves the pipes. Both partitions of a
column take the same beats, so their slot numbers agree. A read is served in
the next cycle in which no write is due. ``stage_rd_done`` rises for one cycle
with the data, which then holds until the next read.

**Credits.** ``lsu_op_in`` counts, for each column, beats taken that the
coalescer has not yet popped, and takes no beat into a column that has 8. It
also counts store beats whose staging slot the crossbar has not yet read, and
takes none with 48 outstanding in a column, so that a slot is never written
before it has been read. A beat dropped on a miss is not counted.

Coalescer
---------

The coalescer takes the tags of one beat from the two partitions of a column,
west and east in turn, in beat order. At its input register it computes a 16
by 16 equality matrix of the lanes' line addresses, with valid lanes only. Its
loop then holds only a priority pick of the lowest pending lane, the row of the
matrix for that lane, and the update of the pending mask, so that it issues one
line request a cycle. A beat with no valid lane produces one request with an
empty mask (a load) or none (a store). A store beat with no valid lane that
carries ``op_last`` waits until the merge buffer has taken every earlier
request, then raises ``store_flush``, which flushes the buffer as a closing
store request would. The loop waits while the next stage cannot take a
request.

Merge buffer and crossbar
-------------------------

A store line request goes to the merge buffer, which matches its line against
the 16 lines that it holds, in flops. On a miss it allocates the lowest free
slot, and the request channel sends the store line request. The request and
its lane mask then go to the crossbar's job queue.

Slots are freed ahead of need. While stores need new lines, at most one slot
is free and nine or more lines are neither full nor already due to leave, the
oldest of those lines is marked to leave, one a cycle. The counts and the
choice are made from flops a cycle earlier, so they add no logic to the line
match or to the take of a request. Waiting for the last free slot keeps up to
15 lines in the buffer while stores return to them.

A line marked in one cycle has its one sector accepted five cycles later, and
its slot can be allocated in the sixth. At one new line a cycle, five marked
lines are therefore on their way out at any time. The limit of nine leaves
seven slots for those five, for the free slot that the arriving line takes,
and for the line allocated in the cycle of the count, which the count does not
yet see. With a limit of ten, stores that open a new line with every beat run
at 0.88 beats a cycle.

Each column has its own crossbar (``u_crossbar_w``, ``u_crossbar_e``),
placed beside that column so that only a gathered sector crosses the die.
A crossbar reads a store beat's staged texels once, 512 bits from each
partition of the column, into a 1,024-bit register. It issues the read as
soon as the beat stands at the head of the north partition's tag queue,
one cycle before the pop, so that the read falls between the partition's
staging writes in a stream of stores. The merge buffer keeps one job queue
in beat order and only the head job's crossbar gathers, so the two
crossbars write sectors in beat order. For each job it gathers,
one cycle for each sector that the job's lanes touch, a 32-byte sector and its
byte mask, and writes it into the merge buffer.

The merge buffer keeps data in four 64x64 register files (64 bits of each
sector, 16 lines of 4 sectors) and the byte masks in a fifth. Line address,
line valid, sector written, sector full, age and the count of assigned but
unwritten sectors are kept in flops, which allocation clears. The first write
to a sector writes its whole mask field and later writes set mask bits under
the register file's write mask, so a reused slot never carries an old mask,
and the mask is accumulated without a read. A sector is full when one write has
covered all its 32 bytes.

A line that leaves is read one sector a cycle through the register files' read
port into the store data channel's output register, which has a skid entry so
that ``l1req_sd_ready`` does not reach the leave selection. A store to a line
that is still leaving waits at the line match until the line's last sector has
been accepted, then allocates a slot and sends a new store line request.

Where two lanes of a beat write the same byte, the merge buffer drops the lower
lane's byte from the job before it reaches the crossbar, so the crossbar needs
no byte priority of its own.

For a store beat that hits, the staged texels reach the crossbar at edge 13,
the sector is gathered at edge 14 and written into the register files at edge
15.

Return stage
------------

The return register has 540 flip-flops. The 539 payload bits are behind a
clock gate enabled by ``ret_in[539]``. The valid flip-flop runs on the free
clock with the core reset, so that it falls after a single beat and is known
after reset.

Memories
--------

==================  ==================  =========  ==================================================
instance            macro               level      use
==================  ==================  =========  ==================================================
u_desc_tag          fakeram7_64x21      top        stored handle and its parity bit, a set
u_desc_data         fakeram7_64x256     top        256-bit descriptors
u_merge_data0..3    fakeregfile_64x64   top        merge data, 64 bits of each sector
u_merge_mask        fakeregfile_64x64   top        32-bit byte mask of each sector
u_stage_lo, _hi     fakeram7_64x256     partition  staged texels of lanes 0 to 3 and 4 to 7
==================  ==================  =========  ==================================================

That is 7 memories at the top and 8 in the partitions, 15 in all. The
fakeram7 macros are single-port with a registered read: the address is taken
at the edge and the data follows that edge, with the old word on a write. The
fakeregfile has one write and one read port, each with its own clock pin, and
a write mask. Reset clears no memory, so no state that decides a transfer
(descriptor valid, line valid, sector written) is held in one. The project's
own models of the three macros are in ``rtl/models``. The macros' Liberty views
are typical-only, so every slow and fast figure that rests on them is an
estimate.

Clocks, resets and modes
------------------------

============  ============  ================  ============
clock         port          functional        scan shift
============  ============  ================  ============
core          ``clk``       0.943 ns          10 ns
ring          ``ring_clk``  4.0 ns, async     10 ns
============  ============  ================  ============

The modes are ``func`` (``scan_en`` and ``test_mode`` low) and ``shift``
(both high). Every functional flip-flop is a scan flip-flop with a synchronous
reset. Each reset pin goes through ``lsu_reset_sync``: three flip-flops in the
domain's clock for assertion and release alike, and in test mode the pin
itself. The port registers take their reset from the second flip-flop, held
until the third releases, and the rest of the domain from the third, so a port
goes idle one edge before the logic behind it resets. The synchronized core
reset goes to the partitions through their ``rst_n`` port.

The clock crossings are the configuration handshake (request from core to
ring, acknowledge from ring to core, each through ``lsu_sync``), the holding
register read by the core only while the synchronized acknowledge is high, the
update-wanted flag (ring to core), the STATUS flags parity_error and
core_in_reset (core to ring) and the ring's return of core_in_reset (ring to
core), each through ``lsu_sync``.

Clock gates (``lsu_clock_gate``) stand in front of wide registers that load
on an enable, such as the column operand registers, the tag queue, the
partition's descriptor register and the return payload. Their test enable is
``scan_en``, so every flip-flop is clocked in shift mode.

Scan
----

The top declares ``scan_in[83:0]`` and ``scan_out[83:0]``. Chains 0 to 18
hold the top's own core-domain flip-flops and chain 19 the ring domain. The
partition declares 16 chains, and each partition's chains come straight to top
ports: 20 to 35 for ``u_slice_nw``, 36 to 51 for ``u_slice_sw``, 52 to 67 for
``u_slice_ne`` and 68 to 83 for ``u_slice_se``. No chain is longer than 800
flip-flops, and each holds one clock domain. The chains are stitched by
location after global placement, so the RTL ties the top's own outputs and the
partition's outputs low.

RTL freeze
----------

The RTL is frozen at commit ec31421. A later change to ``rtl/`` needs a reason
from a report, a review or a failing test, and its run record names that
reason. From freeze on, CI measures line and branch coverage too. The
partition's RTL is unchanged since the first freeze (commit b32e73c).

At freeze the two levels measure as follows (synthesis at SS of commit
ec31421, with ``ADDRESS_PIPES`` at 4):

===================  ========  ==========  ================
level                cells     registers   cell area, um2
===================  ========  ==========  ================
``lsu_slice``        24,441    8,040       7,116.0
``wigtown_lsu`` own  47,244    12,806      9,876.1
===================  ========  ==========  ================

Both are over the plan's estimates (22,000 and 18,000 cells). The layout
scripts computed the outline at 54% utilization from the netlists of the first
freeze. The top keeps that core height (``OUTLINE_CORE_HEIGHT``) so that the
die does not move when the RTL is mended. The outline script reports the
height that 54% would give when it differs, and for the netlist of commit
ec31421 it gives the same one (53.9% planned by its own count).

=========================  ===================================================
item                       value
=========================  ===================================================
partition                  100.170 x 150.390 um (15,064.6 um2), 1.501 tall to
                           wide, core 14,528.0 um2
top die                    206.496 x 397.710 um (82,125.5 um2)
spine band                 94.73 um between the partition rows
column channels            3.906 um
utilization as planned     54.0% partition, 53.3% top (floorplan check of
                           the final databases, clean run of commit 2f37e8d)
=========================  ===================================================

Size as built
-------------

The estimates were 22,000 cells a partition and 18,000 for the top's own
logic, which with the four partitions gives about 106,000 placed cells. The
block as built is larger after synthesis and larger again after layout. No
function was cut and nothing was padded to meet the estimates. Cells are
counted without taps, end caps, fill and decaps, and without the SRAMs and
the partitions that the top places as macros.

==========================  ========  ===============  ===============
level                       estimate  synthesis        placed
==========================  ========  ===============  ===============
``lsu_slice``, each         22,000    24,439 (+11%)    30,394 (+38%)
``wigtown_lsu`` own logic   18,000    47,233 (+162%)   70,353 (+291%)
whole block                 106,000   144,989 (+37%)   191,929 (+81%)
==========================  ========  ===============  ===============

These are the netlists and layouts of the clean run of commit 65c4d0b, from
the RTL of commit ec31421 (the partition's layout is that of commit 981cffb,
built again). Counted with their SRAMs and partition boxes, the netlists hold
24,441 and 47,244 cells. The first full pass (commit cee075b) had placed
31,705 cells a partition and 72,789 at the top, the layout of commit a913fee
70,442 at the top, the clean run of commit 68c0aeb 66,466 and that of
release 1.0 (commit 80389a9) 66,818.

Synthesis by unit
~~~~~~~~~~~~~~~~~

The layout takes each level's netlist flat, in which only the flip-flops
keep the names of their units. ``make synth-units`` synthesizes each level once more with its units
kept as modules, writes the table of each level to
``build/synth_units/<level>/units.txt`` and compares the sum of the units with
the flat netlist of ``make synth``. Kept borders stop some optimisation across
them, so the sum of the units may differ from the flat level by at most 6% of
its cells and 2% of its area (``UNITS_CELL_TOLERANCE``,
``UNITS_AREA_TOLERANCE``), and must hold exactly its registers. The kept
netlists serve only this count. ``make synth-units-bad`` leaves one flip-flop
out of the partition's kept netlist and passes only when the comparison fails
on it.

The figures below come from ``make synth-units`` on the RTL of commit
011fe8a for the partition and of commit ec31421 for the top. Areas include the
SRAMs.

======================  ========  ==========  ===============
``lsu_slice`` unit      cells     registers   cell area, um2
======================  ========  ==========  ===============
u_out                   5,669     3,305       1,216.0
g_pipe[0].u_pipe        3,964     711         560.4
g_pipe[1].u_pipe        3,966     711         558.6
g_pipe[2].u_pipe        3,984     711         560.5
g_pipe[3].u_pipe        3,913     711         555.7
u_in                    2,433     1,107       403.7
u_stage_buf             1,578     784         3,299.9
the level's own logic   80        0           5.3
sum of the units        25,587    8,040       7,160.0
flat netlist            24,441    8,040       7,116.0
======================  ========  ==========  ===============

=============================  ========  ==========  ===============
``wigtown_lsu`` unit           cells     registers   cell area, um2
=============================  ========  ==========  ===============
u_op_in                        11,955    4,743       1,885.0
u_coalescer                    10,542    1,370       1,433.6
u_merge_buffer                 7,623     1,926       2,337.6
u_crossbar_w                   6,239     1,359       940.6
u_crossbar_e                   6,266     1,359       942.7
u_l1_req                       2,782     1,047       428.8
u_return_stage                 1,082     540         181.4
u_desc_cache                   1,047     372         1,736.0
u_ring_station                 222       66          31.1
u_config                       59        18          8.7
u_core_reset, u_ring_reset     18        6           2.6
u_dispatch                     2         0           0.2
the level's own logic          27        0           1.8
partition boxes                4         0           0
sum of the units               47,868    12,806      9,930.1
flat netlist                   47,244    12,806      9,876.1
=============================  ========  ==========  ===============

The units exceed the flat partition by 4.7% of its cells and 0.6% of its
area, and the flat top by 1.3% and 0.5%. Each address pipe is built for its
own place, which is why the four differ by up to 71 cells.

The partition is over its estimate because of its four address pipes (15,827
cells together), which carry the packed texel through all five stages, and
the tag queue of ``u_out``, which holds 8 beats in 3,305 flip-flops. At the
top, five units hold 89% of the cells: ``u_op_in`` with the two column
operand registers, each a whole beat of 8 lanes' coordinates and store data
(2,320 flip-flops a column), the coalescer with its 16 by 16 equality matrix,
the two crossbars (one a column) and the merge buffer. At both levels every
register maps to a ``DFFHQN`` cell, whose only output is inverted, so that the
layout can swap in its scan twin. An inverter follows wherever logic reads the
true value. Of the inverters in the flat netlists of commit 011fe8a, 3,875 of
6,174 in the partition and 9,434 of 11,179 at the top take a flip-flop's QN.

Placed cells by kind
~~~~~~~~~~~~~~~~~~~~

``make cell-count-slice`` and ``make cell-count-top`` sort the components of a
level's final DEF into kinds. They read ``build/<level>/final.def`` and the
netlist of ``make synth``, which you can name otherwise with
``CELL_COUNT_SLICE_DEF``, ``CELL_COUNT_TOP_DEF``, ``CELL_COUNT_SLICE_NETLIST``
and ``CELL_COUNT_TOP_NETLIST``. The netlist must be the one that the layout
took. The rules are tried in this order, and a component that none of them
names, or one that is not placed, fails the count:

========================  ============================================================
kind                      rule
========================  ============================================================
fill and decap            name begins with ``FILLER`` or ``DECAP``
taps and end caps         name begins with ``TAP`` or ``PHY_EDGE_ROW``
ties                      cell ``TIEHI*`` or ``TIELO*``, whatever its name, because the
                          router names the copies after the cell they feed
macros                    named in the netlist and not a standard cell (SRAMs, and the
                          partitions at the top)
scan flip-flops           named in the netlist, cell ``SDF*``
flip-flops without scan   named in the netlist, cell ``DFF*``
logic from synthesis      any other cell named in the netlist
clock tree                ``clkbuf``, ``clkload``, ``sram_clock_buffer``
hold delay cells          ``hold``
port buffers              ``port_buffer``, ``ret_out_buffer``, ``ret_in_buffer``
timing and slew repair    ``rebuffer``, ``load_slew``, ``remap``, ``split``, ``clone``,
                          ``wire``, ``gate_buffer``
========================  ============================================================

In the last four rules the name begins with the given word, followed by a
digit or an underscore. Placed cells are all components but macros, taps,
end caps, fill and decaps. ``make cell-count-bad`` adds one cell named
``spare_gate_0`` to the partition's DEF and passes only when the count fails
on it.

Scan does not show as cells of its own. The layout swaps each flip-flop for
its scan twin in place, under the same name, and stitches the chains through
the twin's scan input. Scan therefore shows as the ``SDF*`` cells, as many
as the registers of synthesis, and as area (0.3645 against 0.2916 um2 at
drive strength x1). Each return input meets a held buffer of its own
(``ret_in_buffer``), which counts as a port buffer.

The figures below are those of the layouts of the clean run of commit
65c4d0b (``make cell-count-slice`` and ``make cell-count-top``):

============================================  ===========  ============  ===========
kind                                          lsu_slice    wigtown_lsu   whole block
============================================  ===========  ============  ===========
logic from synthesis                          15,887       33,707        97,255
scan flip-flops                               8,040        12,806        44,966
ties                                          0            64            64
clock tree                                    451          1,121         2,925
hold delay cells                              3,190        10,739        23,499
port buffers                                  959          2,960         6,796
timing and slew repair                        1,867        8,956         16,424
placed cells                                  30,394       70,353        191,929
synthesized cells the layout removed          512          719           2,767
taps and end caps (not counted as placed)     1,744        2,899         9,875
fill and decaps (not counted as placed)       41,916       54,291        221,955
============================================  ===========  ============  ===========

Each partition places 5,955 cells more than it synthesized (24%), and the
top 23,120 (49%). Hold delay cells are the largest part at both levels; at
the top they are 15.3% of the placed cells, and ``make hold-cells-top`` sorts
them by class (9,329 at ports, 31 on paths across the partition boundary, 785
on scan hops and 594 internal, 480 of those feeding SRAM pins). At the top
they fell from 11,458 on the layout of commit a913fee once the partitions'
clock pins were delayed to meet the top's registers (floorplan document,
Clocks), to 7,481 in the clean run of commit 68c0aeb and 8,202 in that of
release 1.0; of the 2,537 more on this layout than on release 1.0's, 2,528
are at ports, and which ports take them was not counted.
Timing and slew repair (1,364 and 7,898 ``rebuffer``, 501 and 219
``remap``, 2 and 838 ``load_slew`` cells, 1 ``wire`` cell at the top), the
port buffers (at the top 1,880 ``port_buffer``, 540 ``ret_in_buffer`` and
540 ``ret_out_buffer``) and the clock tree (at the top 1,110 tree buffers, 4
partition clock buffers and 7 SRAM clock buffers) make up the rest. The top's
tree has 432 more buffers than release 1.0's (678).

Verification plan
-----------------

The self-checking testbench ``tb/wigtown_lsu_tb.sv`` drives the top and
models the operand collector, the L1 and the ring. Its scoreboard is a
reference model written from this specification. It has these runs:

=======================  ===================================================================
run                      what it shows
=======================  ===================================================================
test=workload            sustained rate: lanes, requests and store bytes a cycle
                         (``FIGURE lanes_per_cycle``, ``requests_per_cycle``,
                         ``store_bytes_per_cycle``); store phase long enough to fill the
                         merge buffer; first-request latency; RG8 and RGBA8 stores that
                         open a new line with every beat (``FIGURE new_line_*``), held
                         to one beat, one line request and 32 bytes a cycle (RG8) and
                         to 32 bytes a cycle (RGBA8)
test=r2_store_load       a one-sector store then a load of the same line, also in the next
                         cycle; order and a completion bound
test=r3_return_beat      a single return beat followed by idle cycles
test=r4_handles          back-to-back operations with different handles and formats in
                         one column
test=r5_slot_reuse       a slot reused after a full line; stale masks never leave
test=r6_core_reset       core reset alone in mid-traffic; a lookup and an access in the
                         first cycle after it ends
test=r7_ring_reset       ring reset alone in mid-traffic and during a configuration update;
                         a flit in the first cycle after it ends
test=miss_fill           misses, fills racing lookups, fills of other handles, a second
                         beat waiting behind a miss
test=backpressure        back-pressure on each output channel, and an L1 that holds its
                         request channel until store data arrives
test=bounds              out-of-bounds lanes (drop and clamp), empty lane masks, each
                         swizzle and format, beat numbers, empty load requests, and store
                         operations closed by a beat with no lane left
test=ring_access         ring reads and writes of every register, flits for other nodes,
                         a configuration update during traffic
test=random              a random mix of all of the above
=======================  ===================================================================

The partition is also tested alone. ``tb/lsu_slice_tb.sv`` drives the ports
of one ``lsu_slice`` as the partition interface above allows, including
combinations that the top never forms, and checks every tag and staged texel
against the same reference. The sign-off of ``lsu_slice`` runs it as an extra
bench, and ``make bench`` runs it after the top's runs.

=======================  ===================================================================
run                      what it shows
=======================  ===================================================================
test=stream              a random stream of loads and stores with random pops, misses with
                         ``lane_valid`` low or high, a descriptor with no half beat offered,
                         a core reset, and slots read again after their first read
test=qualifiers          first halves without a hit or without ``lane_valid``, each followed
                         by its second half and then a beat that hits; every slot read again
                         with other beats through the pipes in between
=======================  ===================================================================
