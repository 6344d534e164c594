Protocol models
===============

Two Murphi models check the memory protocol that Wigtown-LSU keeps on its east
edge: the order of the request channel and the store data channel through
merging, flushing and slot reuse in the write-combining buffer, and the miss,
fill and replay of the descriptor cache. ``model/l1_channels.m`` holds the
block and the L1 as two parties that exchange messages. ``model/lsu_pipeline.m``
holds the block cycle by cycle, with the tables of the merge buffer and the
descriptor cache and the two output registers, in front of the same L1. rumur
translates each model into a C program that visits every reachable state.

The models are small on purpose. Requests already collide with two or three
lines, two buffer slots and two sectors a line, so that is the size at which
they run.

Channel model
-------------

The block takes one beat at a time. A store beat writes one sector of one
line: it merges into the slot that holds its line, or it allocates a free slot
and sends a store line request. A load beat sends its load request once its
line has left the buffer and the line's last sector has been taken. A line
leaves for one of the five causes in the interface page (section Stores), one
line at a time and one written sector a message, in ascending order. Every
beat is looked up in the descriptor cache first. A miss sends a miss request,
and the beat waits until a fill with its handle has been taken.

Each of the four channels holds one message, which the receiver takes when it
is ready. Two L1s are checked, each from its own start state:

* a random L1 takes any message whenever it likes, and so stands for every
  pattern of ``l1req_ready``, ``l1req_sd_ready`` and ``desc_miss_ready``,
* a holding L1 takes no request after a store line request until that line's
  last sector has arrived.

Both answer each miss request with a fill of its handle and also send fills of
any handle unasked.

Pipeline model
--------------

