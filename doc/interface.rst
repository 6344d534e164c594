Wigtown-LSU interface
=====================

This page gives everything that can be seen at the ports and registers of
``wigtown_lsu``. It is written so that you can verify the block from it alone.
Every output is registered unless the table says otherwise. All signals are
active high except the two resets. A transfer happens on a rising edge of the
port's clock when its valid and ready are both high.

Conventions
-----------

Lane ``i`` (0 to 15) of a wide bus lies at bits ``[W*i+W-1 : W*i]``, where W is
the lane width. Addresses are byte addresses of 48 bits. A line is 128 bytes
and is named by address bits 47 to 7. A sector is 32 bytes, so a line has four
sectors, numbered 0 to 3 by address bits 6 and 5. Multi-byte values are
little-endian: byte ``k`` of a value lies at bits ``[8k+7 : 8k]``.

Ports
-----

Operand in (west, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

======================  =====  =====  ====================================================
port                    dir    bits   meaning
======================  =====  =====  ====================================================
``op_valid``            in     1      a beat is offered
``op_ready``            out    1      the block takes the beat at this edge
``op_last``             in     1      last beat of its operation
``op_store``            in     1      1 for a store beat, 0 for a load beat
``op_handle``           in     20     descriptor handle of the beat
``op_lane_mask``        in     16     active lanes
``op_coord``            in     768    16 lanes of {layer[15:0], y[15:0], x[15:0]}
``op_data``             in     2048   16 lanes of store data, four 32-bit components
                                      {c3, c2, c1, c0}; ignored for loads, and bits
                                      31 to 16 of c2 and c3 are read by no format
======================  =====  =====  ====================================================

``op_ready`` is a register output and does not depend on ``op_valid`` in the
same cycle. It is low while the core domain is in reset, while the
configuration has ``enable`` clear, while a descriptor miss is being served,
in the cycle in which a fill is written, while a configuration update waits
between operations, and while the block's internal queues are full. The
sender must hold a beat until it is taken.

Each accepted beat gets a beat number, counted from 0 after reset, modulo 256,
over loads and stores alike.

L1 request channel (east, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================  =====  =====  ====================================================
port                    dir    bits   meaning
======================  =====  =====  ====================================================
``l1req_valid``         out    1      a request is offered
``l1req_ready``         in     1      the L1 takes it
``l1req_store``         out    1      0 for a load request, 1 for a store line request
``l1req_line``          out    41     line address, bits 47 to 7
``l1req_lane_mask``     out    16     lanes served by this load request
``l1req_offset``        out    112    16 lanes of 7-bit byte offsets within the line
``l1req_size``          out    2      log2 of the texel size in bytes
``l1req_beat``          out    8      beat number of the load beat
``l1req_beat_last``     out    1      last request of that beat
======================  =====  =====  ====================================================

A store line request carries only ``l1req_line``; its mask, offsets, size,
beat and last fields are zero. In a load request, offsets and lanes outside
``l1req_lane_mask`` are zero.

L1 store data channel (east, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================  =====  =====  ====================================================
port                    dir    bits   meaning
======================  =====  =====  ====================================================
``l1req_sd_valid``      out    1      a sector is offered
``l1req_sd_ready``      in     1      the L1 takes it
``l1req_sd_line``       out    41     line address, bits 47 to 7
``l1req_sd_sector``     out    2      sector index within the line
``l1req_sd_last``       out    1      last sector of this line's write-back
``l1req_sd_data``       out    256    sector data
``l1req_sd_mask``       out    32     byte mask; a clear bit means the byte is not written
======================  =====  =====  ====================================================

Descriptor miss and fill (east, ``clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================  =====  =====  ====================================================
port                    dir    bits   meaning
======================  =====  =====  ====================================================
``desc_miss_valid``     out    1      a descriptor is requested
``desc_miss_ready``     in     1      the L1 takes the request
``desc_miss_handle``    out    20     handle requested
``desc_fill_valid``     in     1      a descriptor arrives; always taken, there is no ready
``desc_fill_handle``    in     20     its handle
``desc_fill_data``      in     256    the descriptor
======================  =====  =====  ====================================================

Return bus (``clk``)
~~~~~~~~~~~~~~~~~~~~

======================  =====  =====  ====================================================
port                    dir    bits   meaning
======================  =====  =====  ====================================================
``ret_in``              in     540    from the L1 (east); bit 539 is valid, 538 to 0 payload
``ret_out``             out    540    to the operand collector (west), one cycle later
======================  =====  =====  ====================================================

``ret_out[539]`` is ``ret_in[539]`` of the previous edge, and is 0 while the
core domain is in reset. ``ret_out[538:0]`` takes ``ret_in[538:0]`` only at an
edge where ``ret_in[539]`` is 1, and otherwise holds. Its value before the
first valid beat after power-up is undefined.

Configuration ring (north, ``ring_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================  =====  =====  ====================================================
port                    dir    bits   meaning
======================  =====  =====  ====================================================
``ring_clk``            in     1      ring clock, 250 MHz, asynchronous to ``clk``
``ring_rst_n``          in     1      ring domain reset, active low, asynchronous
``ring_id``             in     7      this station's node number, a strap
``ring_in``             in     48     flit from the previous station
``ring_out``            out    48     flit to the next station
======================  =====  =====  ====================================================

A flit is {valid[47], write[46], response[45], node[44:38], register[37:32],
data[31:0]}. The station registers every flit for one ``ring_clk`` cycle. A
valid request flit (response 0) whose node equals ``ring_id`` is answered in
place: the outgoing flit has response 1, the same node, register and write
bits, and as data the register's value after the access (for a write to
CONFIG, the value written as the register holds it, and for a write to
STATUS, its value after the clear). Every other flit passes unchanged.
A flit with valid 0 leaves as all zeros. While the ring domain is in reset,
``ring_out`` is all zeros and incoming flits are dropped.

Clock, reset and test (west and north)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================  =====  =====  ====================================================
port                    dir    bits   meaning
======================  =====  =====  ====================================================
``clk``                 in     1      core clock, 1.06 GHz (0.943 ns)
``rst_n``               in     1      core domain reset, active low, asynchronous
``scan_en``             in     1      scan shift enable; 0 in functional mode
``test_mode``           in     1      scan test; 0 in functional mode
``scan_in``             in     84     scan chain inputs
``scan_out``            out    84     scan chain outputs; 0 until the chains are stitched
======================  =====  =====  ====================================================

Registers
---------

The ring domain holds these registers, addressed by the flit's register
field. An address not listed reads 0 and ignores writes, and is still
answered.

========  ==========  ======  =======  ==================================================
address   name        access  reset    fields
========  ==========  ======  =======  ==================================================
0x00      CONFIG      rw      0x5      [0] enable: the operand port may take beats
                                       [1] oob_clamp: clamp out-of-bounds coordinates
                                       (1) or drop those lanes (0)
                                       [2] parity_check: a descriptor tag parity
                                       error counts as a miss
                                       [31:3] read 0
0x01      STATUS      ro/w1c  0x0      [0] config_current: the core holds CONFIG as
                                       it stands, and no update is under way
                                       [1] parity_error: sticky, set when the core
                                       saw a tag parity error; write 1 to clear
                                       [2] core_in_reset: the core domain is in reset
                                       [31:3] read 0
========  ==========  ======  =======  ==================================================

The core does not read CONFIG directly. It keeps its own copy and takes a new
one through a four-phase handshake between operations (see
:ref:`config-update`). A write to CONFIG therefore takes effect in the core
only after ``STATUS.config_current`` reads 1.

The core keeps its own ``core_in_reset`` and ``parity_error`` flags, which
reach STATUS through a two-flop synchronizer in ``ring_clk``. A change of
either shows in STATUS up to three ``ring_clk`` cycles after the core makes
it, and ``config_current`` falls when ``core_in_reset`` rises.

Address generation
------------------

Each active lane of a beat is checked against the descriptor's extents. A lane
is in bounds when ``x < width``, ``y < height`` and ``layer < layers``. With
``oob_clamp`` clear, an out-of-bounds lane is dropped: it gets no request and
no store. With ``oob_clamp`` set, each coordinate at or beyond its extent is
replaced by the extent less one, and the lane goes on. A lane whose descriptor
has a zero extent is always dropped.

The texel size is ``1 << size`` bytes, where ``size`` follows from the format
(see :ref:`formats`). The byte offset of texel (x, y, layer) in its mip level
is::

    linear  (swizzle 0 or 3):  layer*array_stride + y*pitch + (x << size)
    tiled   (swizzle 1):       layer*array_stride + (y>>3)*(pitch<<3)
                               + ((x>>3) << (6+size)) + ({y[2:0], x[2:0]} << size)
    Morton  (swizzle 2):       layer*array_stride + (y>>3)*(pitch<<3)
                               + ((x>>3) << (6+size))
                               + ({y[2],x[2],y[1],x[1],y[0],x[0]} << size)

The address is ``base + mip_offset + offset``, modulo 2^48, with its low
``size`` bits then cleared, so that a texel never crosses a sector. The
products use the full widths of the fields (a 16 by 24 bit product for the
pitch term and 16 by 32 bits for the layer term) and the sum wraps at 48 bits.

.. _formats:

Descriptor and formats
~~~~~~~~~~~~~~~~~~~~~~

A descriptor is the 256-bit word that ``desc_fill_data`` carries.

==========  ================  ====================================================
bits        field             meaning
==========  ================  ====================================================
47:0        base              byte address of the image
79:48       mip_offset        byte offset of the mip level that the handle names
95:80       width             extent in x, texels
111:96      height            extent in y, texels
127:112     layers            number of array layers
151:128     pitch             bytes from one row to the next
183:152     array_stride      bytes from one layer to the next
186:184     format            texel format, below
191:187     reserved          ignored
193:192     swizzle           0 linear, 1 tiled, 2 Morton, 3 linear
255:194     reserved          ignored
==========  ================  ====================================================

========  ========  =====  ==================================================
format    name      size   texel, from the lane's components
========  ========  =====  ==================================================
0         R8        0      c0[7:0]
1         RG8       1      {c1[7:0], c0[7:0]}
2         RGBA8     2      {c3[7:0], c2[7:0], c1[7:0], c0[7:0]}
3         R16       1      c0[15:0]
4         RG16      2      {c1[15:0], c0[15:0]}
5         RGBA16    3      {c3[15:0], c2[15:0], c1[15:0], c0[15:0]}
6         R32       2      c0
7         RG32      3      {c1, c0}
========  ========  =====  ==================================================

Requests
--------

Loads
~~~~~

The lanes of a load beat that are active and not dropped are grouped by line.
The block sends one load request for each line, in the order of the lowest
lane that each line holds. The request's mask names the lanes in that line,
and its offsets give each lane's address bits 6 to 0. The last request of the
beat has ``l1req_beat_last`` set. A load beat with no lane left sends exactly
one request, with a zero mask and line, the beat's size, and
``l1req_beat_last`` set, so that the operand collector can close the beat.

Stores
~~~~~~

Store beats are merged in a write-combining buffer of 16 lines. The lanes of a
store beat are grouped by line as for loads. For each line that the buffer
does not hold, the block allocates a slot and sends a store line request with
the line's address. Each lane then writes its texel's bytes into the line.
Where two lanes of one beat write the same byte, the higher-numbered lane wins;
between beats, the later beat wins.

A line leaves the buffer through the store data channel, one sector a cycle
in ascending sector order, sending only the sectors that were written and each
with its byte mask. Its final sector carries ``l1req_sd_last``. Lines leave
one at a time, so the sectors of two lines never interleave. A line leaves:

1. when each of its four sectors has taken a write that covers all 32 bytes
   (a line filled a few bytes at a time is not seen as full, and waits for one
   of the other causes);
2. when a store needs a new line while at most one slot is free and nine or
   more lines are neither full nor already due to leave: the oldest of them,
   and one more each cycle while this holds, so that slots are free before the
   new lines need them;
3. after the last beat (``op_last``) of a store operation has been merged,
   every line that the buffer holds;
4. before a load request to the same line is sent;
5. while any request waits for ``l1req_ready``: lines whose store line
   requests have been accepted leave, oldest first, so that store data never
   waits for the request channel.

A line with a cause leaves at no fixed cycle, and a line that keeps taking
lanes can stay in the buffer until they stop.

A line never leaves, and its slot is never reused, while a lane that was
assigned to it has not yet written its bytes. A line that takes a lane in a
cycle does not start to leave in that cycle. A store to a line that is leaving,
or whose last sector has not yet been accepted, waits until that sector is
accepted, then allocates a slot and sends a new store line request. At most
one store line request for a line is therefore open at the L1 at any time.

Order between the channels
~~~~~~~~~~~~~~~~~~~~~~~~~~

These rules hold at the ports and are what the L1 may rely on:

* Requests of one beat leave in the order above, and beats leave in the order
  in which they were accepted.
* A line's store line request is accepted before any of its sectors is
  offered.
* A load request to a line is offered only after the last sector of every
  earlier store to that line has been accepted.
* A sector carries the bytes of every earlier store beat to its line, with the
  later value where two wrote the same byte.
* The store data channel never waits for the request channel.
* The L1 may hold ``l1req_ready`` low until it has the data of the store
  line requests that it accepted since ``rst_n`` last rose.
* Requests of two load beats to one line may be sent in any order relative to
  sectors of other lines; the order of load requests among themselves is beat
  order.

Descriptor misses and fills
---------------------------

The top caches 64 descriptors, direct-mapped on ``handle[5:0]``. A lookup hits
when the set is valid, its stored handle equals the beat's, and (with
``parity_check`` set) the stored parity bit equals the XOR of the stored
handle's 20 bits. A parity mismatch sets ``STATUS.parity_error`` and counts as
a miss.

On a miss the beat waits in the block and ``op_ready`` falls. A beat accepted
in the cycle after the missing one waits too, so that beats keep their order.
The block raises ``desc_miss_valid`` with the missing handle and holds it
until ``desc_miss_ready``. Only one miss is outstanding at a time. It is
served by a fill with the same handle; fills with other handles are written
too, and leave the miss outstanding. After the serving fill the waiting beats
are looked up again in order, and a beat that misses again makes a new miss
request.

A fill is taken at every edge where ``desc_fill_valid`` is high. It writes its
set one cycle later and marks the set valid, replacing what the set held.
``op_ready`` is low in the cycle of that write, so a lookup never meets a fill
on the memory port. A lookup of a set in the cycle after its fill is written
sees the new descriptor. A replay of a waiting beat also waits out every cycle
in which a fill is written, and ``op_ready`` stays low until the edge at which
the descriptor memories are read for the last waiting beat, so a new beat
never meets a replay on the port. A beat accepted in the cycle after a replay
that misses again waits too.

The L1 answers each accepted miss request with exactly one fill of that
handle, without waiting for the data of store line requests, and keeps
``desc_miss_ready`` low while it still owes a fill. A line need not leave the
buffer while a beat waits for a fill, so an L1 that held a fill for store
data could hang the block. The L1 may also send fills that nobody asked for.
A fill taken before the edge at which its miss request is accepted does not
serve that request, and one taken at that edge does. The block can therefore
offer its next miss request while the L1 still owes a fill, and the L1 holds
that request off with ``desc_miss_ready`` until it has sent the fill.

.. _config-update:

Configuration update
--------------------

The core runs from its own copy of CONFIG. A ring write to CONFIG marks an
update as wanted. The core sees this through a synchronizer. When no
operation is open at the operand port (after an ``op_last`` beat, or before
the first beat) and no beat is still inside the block, the core raises a
request. The ring station copies CONFIG into a holding register that ring
reset does not clear, then raises an acknowledge. The core loads every bit of
the holding register at one edge and drops its request, and the station drops
its acknowledge. While an update is wanted the core takes no new operation.

Resets
------

``rst_n`` and ``ring_rst_n`` are asynchronous at the pins. Each is
synchronized into its own clock domain by three flip-flops, for assertion and
release alike. Count the edges of the domain's clock after its reset pin falls
as 1, 2, 3. At the third edge the port registers take their idle values, and
the rest of the domain takes its reset values at the fourth. A transfer at the
third edge is therefore the last one, and the logic behind the port still runs
when it is made. A domain is in reset, with every output idle, from the third
edge after its reset pin falls until the third edge after the pin rises. Ports
and logic run again from the fourth edge after the rise. In test mode the pin
drives the domain's resets directly.

Core reset alone
~~~~~~~~~~~~~~~~

Everything in the core domain returns to its reset state: beats in flight are
lost, the descriptor cache is empty (the valid bits are cleared; the memories
keep their contents but are not used), the write-combining buffer is empty and
its data is lost, an outstanding miss is forgotten, the beat number restarts at
0, and ``ret_out[539]`` is 0. While in reset the block offers nothing on any
port and ``op_ready`` is low. Store line requests whose last sector the L1
has not taken get no more data, so the L1 must drop them at a core reset.
The ring domain goes on and answers flits. ``STATUS.core_in_reset`` reads 1
from when the ring sees the core's reset until the ring has handed that flag
back to the core, so a reset of any length shows, and after a short reset it
can stay 1 for a few ``ring_clk`` cycles after the core leaves reset. While
the ring sees the flag it holds its acknowledge low and ignores the core's
request, so a handshake that the reset cut short is dropped. After reset ends,
the core waits until the ring has seen the flag fall, then fetches CONFIG
through a whole handshake that starts after the reset. ``op_ready`` stays low
until that fetch ends, and its end sets ``STATUS.config_current``, within 12
``ring_clk`` cycles after ``op_ready`` rises.

Ring reset alone
~~~~~~~~~~~~~~~~

The ring registers return to their reset values and ``ring_out`` is zero
until the reset ends. The ring makes no new update request, so the core keeps
the configuration that it holds and traffic goes on. A handshake that was under
way completes. If the ring had already acknowledged it, the core takes the
holding register as it stood, which the reset does not change; otherwise the
ring loads the holding register after the reset and the core takes CONFIG's
reset value, 0x5. A CONFIG write that the ring answers at the first or second edge
after ``ring_rst_n`` falls can still start an update, which then gives the
core 0x5. A core that waits after its own reset to fetch CONFIG
goes on waiting until the ring is out of reset. ``STATUS.config_current`` reads 0 from the reset until the next
configuration handshake ends (after a CONFIG write, or the fetch after a core
reset), even when the core holds 0x5. A flit that arrives in the first cycle
after the reset ends is handled normally.

Races and their outcomes
------------------------

==============================================  ==================================================
case                                            outcome
==============================================  ==================================================
two lanes of a beat write one byte              the higher-numbered lane's byte is stored
two store beats write one byte                  the later beat's byte is stored
store to a line, then a load of it              the line leaves first; the load request follows
                                                its last accepted sector
store beat, then a load beat to the same line   as above, even when the load is the next beat
in the next cycle
any request held by ``l1req_ready``             lines whose requests were accepted leave; the
                                                data channel is never blocked by it
store to a line that is still leaving           waits for its last sector to be accepted, then
                                                allocates and sends a new store line request
lane merged into a line in the cycle that it    cannot happen: a line that takes a lane in a
would start to leave                            cycle does not start to leave in that cycle
fill arriving before its miss request is        written; the miss stays outstanding until a
accepted                                        fill at or after the edge that accepts it
fill of a set while a beat looks it up          the fill is written first; ``op_ready`` is low
                                                in that cycle, so no lookup meets it
fill for a handle other than the missed one     written; the miss stays outstanding
miss while another is outstanding               cannot happen; the second beat waits, and is
                                                looked up after the first is served
back-pressure on ``l1req_ready``                requests hold; the block stops taking beats
                                                once its queues are full
back-pressure on ``l1req_sd_ready``             sectors hold; lines stay in the buffer; stores
                                                that need a slot wait
back-pressure on ``desc_miss_ready``            the miss request holds
ring write of CONFIG during traffic             taken by the core at the next gap between
                                                operations; beats of one operation all see one
                                                configuration
core reset in mid-traffic                       see "Core reset alone"; in the first cycle after
                                                the reset ends, ``op_ready`` is still low
ring reset in mid-traffic                       see "Ring reset alone"
first flit after ring reset ends                handled normally
==============================================  ==================================================
