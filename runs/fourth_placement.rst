Fourth placement: 96 bits of store data a lane
==============================================

The lanes used to carry all four 32-bit components of their store data,
although no format packs bits 31 to 16 of c2 or c3. Commit d6a8c39 drops
those bits at the operand registers, so each partition's ``lane_data`` port
carries 384 bits instead of 512. Both levels were synthesized and placed
again on the floorplan of :doc:`second_placement`, at SS with 5% derate,
28 ps uncertainty and ideal clocks, after ``repair_design``.

=================================  ===================  ===================
figure                             third placement      fourth placement
=================================  ===================  ===================
partition cells (registers)        24,322 (8,026)       24,240 (8,026)
top's own cells (registers)        49,898 (13,807)      47,429 (12,783)
partition pins                     1,894                1,768
partition WNS, TNS                 +32.5 ps, 0          +25.0 ps, 0
top die, um                        206.388 x 401.490    206.226 x 397.170
spine band                         99.1 um              94.7 um
top utilization (placed)           54.0% (56.7%)        54.1% (56.8%)
top WNS, TNS                       +70.6 ps, 0          +22.9 ps, 0
gcells over capacity, any layer    7.5%                 5.3%
overflow, M2 / M4 / M6 tracks      9,101 / 10,838 /     5,813 / 7,118 /
                                   15,044               9,948
north spine edge, M3 / M5 / M7     99.0 / 97.0 / 91.2%  84.2 / 82.8 / 77.2%
=================================  ===================  ===================

The partition figures in the third column are those of the second placement,
whose netlist the third one reused.

The overflow fell by a third and the north spine edge is no longer full. The
top's slack at placement moves by tens of picoseconds from one netlist to the
next (+19.9, +70.6 and now +22.9 ps), always on the crossbars' job control;
here the worst path runs from ``u_merge_buffer.head_entry`` to
``u_crossbar_w.sector_data``. The partition's worst path is in the layer
product of an address pipe (``s1_stride`` to ``s2_layer_low``).

The floorplan check passed on both levels (24 and 42 checks). The testbench
(12 runs), the partition's unit test and the front units' unit test pass on
this RTL. Not run: clock tree, scan stitching, routing.
