Mutant runs of the testbench
============================

The sign-off command's mutant check draws 30 mutants over all modules and 20
more in control logic from the RTL, and counts one as caught when a bench run
fails or hangs. The figures below are from ``make ci`` on commit 300c8af, at
the command's default draw. The partition is tested where it stands in the
top, through ``u_slice_nw``.

=============  ====================  ========================
level          all modules           control logic
=============  ====================  ========================
wigtown_lsu    26 of 30 (86.7%)      18 of 20 (90%)
lsu_slice      28 of 30 (93.3%)      17 of 20 (85%)
=============  ====================  ========================

Both pass the bars (85% and 70%). Each survivor is listed with the likely
reason that no run fails. The reasons come from reading the RTL and were not
confirmed by a directed run. None has a better test yet, and the design was
not changed for any of them.

=====================================================  ==========================================================
survivor                                               likely reason
=====================================================  ==========================================================
top: ``u_merge_buffer.queue_head_soon`` stuck at 0     it only delays a crossbar's read-ahead; no run measures
                                                       the store rate with jobs of several sectors
top: ``u_merge_buffer.head_soon_gather`` compare       the same read-ahead hint
inverted
top: ``u_crossbar_w.job_soon_idle`` input stuck at 0   the same read-ahead hint
top: ``u_config.parity_count`` constant bit            a tag parity error cannot be caused from the ports, so the
                                                       stretch toward STATUS is never exercised
top: west ``staged_column`` inverted into the store    the crossbar reads a slot before its beat is popped, so
credit count                                           unread stores never reach the limit of 48 while the 8-beat
                                                       credit holds; the count does not bind in any run
top: offset bit stuck in the merge buffer's            no run has two lanes of one beat whose offsets differ
overwrite compare                                      only in that bit
lsu_slice: ``u_stage_hi`` write enable stuck at 1      a read then also writes the slot it reads, which holds the
                                                       old word, so nothing visible changes
lsu_slice: ``in_desc_valid`` stuck at 1                no run interleaves west and east beats whose descriptors
                                                       differ in a field that the second half uses
lsu_slice: ``first_take`` inverted for the held slot   a store's slot is then one too high in both its write
                                                       and its tag; only a crossbar that falls far behind would
                                                       see two stores share a slot
lsu_slice: ``in_valid`` stuck at 1                     the top's ``lane_valid`` and the partition's own hit gating
                                                       overlap
lsu_slice: ``in_desc_hit`` stuck at 1                  the top already gates ``lane_valid`` with the hit, so the
                                                       partition's own check is redundant
=====================================================  ==========================================================
