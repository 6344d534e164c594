Third placement: the request path with shorter paths
=====================================================

This run placed the top again, on the floorplan of :doc:`second_placement`,
after the request path was changed to follow the protocol models' rules and
to shorten its long paths (commit 300c8af). The partition's netlist did not
change, so its placement and abstract were reused. Timing is at SS with 5%
derate and 28 ps uncertainty and ideal clocks, after ``repair_design``.

The top's own logic grew from 47,449 to 49,898 cells (a skid entry on the
store data channel and the coalescer's line registers), and the crossbars
lost their byte priority logic, which the merge buffer now settles before a
job is queued.

=================================  ===================  ===================
figure                             second placement     third placement
=================================  ===================  ===================
top die, um                        206.388 x 397.710    206.388 x 401.490
spine band                         95.3 um              99.1 um
top utilization (placed)           54.0% (57.0%)        54.0% (56.7%)
top WNS, TNS                       +19.9 ps, 0          +70.6 ps, 0
gcells over capacity, any layer    11.6%                7.5%
overflow, M2 / M4 / M6 tracks      20,048 / 21,651 /    9,101 / 10,838 /
                                   28,195               15,044
M7 use at the spine edges, N / S   82.3% / 77.6%        91.2% / 71.3%
=================================  ===================  ===================

The worst path is now an input: ``desc_fill_handle[3]`` through the parity of
the fill's handle into ``u_desc_cache.fill_parity``, with 70.6 ps to spare.

Overflow remains on 7.5% of the gcells. The north spine edge is the tightest
place: M3 is 99% used across it and M5 97%, because the north partitions'
1,894 pins each and the return bus's climb to M6 both cross it. The vertical
cuts through the band run at 90 to 112% of the band's M2, M4 and M6 tracks at
the west end (x 20 to 30 um) and east of centre (x 80 to 130 um), while M6
over the partitions stays near half use. The wires to cut next are the ones
named in :doc:`second_placement`.

The floorplan check passed its 42 checks on this placement; scan chains are
not stitched yet and were not checked.
