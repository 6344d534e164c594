First placement of both levels
==============================

Both levels were taken through global placement on the floorplan of commit
9599d5f, with the netlists of :doc:`trial_synthesis`, four threads, and timing
at SS with 5% derate and 28 ps uncertainty. No timing repair ran before the
report.

=====================  ========================  ========================
figure                 lsu_slice                 wigtown_lsu
=====================  ========================  ========================
die, um                100.062 x 150.120         214.326 x 385.560
channel, spine band    none                      11.964, 83.112
utilization            54.0% (54.8% buffered)    53.8% (57.3% buffered)
WNS, TNS               +32.4 ps, 0               -84.9 ps, -660.6 ps
global placement       6.8 s, 0.75 GB            44 s, 1.3 GB
=====================  ========================  ========================

The partition met its clock. Its pins sat 1,704 on the spine edge (692 on M5,
1,010 on M3) and 192 on M4 in the lower 40 um of the inner side. A scratch
global route used 32.6% of its tracks and left no overflow.

The top missed by 85 ps. Its worst path ran from ``desc_fill_valid`` at the
east edge to the descriptor cache's registers about 100 um away, and the next
ones from the merge buffer to the east crossbar. A scratch global route of the
placed top put 31% of the die over capacity, with the worst spot at 339% on
the pin edge of the descriptor SRAM in the middle of the spine, and more at
the register files' edges and at the mouths of the column channels. M2 to M5
were 76 to 89% used in the spine while M6 and M7 were only half used. The
540-bit return bus crossed inside the spine instead of over the partitions,
and the east column's lane pins landed at the far east end of the die, since
the mirrored partition turns its pin order around.

Diagnosis and next run
----------------------

The wire tally of the floorplan document had already shown that the centre of
the spine carries too much: with the descriptor SRAM there, M1 to M4 are
blocked on the busiest cut, and the wires that must then climb over the
partitions need more M7 tracks at the spine edges (108%) than exist. The next
run moves the descriptor SRAMs to the east end of the spine beside the
``desc_*`` ports (which also shortens the failing fill path), puts every
partition pin on the spine edge so that the column channels can narrow and the
band can grow at the same utilization, orders the partition pins so that the
mirrored copies still land near their spine logic, and routes the return bus
over the partitions on M6.

The floorplan check passed on both levels (25 of 25 checks on the partition,
39 of 39 on the top), and failed 2 of 25 on its damaged test DEF as it must.
Scan chains were not yet stitched and so not checked.
