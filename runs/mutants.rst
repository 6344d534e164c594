Mutant runs of the testbench
============================

The sign-off command's mutant check draws 30 mutants over all modules and 20
more in control logic from the RTL, and counts one as caught when a bench run
fails or hangs. The partition is tested where it stands in the top, through
``u_slice_nw``, and alone by its own bench ``tb/lsu_slice_tb.sv``, which
``signoff/lsu_slice.toml`` adds as an extra bench. The first three columns are
from ``make ci`` at the command's default draw.

=============  ===================  ===================  ===================
level          all, 300c8af         all, fa2ea75         control, fa2ea75
=============  ===================  ===================  ===================
wigtown_lsu    26 of 30 (86.7%)     29 of 30 (96.7%)     19 of 20 (95%)
lsu_slice      28 of 30 (93.3%)     28 of 30 (93.3%)     17 of 20 (85%)
=============  ===================  ===================  ===================

``make ci`` on commit d6a8c39 gave the same figures as on fa2ea75.

Both levels pass the bars (85% and 70%). Commit fa2ea75 added bench phases
for the survivors of the first draw: one-byte texels beside unwritten
neighbours in both columns, lane pairs whose offsets differ in one bit, a slot
reused after a full line, and a stream of 2,048 store beats that must keep
``op_ready`` high. A second draw (``--seed 2``) caught 27 of 30 and 18 of 20
on that bench.

Partition bench
---------------

The five partition survivors of the default draw were all in the half-beat
input register and the staging buffer, where the top drives fewer input
combinations than the partition interface allows. The partition bench drives
the partition's ports directly and checks tags and staged texels against the
reference package. These figures come from this command, run on each level
at the default draw::

    signoff run -j 4 signoff/NAME.toml --only mutants --out build/signoff/NAME.mut

===========  ======================  ======================  ======================
level        draw                    b32e73c                 uncommitted work on
                                                             b32e73c
===========  ======================  ======================  ======================
lsu_slice    all                     28 of 30 (93.3%)        29 of 30 (96.7%)
lsu_slice    control                 17 of 20 (85%)          19 of 20 (95%)
wigtown_lsu  all                     29 of 30 (96.7%)        29 of 30 (96.7%)
wigtown_lsu  control                 19 of 20 (95%)          19 of 20 (95%)
===========  ======================  ======================  ======================

The top's bench and sign-off file did not change, so its figures were run
once, on the new work. An extra bench does not count at a release, and the
partition's figures from the top's bench alone stay at 93.3% and 85%::

    survivor 23 (all): rtl/lsu_slice_in.sv:133: u_in.in_desc_valid stuck at 1
    survivor 97 (control): rtl/lsu_slice_in.sv:182: u_in.first_take inverted as the
        condition of 'if (first_take) begin', in the logic of u_in.held_slot
    control: 85.0% by the design's own bench alone, which is what binds at a release

Three survivors are now caught by both runs of the partition bench
(``test=stream,seed=1`` is the one that the command names):

================================  ===================================================
mutant                            what catches it
================================  ===================================================
``u_stage_hi`` write enable       a slot read a second time; the first read also
stuck at 1                        wrote the pipes' current texels into the upper half
                                  of the slot. The top's crossbar reads every slot
                                  once, so only the partition bench can see it
``in_valid`` stuck at 1           a descriptor that hits with no half beat offered
                                  (``lane_valid`` low), which the mutant takes as a
                                  beat
``in_desc_hit`` stuck at 1        a first half offered with ``lane_valid`` high and
                                  ``desc_hit`` low, which must be dropped with its
                                  second half; the top gates ``lane_valid`` with the
                                  hit and never offers one
================================  ===================================================

Each of the five was also put by hand into a copy of the RTL and run on both
partition runs. The three above failed both runs, and the two below passed
both.

Survivors
---------

These are the survivors of the default draw on the uncommitted work on
b32e73c. The design was not changed for any of them.

=====================================================  ==========================================================
survivor                                               reason that no run fails
=====================================================  ==========================================================
top: ``u_config.parity_count`` constant bit            only a fill writes a tag, with its own parity, in the
                                                       write that sets the valid bit, so no lookup can see a
                                                       parity mismatch from the ports
top: ``u_merge_buffer.head_soon_gather`` compare       it moves a staging read-ahead by a cycle; the data still
inverted                                               lands when the staged register frees, and the spec sets
                                                       no rate for streams of several sectors a beat
lsu_slice: ``in_desc_valid`` stuck at 1                it only matters for a first half offered without
                                                       ``desc_valid``. The descriptor comes with every first
                                                       half, and the top drives ``desc_valid`` from the same
                                                       column flag that offers the first half
lsu_slice: ``first_take`` inverted for ``held_slot``   ``held_slot`` then takes the slot count in the cycle
                                                       before the first half is taken instead of in that
                                                       cycle. The count only moves when a store's first half
                                                       is taken, so the two differ only for two first halves
                                                       in consecutive cycles, and a first half is always
                                                       followed by its second half
=====================================================  ==========================================================

The top's reasons were worked out earlier with directed runs on mutated copies
of the RTL. The two partition reasons were confirmed by the hand runs above.
No test was written for either, because the only inputs that show them break
the partition interface. The reasons given on fa2ea75 for the ``first_take``
and ``in_desc_valid`` survivors were wrong and are replaced here.

Survivors on the mended RTL
---------------------------

The top's mutant check in the clean run of commit 65c4d0b (RTL of commit
ec31421) caught 93.3% of the default draw and 95% of the control draw, as
on release 1.0, and left three survivors. No test has been written for them
yet; they stand here as open items, and the design was not changed for any.

=====================================================  ==========================================================
survivor                                               what is known
=====================================================  ==========================================================
12 (all): ``rtl/lsu_reset_sync.sv`` line 26, the       the gate passes the pin only with ``test_mode`` at 1, and
core reset pin inverted at pin A of                    no run of the testbench resets the block in test mode;
``u_core_reset.u_bypass_gate``                         a run that does would catch it (not written)
24 (all): ``rtl/lsu_merge_buffer.sv`` line 124, bit    the choice of the oldest victim then never lets line 12
12 of ``staying & ~allocated_last`` stuck at 0 in      stand in another candidate's way; which stream makes that
``~candidates[other]`` (``victim_lines``)              visible at the ports was not worked out
98 (control): ``rtl/lsu_merge_buffer.sv`` line 397,    as on release 1.0 (the table above): it moves a staging
``head_soon_gather`` compare inverted                  read-ahead by a cycle
=====================================================  ==========================================================
