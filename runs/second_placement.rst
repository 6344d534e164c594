Second placement: pins on the spine edge and the descriptor SRAMs at the east end
=================================================================================

This run took both levels through global placement and buffering
(``repair_design``) on the floorplan of commit bd3bef6, with the netlists of
:doc:`trial_synthesis`, four threads, and timing at SS with 5% derate and 28
ps uncertainty. Global routing was run on the placed top as a check of
congestion only.

.. image:: wigtown_lsu_congestion.png
   :width: 200
   :alt: global-route overflow over the placed top

Changes from :doc:`first_placement`, each from that run's congestion map or
the wire tally:

* every partition pin on the spine edge (1,894 pins on 3,226 places, 59%),
  ordered so that the end facing the die centre carries the tags and the
  descriptor in all four copies; no pins on the inner side;
* column channels narrowed from 12 to 4 um, so the band grew from 83.1 to
  95.3 um at 54% utilization of the top's own area;
* descriptor SRAMs flush with the east edge beside the ``desc_*`` ports,
  register files staggered east of centre with open rows in front of each pin
  edge;
* the crossbars' fences hold their gather logic as well as their registers;
* the return bus runs on M6 over the north row into a register strip on the
  north spine edge, and placement buffers on the ports are gone, except the
  540 ``ret_out`` buffers that the late change moves.

=================================  ===================  ===================
figure                             first placement      second placement
=================================  ===================  ===================
top die, um                        214.326 x 385.560    206.388 x 397.710
spine band, channels, um           83.1, 11.96          95.3, 4.0
top utilization (placed)           53.9% (57.3%)        54.0% (57.0%)
top WNS, TNS                       -84.9 ps, -660.6     +19.9 ps, 0
partition WNS, TNS                 +32.4 ps, 0          +32.5 ps, 0
gcells over capacity, any layer    27.9%                11.6%
overflow, M2 / M4 / M6 tracks      64,370 / 63,205 /    20,048 / 21,651 /
                                   118,946              28,195
M7 use at the spine edges, N / S   105.9% / 93.8%       82.3% / 77.6%
=================================  ===================  ===================

Both columns of route figures were measured with the same route check; the
first placement used an earlier netlist. The router still judged the second
placement unlikely to close::

    18% of the die asks for more than detailed routing can fill, up to 199%
    near (123.1, 188.1) um

Diagnosis
---------

The remaining overflow sits in two places. At the west end 3,398 operand
and return pins enter a 95 um band on M4 and M6 and take 88% of the tracks
there. East of centre, the east column's 1,440 lane wires, about 850 tag
wires into the coalescer, 189 descriptor wires to four partitions and the
crossbar traffic cross where the register files stand. M6 over the
partitions is only 52% used, but M7 at the spine edges, at 78 to 82%, limits
how much more can climb there. The next reductions are therefore in the
wires themselves: the lanes carry 32 bits each of store data that no format
uses (512 wires, 256 of them across the centre, and 1,024 operand flops),
tags can cross in two halves, or the band can grow at the cost of
utilization.

Timing at placement varied between -44.8 and +41.5 ps over eight placements
of this floorplan, always on the crossbars' job and slot control
(``u_merge_buffer.head_done`` to ``u_crossbar_w.sector_data`` and
``u_crossbar_w.staged_valid`` to ``u_crossbar_e.slot_count``), 16 to 20 cells
deep with an 80 to 100 um hop. A register stage in that control is the fix.
128 slew reports at the top come from one partition driver that feeds the
size bits of all eight tag lanes (402 ps against 320 ps).

Not run: clock tree, scan stitching, detailed routing. The floorplan check
passed on both levels (24 and 42 checks) and failed on both damaged test
DEFs (3 of 24 and 4 of 42).
