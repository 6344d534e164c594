Stores that open a new line with every beat
============================================

The workload run now streams 1,024 store beats that each open a line the
buffer does not hold (RG8 and RGBA8, descriptor hit, both L1 channels always
ready) and counts beats, store line requests and sector bytes over 640 cycles
that start 64 cycles after the first event. On release 1.0's RTL the RG8
stream ran at one beat per seven cycles:

.. code-block:: text

    [11868] RG8 new-line stores: 0.144 beats, 0.144 line requests and 4.55 sector bytes a cycle
    [11868] ERROR RG8 new-line stores: 0.144 beats, 0.144 line requests, 4.55 bytes a cycle; not 1, 1, 32
    [20034] RGBA8 new-line stores: 0.125 beats, 0.125 line requests and 8.00 sector bytes a cycle
    [20034] ERROR RGBA8 new-line stores: 8.00 bytes a cycle, not 32

The merge buffer chose a victim only when a store already waited for a slot,
and only while no other line was on its way out. The victim's slot became free
when its last sector was accepted, so allocation, departure and acceptance of
one line formed a serial loop of seven cycles.

Commit afdd9c0 chooses the victim a cycle ahead, from flops, and marks one line
a cycle while stores need new lines and nine or more lines are neither full nor
already due to leave. Commit c57b125 adds the condition that at most one slot
is free, so that stores which return to up to 15 lines keep them. The limit of
nine is derived in the specification (Merge buffer and crossbar). With the
final RTL:

.. code-block:: text

    [5820] RG8 new-line stores: 1.000 beats, 1.000 line requests and 32.00 sector bytes a cycle
    [7937] RGBA8 new-line stores: 0.500 beats, 0.500 line requests and 32.00 sector bytes a cycle
    test=workload              PASS    1.00 s    0 errors  ... cycles 7937

The first two rows give beats, line requests and sector bytes a cycle, the
next four line requests and cycles, and the last the workload run's length,
which the new phases extend. The rows for 10 to 16 lines come from trial
runs with a bench phase that was not kept: each line is written one sector at
a time in turn, 32 beats a row over eight rows, with one ``op_last`` at the
end.

=======================================  ==================  ==================  ==================
stream                                   release 1.0         afdd9c0             c57b125
=======================================  ==================  ==================  ==================
RG8, a new line each beat                0.144, 0.144, 4.55  1.00, 1.00, 32.00   1.00, 1.00, 32.00
RGBA8, a new line each beat              0.125, 0.125, 8.00  0.50, 0.50, 32.00   0.50, 0.50, 32.00
10 lines                                 80, 443             158, 658            87, 450
12 lines                                 96, 597             384, 722            117, 625
14 lines                                 112, 751            448, 610            154, 807
16 lines                                 128, 905            512, 562            466, 601
workload run, cycles                     4,736               7,919               7,937
=======================================  ==================  ==================  ==================

Where 10 to 14 lines are revisited, the extra line requests come where one row
gives way to the next. The old row's full lines hold their slots until their
last sectors are accepted, so the last free slot goes early and the oldest new
lines are marked while stores will return to them.

A limit of ten gave 0.88 beats a cycle on the RG8 stream, and eleven gave
0.75. A further condition, that no full line be in the buffer, gave release
1.0's figures for 10 to 14 lines, but slowed streams that mix full lines with
one-sector lines: with a full RGBA16 line every second beat, 1,024 beats took
3,695 cycles against 2,614 without it (the store data channel needs 2,560). It
was not kept.

Every testbench run passes in Verilator, the twelve top runs also in the
four-state simulator (``tools/``), and the four-state reset check passes.
Synthesis, layout and sign-off were not run, so the new logic's timing at SS
is not measured. It is a 16-input count compared with nine and the choice of
the oldest line, each from flops into a flop, beside the leave selection. The
victim's term in the flush update now comes from three flops instead of the
line match. ``runs/signoff.csv`` still records 4,736 workload cycles. The
mutant draw, the coverage figures and the protocol models were not rerun, and
the models still send a line by cause 2 only when no slot is free.
