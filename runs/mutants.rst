Mutant runs of the testbench
============================

The sign-off command's mutant check draws 30 mutants over all modules and 20
more in control logic from the RTL, and counts one as caught when a bench run
fails or hangs. The partition is tested where it stands in the top, through
``u_slice_nw``. The figures are from ``make ci`` at the command's default
draw.

=============  =====================  =====================  =====================
level          all, commit 300c8af    all, commit fa2ea75    control, fa2ea75
=============  =====================  =====================  =====================
wigtown_lsu    26 of 30 (86.7%)       29 of 30 (96.7%)       19 of 20 (95%)
lsu_slice      28 of 30 (93.3%)       28 of 30 (93.3%)       17 of 20 (85%)
=============  =====================  =====================  =====================

``make ci`` on commit d6a8c39 gave the same figures as on fa2ea75.

Both levels pass the bars (85% and 70%). Commit fa2ea75 added bench phases
for the survivors of the first draw: one-byte texels beside unwritten
neighbours in both columns, lane pairs whose offsets differ in one bit, a slot
reused after a full line, and a stream of 2,048 store beats that must keep
``op_ready`` high. A second draw (``--seed 2``) caught 27 of 30 and 18 of 20
on that bench.

The survivors of the default draw on fa2ea75, with the likely reason that no
run fails. The design was not changed for any of them.

=====================================================  ==========================================================
survivor                                               likely reason
=====================================================  ==========================================================
top: ``u_config.parity_count`` constant bit            only a fill writes a tag, with its own parity, in the
                                                       write that sets the valid bit, so no lookup can see a
                                                       parity mismatch from the ports
top: ``u_merge_buffer.head_soon_gather`` compare       it moves a staging read-ahead by a cycle; the data still
inverted                                               lands when the staged register frees, and the spec sets
                                                       no rate for streams of several sectors a beat
lsu_slice: ``u_stage_hi`` write enable stuck at 1      a read then also writes the slot it reads, which holds the
                                                       old word, so nothing visible changes
lsu_slice: ``in_desc_valid`` stuck at 1                no run interleaves west and east beats whose descriptors
                                                       differ in a field that only the second half uses
lsu_slice: ``first_take`` inverted for the held slot   a store's slot is then one too high in both its write
                                                       and its tag; only a crossbar that falls far behind would
                                                       see two stores share a slot
lsu_slice: ``in_valid`` stuck at 1                     not analysed yet
lsu_slice: ``in_desc_hit`` stuck at 1                  the top already gates ``lane_valid`` with the hit, so the
                                                       partition's own check is redundant
=====================================================  ==========================================================

The top's reasons were worked out with directed runs on mutated copies of the
RTL. The partition's come from reading the RTL and were not confirmed by a
run; the partition's survivors get their tests next.
