Trial synthesis of both levels
==============================

Both levels were synthesized at 0.943 ns with the slow-corner (SS) LVT, RVT
and SLVT libraries, the partition once with its default of four address pipes
and once with five as a trial. The figures come from ``make synth`` and
``make synth-slice-pipes5`` on the RTL of commit a7d64d9, with the
partition's staging slots counted over store beats only.

==============================  ========  ==========  =========  ===========  ================
netlist                         cells     registers   area um2   SLVT share   worst slack, ps
==============================  ========  ==========  =========  ===========  ================
lsu_slice, 4 pipes              24,353    8,026       7,101      11%          -56.6
lsu_slice, 5 pipes (trial)      30,117    9,573       7,992      14%          -65.1
wigtown_lsu, own logic          47,539    13,279      9,910      4%           -96.6
==============================  ========  ==========  =========  ===========  ================

The worst slack is the synthesis report's own, with ideal clocks, wires
estimated by fan-out and no repair. Areas include the SRAMs. The SLVT share is
of cells.

Address pipes
-------------

Four pipes give 24,353 cells a partition, 11% over the planned 22,000. Five
give 30,117, 37% over, and buy no throughput, because a partition receives 8
lanes every second cycle and four pipes already take them as two groups of
four. ``ADDRESS_PIPES`` therefore stays at 4. Three pipes would take three
cycles a beat and miss the rate of 16 lanes a cycle.

Where the partition is over its estimate:

* the tag queue of 8 beats (3,400 flip-flops and a 424-bit read multiplexer)
  is about 5,800 cells;
* each pipe is about 4,100 cells, because the packed 64-bit texel rides all
  five stages;
* a 512-bit staging read register (about 530 cells) holds read data while the
  SRAM outputs change on every write;
* about 1,000 inverters sit behind the QN-only scan-friendly flip-flops.

The top
-------

The top's own logic is 47,449 cells without buffers and ties, against 18,000
planned, and 13,279 registers against about 10,600. The coalescer is 9,557
cells (its 16 by 16 equality matrix alone is about 6,600), each of the two
crossbars 7,434, the merge buffer 6,102 and the front units (operand
registers, descriptor cache, dispatch, ring and return) about 17,000. The
second crossbar (one per column) adds 7,434 cells so that gathered sectors,
not 1,024 staged bits, cross the die. The sign-off size bar for the top is
54,000 cells, so 12% of it is left.

The whole design is therefore about 145,000 cells against the planned
106,000. Function was neither cut nor padded to reach the estimate.

Long paths
----------

=============  ====================================================  ===========
level          path                                                  slack, ps
=============  ====================================================  ===========
lsu_slice      ``s1_row`` to ``s2_row_low/high`` (pitch product)     -56.6
wigtown_lsu    ``u_merge_buffer.write_slot`` to mask file data       -96.6
wigtown_lsu    ``u_coalescer.head_entry`` to ``line_flush``          -87.3
wigtown_lsu    ``l1req_sd_ready`` to ``leave_sectors``               -85.7
=============  ====================================================  ===========

The synthesis layout estimate, which buffers and sizes, meets 0.943 ns at both
levels (+4 and +7 ps). The placed figures are in :doc:`first_placement`.
