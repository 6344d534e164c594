Design review record
====================

The plan of Wigtown-LSU was reviewed before design work by reviewers who had
only the requirements and the plan. Each finding below is a case that failed
on the plan as it then stood. R1 to R11 come from the first review and cases
1 to 6 from the second review. Run names are those of the verification plan
in :doc:`spec`.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A full line left as a request and four sectors on one link, so a
       stream of 2-byte stores filled the 16-line buffer after about 320
       cycles and the store rate fell to 25.6 bytes a cycle.
     - serious
     - Two L1 channels, each moving once a cycle. Store sectors carry their
       line and sector index, and only written sectors are sent.
     - ``test=workload``, its store phase long enough to fill the buffer,
       held to 32 bytes a cycle
   * - R2
     - A store of one sector to a line, then a load of that line. The line
       left only when full or evicted, so the load and everything behind it
       waited for ever. A store's first request also missed the 13-cycle
       bound.
     - serious
     - A line leaves when full, when its slot is needed, after its store
       operation's last beat, and before a load to it. Store line requests
       leave at allocation, at edge 11.
     - ``test=r2_store_load``, ``test=workload`` (first-request latency)
   * - R3
     - The return register gated its own valid bit, so after one beat
       ``ret_out`` stayed valid and repeated it, and after reset it was
       unknown.
     - serious
     - Only the 539 payload bits are gated. The valid flop runs on the free
       clock with the core reset.
     - ``test=r3_return_beat``, the four-state reset simulation
   * - R4
     - Three back-to-back operations with different handles in one column.
       The partition's descriptor register took the third descriptor while
       the first was still in the pipes.
     - moderate
     - The descriptor fields that later stages use travel down the pipe
       with their lanes.
     - ``test=r4_handles``
   * - R5
     - A slot reused after a full line kept its all-ones byte masks, and the
       next line's write-back carried stale bytes.
     - serious
     - Sector and line state in flops that allocation clears. The first
       write to a sector writes its whole mask field.
     - ``test=r5_slot_reuse``, also on the netlists at sign-off
   * - R6
     - Descriptor valid bits in an SRAM that reset does not clear, so a
       lookup just after reset read a stale or unknown valid bit.
     - serious
     - 64 valid flops that reset clears. The SRAM holds only the handle and
       its parity.
     - ``test=r6_core_reset``, ``test=miss_fill``
   * - R7
     - A ring reset alone returned the ring registers to their reset values
       in mid-traffic, and a beat was computed with bits of two
       configurations.
     - serious
     - The core works from its own copy, loaded at one edge by a four-phase
       handshake between operations. A ring reset makes no request.
     - ``test=r7_ring_reset``, ``test=r6_core_reset``,
       ``test=ring_access``
   * - R8
     - Half of each partition's side pins were planned on its outer side,
       which lies on the die edge where the top cannot reach a pin. Moved to
       the spine edge, 1,970 pins would have filled 71% of its places.
     - serious
     - No pins on the outer side. Pins on the spine edge (M5 and M3) and at
       most 250 on the lower 40 um of the inner side. The descriptor bus
       carries only the fields that the pipes use.
     - ``scripts/check_floorplan.tcl`` (pin sides, layers and counts), the
       top's global route
   * - R9
     - With the descriptor 64x256 at the west end of the spine, the band
       beside it had about 935 tracks for at least 2,237 wires.
     - serious
     - Descriptor SRAMs moved to the centre, and a tally of the wires at
       every vertical cut by layer, with M6 over the partitions. Case 6 of
       the second review moves them again, to the east end.
     - the tally in ``doc/floorplan.rst``, the top's global route
   * - R10
     - The top's named registers came to at least 11,600 flops
       (4,875 um2) against 4,000 um2 planned, and the stated die left the
       top at 38.5%.
     - moderate
     - One operand register for each column, about 10,600 flops. The band
       and the die are derived from the top's area at 54%.
     - first synthesis cell counts of each level,
       ``scripts/check_floorplan.tcl`` (utilization)
   * - R11
     - A boundary split of 549 ps in the spine and 366 ps in the partition
       used the whole period, so skew and derate gave about -130 ps flat.
     - moderate
     - 500 ps in the spine, 335 ps in the partition, 50 ps of skew between
       the port registers and 30 ps of derate.
     - ``scripts/flat_timing.tcl`` at SS and FF, the clocks check of
       sign-off at each level. On the layout of commit a913fee the
       boundary clock difference, 58.87 ps at SS, was over the 50 ps, the
       top's boundary registers being later in every pair; a buffer by
       each partition's clock pin (``flow/wigtown_lsu/partition_clock.tcl``)
       brought it to 22.24 ps at SS and 27.27 ps at FF on the clean run of
       commit 68c0aeb, where flat timing passes (setup +10.4 ps, hold
       +28.3 ps at SS; hold +9.8 ps at FF), 24.92 ps at SS and 19.52
       ps at FF on the clean run of commit 2f37e8d (setup +8.5 ps, hold
       +28.3 ps at SS; hold +9.8 ps at FF), and 41.18 ps at SS and 20.56
       ps at FF on the clean run of commit 65c4d0b (setup +7.0 ps, hold
       +20.5 ps at SS; hold +4.8 ps at FF)
   * - second review 1
     - A one-beat store to a line, then a load of that line in the next
       cycle. The load met the line before any sector was written, and an
       eviction with the crossbar behind could reuse the slot before its
       late sectors arrived.
     - serious
     - Each line counts its assigned but unwritten sectors. A line leaves,
       its slot is reused, or a load to it passes only when the count is
       zero.
     - ``test=r2_store_load`` (load in the next cycle),
       ``test=r5_slot_reuse``
   * - second review 2
     - Two load beats whose in-bounds lanes form the same two requests as one
       split beat, so the operand collector could not tell them apart. A beat
       with no lane in bounds sent nothing.
     - serious
     - Load requests carry an 8-bit beat number counted from reset and a
       last-of-beat flag. A beat with no lane in bounds sends one empty load
       request.
     - ``test=bounds``
   * - second review 3
     - An L1 that holds its request channel until store data arrives. After
       eight accepted store line requests the ninth waited, no line was due
       to leave, and the block deadlocked with the L1.
     - serious
     - While any request waits for ``l1req_ready``, lines whose requests
       were accepted leave, oldest first. The protocol models showed that a
       waiting load request needs the same rule.
     - ``test=backpressure`` with an L1 that holds its request channel
       until data arrives
   * - second review 4
     - A ring reset while the core waited to take a new configuration. The
       configuration bits cleared while the synchronized request was still
       high, so the core could load a mixture.
     - serious
     - A holding register in the ring station that ring reset does not
       clear, which loads only while request is high and acknowledge low.
     - ``test=r7_ring_reset``
   * - second review 5
     - A core reset alone in mid-traffic, with ``rst_n`` falling just before
       a clock edge. The asynchronous assertion reached synchronously reset
       flops inside their setup window, and the L1 could see a partial
       request.
     - serious
     - Each reset synchronizer takes assertion and release through two
       flops, and the reset net is timed as a synchronous path. The pin
       drives the reset directly only in test mode.
     - ``test=r6_core_reset``, ``test=r7_ring_reset``, setup and hold
       sign-off of the reset paths
   * - second review 6
     - The wires sent over the partitions cross the spine edges on M7, which
       the vertical-cut tally does not count. They need more M7 tracks than
       the edges have.
     - serious
     - Fixed. One crossbar for each column, placed
       beside it, so a sector and its mask cross the die instead of 1,024
       staged bits. The floorplan puts the descriptor SRAMs at the east end,
       every partition pin on the spine edge and the column channels at
       4 um, and the lanes carry only the 96 bits a lane that formats read.
       With the band's M5 straps twice as far apart and open rows at the
       west pins, a global route of the placed top overflows on 0.4% of its
       gcells and detailed routing ends with no violation (first full pass
       in the run records). Closed for routing. The wider strap pitch left
       the top's IR drop open at first; the derived grid of the closure
       (band straps every 5.4 um east of x = 96 um, SRAM strap pairs, M8
       and M9 pairs every 6 um) routes with no router violation and drops
       1.65% (VDD) and 1.56% (VSS) on the layout of commit a913fee, 1.69%
       and 1.45% on the clean run of commit 68c0aeb, 1.72% and 1.58% on
       the clean run of commit 2f37e8d, and 1.66% and 1.71% on that of
       commit 65c4d0b.
     - the M7 tally in ``doc/floorplan.rst``,
       ``scripts/check_floorplan.tcl``, the top's global route