One rule is one rising edge of ``clk``. Its parameters are that edge's inputs
(``l1req_ready``, ``l1req_sd_ready``, ``desc_miss_ready``, ``desc_fill_valid``
and the fill's handle) and whether the crossbar writes in that cycle. Between
edges the operand collector offers a beat and holds it until it is taken. The
lanes of a beat are chosen when it reaches the coalescer, which is the same as
choosing them at the port, because nothing before the coalescer depends on them.

================  ==========================================================
unit              state held
================  ==========================================================
descriptor cache  ``op_ready``, the lookup register with the word read at the
                  accepting edge, valid and tag of each set, the waiting beats,
                  one outstanding miss, the ``desc_miss_valid`` register, and
                  the taken fill that is written at the next edge
partitions        a queue of two beats, which stands for the credits
coalescer         the input register with the lanes and the pending mask. At
                  each edge the loop takes the lowest pending lane's line,
                  matches it and issues it
crossbar          a queue of two jobs, each with its slot and its sectors' byte
                  masks. It may write one sector in any cycle, so a write lands
                  any number of cycles after the line match
merge buffer      for each slot: line valid, address, sector written, sector
                  full, byte mask and data, age, request accepted, count of
                  assigned but unwritten sectors, and the mark left by an
                  ``op_last`` store beat. Also the leaving line and its next
                  sector
output registers  the request register and the store data register, each with
                  valid and ready
================  ==========================================================

The model holds only the stalls and bypasses that the specification states,
and those listed under "What the models found".

Sizes
-----

The whole of either model is too large to check at once, so each is run in two
configurations: one for the line traffic with descriptors that always hit, and
one for descriptor misses.

======================  =====  =====  =======  =============  =====  =================
run                     lines  slots  sectors  bytes/sector   lanes  sets x handles
======================  =====  =====  =======  =============  =====  =================
channels-lines          3      2      2        1              1      always hit
channels-descriptors    2      2      2        1              1      1 x 2
pipeline-merge          2      2      2        1              2      always hit
pipeline-descriptors    none   none   none     none           none   2 x 2
======================  =====  =====  =======  =============  =====  =================

The pipeline has two crossbar jobs and two beats between the operand port and
the coalescer. In pipeline-descriptors the coalescer drops each beat after it
has checked its order.

What the models check
---------------------

=========  =====================================================================
property   check
=========  =====================================================================
ownership  A sector is taken only for a line whose store line request has been
           taken and whose last sector has not. No second store line request
           comes for a line while its write-back is open. A line leaves only
           after its request has been taken.
data       Each copy of a byte (in a slot, a crossbar job, the store data
           register and L1 memory) holds the parity of the stores made to that
           byte since the copy was written. A sector must carry even parity when
           it is taken. A load, when taken, must find its line in L1 memory as it
           stood when the load passed the line match.
order      A load request is taken only when no store to its line is open at the
           L1. Sectors of two lines never interleave, rise within a line, and
           flag the final one. Beats reach the coalescer in the order in which
           they were accepted.
port       In the pipeline, a lookup never meets a fill write, and a replay never
           meets a new beat, on the single port of the descriptor memories.
deadlock   The collector may stop at any beat, also inside an operation, because
           it may wait for load data before it sends more. From then on every
           message must be taken, every miss served and every line with a cause
           must leave.
=========  =====================================================================

In the channel model a deadlock is a state without an enabled rule (rumur's
``stuck`` check), and a final rule keeps the drained state live. In the
pipeline a deadlock is a state that every edge leaves unchanged (``stuttering``).
In pipeline-merge the collector needs no stop, because a beat that stalls in
the coalescer stops the collector too.

Each model also lists situations that a run must reach (a full line, a load
waiting for its line, a request held with an accepted line in the buffer, two
beats behind one miss, a replayed beat that misses again, and others). A
situation that is never reached fails the run.

Running the models
------------------

Run ``make model`` from the top, or ``make -C model``. You need rumur (Debian
package ``rumur``, installed with ``apt-get install -y rumur``). Each run writes its model with
the run's constants, the C program, the checker and its log to ``build/model/``.
The checkers use 4 threads and are compiled with ``cc -O2 -mcx16``. A run
prints every hundredth progress line and a result line, and make stops on an
error, a deadlock, an unreached situation, a missing tool or a run past 300 s.

These figures were measured with rumur 2025.02.02 on 4 threads:

======================  ===========  ============  ======
run                     states       rules fired   time
======================  ===========  ============  ======
channels-lines          430,736      1,643,142     3 s
channels-descriptors    16,624,452   67,387,252    95 s
pipeline-merge          4,258,392    40,351,932    142 s
pipeline-descriptors    3,037,780    14,636,332    56 s
======================  ===========  ============  ======

The whole of ``make -C model`` took 7 min 29 s, compiling included.

Each model has switches that restore a rule as the specification first stated
it, or break the block on purpose. The make targets below set one switch each
and must fail with the error named. They run on one thread, so that the trace
is the same in every run.

==============================  ====================================  ==================================
target                          switch                                error
==============================  ====================================  ==================================
channels-leaving-line-hit       ``LEAVING_LINE_WAITS`` false          store line request for a line
                                                                      whose write-back is still open
channels-waiting-load           ``CAUSE_FIVE`` 1                      deadlock
channels-early-fill             ``MISS_READY_HELD`` false             second miss request while a fill
                                                                      is owed
channels-sector-before-request  ``LEAVES_AFTER_ACCEPT`` false         accepted or leaving line is open
                                                                      at the L1 (broken block)
pipeline-leaving-line-hit       ``LEAVING_LINE_WAITS`` false          store merged into a line that has
                                                                      just left
pipeline-same-cycle-merge       ``SAME_CYCLE_MERGE_HOLDS`` false      sector lacks the bytes of an
                                                                      earlier store to its line
pipeline-waiting-load           ``CAUSE_FIVE`` 1                      deadlock
pipeline-replay-meets-fill      ``REPLAY_AVOIDS_FILL`` false          a lookup meets a fill on the
                                                                      descriptor memory port
pipeline-replay-meets-beat      ``READY_LOW_UNTIL_REPLAYED`` false    a new beat and a replay meet on
                                                                      the descriptor memory port
pipeline-no-unwritten-rule      ``UNWRITTEN_RULE`` false              a line leaves with no written
                                                                      sector (broken block)
==============================  ====================================  ==================================

Every failing target stops within 100,000 states and 5 s. Its trace is in
``build/model/TARGET.log``.

What the models found
---------------------

The specification as first written let the models reach six faults. Each is
given with its trace, the rule that the models now hold, and the switch that
restores the old behaviour. Lines A and B are the model's ``Line_1`` and
``Line_0``.

**A store to a line that is leaving.** The line match found a line that had
started to leave. Channel model: a store beat to A with ``op_last`` allocates
a slot and sends A's store line request, and a second store beat to A waits.
The L1 takes the request, A leaves by cause 3 and sends its only sector, and
its slot is freed while the sector waits in the channel. The waiting beat
allocates a slot for A again and sends a second store line request, which the
L1 takes while A's first write-back is still open. Pipeline: beat 1 writes A
with ``op_last``, and beat 2 has lane 0 in B and lane 1 in A. At edge 3 A is chosen
to leave, and at edge 4 its sector is read out and its slot freed in the same
cycle in which lane 1 is matched to it, so that lane's byte has nowhere to go.
With more written sectors, a store merged into a sector already sent is lost.
The rule (``LEAVING_LINE_WAITS``): a store whose line is leaving, or whose last
sector has not yet been taken, waits at the line match until that sector has
been taken, and then allocates a slot and sends a new store line request. A
line therefore has at most one open write-back.

**A store matched in the cycle in which its line is chosen to leave.** Beat 1
writes A, beat 2 has lane 0 in B and lane 1 in A. At edge 2 the L1 takes A and
the crossbar writes it, and B takes a slot. At edge 3 B's request waits for ``l1req_ready``, so
cause 5 chooses A, which has nothing unwritten, while lane 1 of beat 2 is
assigned to A in the same cycle. At edge 4 A's sector is read out without beat
2's byte, and the L1 takes it at edge 5. The rule (``SAME_CYCLE_MERGE_HOLDS``):
a line that takes an assignment in a cycle does not start to leave in that
cycle. The choice of the leaving line already depends on the line match,
which decides causes 2 and 4, so the rule adds no new path to it.

**A held load request with an accepted line in the buffer.** The holding L1
and a store beat to A without ``op_last``, followed in the same operation by a
load beat (to B, or with no active lane). The L1 takes A's store line request
and holds ``l1req_ready`` low until A's last sector. The load request waits for
it, but A has no cause to leave: it is not full, its slot is not needed, no
``op_last`` has come, the load is not to A, and cause 5 counted only a held
store line request. The rule (``CAUSE_FIVE: 2``): cause 5 applies while any
request, load or store line, waits for ``l1req_ready``. The interface does not
say that an operation is all loads or all stores, which would also avoid this.

**A miss served before its request is taken.** A load beat with handle 0
misses, and the L1 takes the miss request. The L1 then sends a fill of handle
0 unasked, which serves the miss, and a fill of handle 1, which replaces set 0.
The beat misses again and the block sends a new miss request for handle 0,
which reaches the L1 while it still owes the fill for the first. The rule
(``MISS_READY_HELD``, a rule for the L1): ``desc_miss_ready`` stays low from a
taken miss request until the L1 has sent its fill, so the L1 never holds two.

**A replay lookup in the cycle of a fill write.** A beat with handle 0 is
accepted at edge 1, when a fill of handle 0 is also taken. At edge 2 the beat
misses, because its word was read before the write, and the fill is written
and serves the miss. Another fill is taken at edge 2. At edge 3 the replay
lookup and the write of the second fill meet on the memory port, which
``op_ready`` does not guard. The rule (``REPLAY_AVOIDS_FILL``): a replay lookup
is not made in a cycle in which a fill is written, and follows a cycle later.

**A new beat in the cycle of a replay.** As above, but only one fill. At edge
2 the serving fill is written, no miss is outstanding, and no fill was taken,
so ``op_ready`` rises, and at edge 3 a new beat is accepted while the replay of
the waiting beat is due. The rule (``READY_LOW_UNTIL_REPLAYED``): ``op_ready``
stays low until the edge at which the descriptor memories are read for the
last waiting beat. A new beat can be accepted at the next edge, and when that
replay misses again the new beat waits behind it, as behind a first miss. The
model keeps ``op_ready`` low for one more cycle, until the replay has hit.

Each trace becomes a testbench case:

================================  ===============  ===============================================
case                              run              what it drives
================================  ===============  ===============================================
store_to_leaving_line             backpressure     a store beat to a line while it leaves, with
                                                   ``l1req_sd_ready`` low on its last sector
merge_as_line_leaves              backpressure     ``l1req_ready`` low for one cycle on a store
                                                   line request while the next beat writes the
                                                   previous line
load_behind_held_store_line       backpressure     an L1 that holds its request channel after a
                                                   store line request, then a load beat and an
                                                   empty load beat in the same operation
fill_before_miss_taken            miss_fill        a fill of the missed handle while
                                                   ``desc_miss_ready`` is low, then a fill of
                                                   another handle of the same set
fill_after_serving_fill           miss_fill        fills on two edges in a row, the first serving
                                                   the miss
beat_during_replay                miss_fill        a beat offered from the serving fill on, with
                                                   two beats waiting
flush_before_sector_write         backpressure     a one-lane store beat with ``op_last`` whose
                                                   store line request is taken at once
line_full_before_request_taken    backpressure     a line filled while its store line request is
                                                   held by ``l1req_ready``
================================  ===============  ===============================================

The last two come from the broken blocks and check that the testbench catches
them.

Decisions taken in the models
-----------------------------

These choices were needed to write the models and are not stated in the
specification:

* An operation may mix load and store beats. Cause 3 acts on an ``op_last``
  store beat, when the coalescer has issued its last line (for a store beat
  with no lane, once the merge buffer has taken every earlier request). Lines
  with unwritten sectors still wait for them.
* Among lines with a cause, the oldest leaves first. A chosen line sends its
  first sector in the next cycle.
* A store that hits needs no room in the request register. A load, and a store
  that allocates, wait for the register to be free or taken.
* A load waits while its line is in the buffer or in the store data register,
  which can cost one cycle after the last sector is taken.
* The crossbar takes a job at the line match. A job that waited for its store
  line request to be taken would hold back later hits behind it.
* A miss is served when its fill is written. Replays go one at a time, and a
  beat that misses again goes back to the head of the waiting beats.
* The empty load request carries no line that the L1 checks.

What the models leave out
-------------------------

* Descriptor misses and line traffic in one pipeline run, and more than two
  lines with descriptor misses in the channel model.
* Cause 2 with a new line in the pipeline, which has only two lines for two
  slots. The channel model checks it with three lines.
* Victims chosen ahead of need. In both models cause 2 sends the oldest line
  only when a store finds no free slot, while the block marks lines once only
  one slot is free.
* The partitions' latency, the columns, half beats, staging slots and credits,
  which are a queue of two beats here. The line match and the load of the
  request register happen at one edge.
* Partial sectors, byte masks and the priority of lanes within a beat, since a
  sector has one byte. The stale byte mask on slot reuse is a testbench case
  (test=r5_slot_reuse).
* A new beat accepted in the cycle after the last replay's read. The model
  takes none there, so it does not check a new beat that waits behind a
  replay that misses again.
* Resets, configuration updates, tag parity and the ring.
* A livelock in which the L1 keeps refilling a set with other handles, because
  unasked fills stop when the collector stops.
