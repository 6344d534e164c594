Mends after release 1.0
=======================

Four faults were found in the RTL of release 1.0 (commit 80389a9). Each has a
testbench case that fails on that RTL and passes on the mended one, run from
the same testbench with ``WIGTOWN_RTL`` naming the files of release 1.0. The
store rate has a record of its own (:doc:`new_line_stores`). The mended RTL
is the new freeze, commit ec31421.

Configuration after a core reset
--------------------------------

A core reset cleared the core's end of the configuration handshake but not
the ring's. The core raised its request at once, met the ring's acknowledge
from before the reset, loaded the holding register and dropped the request in
less than a ring cycle, so the ring often never saw it. The one handshake end
that it did see came while it still saw the core in reset, and it did not set
``config_current``. No later handshake came, so ``STATUS`` read 0 for good and
a driver that waits for ``config_current`` hung.

Commit 13723c4 makes the ring hand the core's reset flag back through a new
synchronizer (``cfg_reset_seen``). The core holds ``core_in_reset`` until the
flag comes back and raises no request until it has fallen again, and the ring
holds its acknowledge low and ignores the request while it sees the flag. The
first fetch after any core reset is then a whole handshake that starts after
the reset, and its end sets ``config_current``.

The case in ``test=r6_core_reset`` (commit d6b8c49) writes CONFIG 0x7 and then
0x5 and resets the core at 299 points around the handshake: 5-cycle resets
from 0 to 14 cycles after the second answer, 3- to 6-cycle resets up to 40
cycles after it, and resets from the first write on.

.. code-block:: text

    release 1.0:
    [3822] ERROR core reset of 5 cycles from 2 cycles after the CONFIG answer: op_ready rose 6 cycles after the pin, sooner than a fetch begun after the reset can end; config_current still 0 500 ring cycles after op_ready rose
    test=r6_core_reset         FAIL    3.22 s   40 errors
    mended:
    [53801] reset against a fetch: 0 of 299 trials failed
    [53801] op_ready 34 to 42 cycles after the pin rose; config_current 1 at most 16.7 ns after op_ready

Of the 299 trials, 160 fail on release 1.0, 39 of them with ``config_current``
left at 0. The fetch after a reset now ends about three ring cycles later than
before. The case reads the ports only, so a phase that depends on how the two
clocks line up (request raised, the ring's first synchronizer flop not yet
set) was met once in the 299 trials.

Transfers at reset entry
------------------------

Each domain's reset came from the second flop of its synchronizer, and every
port register resets synchronously, so the ports still offered and accepted at
the third edge after the pin fell, the edge at which the logic behind them took
its reset values and lost what was transferred. Commit 7ad937b gives
``lsu_reset_sync`` a third flop. The port registers (``op_ready``,
``l1req_valid``, ``l1req_sd_valid``, ``desc_miss_valid``, ``ret_out[539]`` and
``ring_out``) reset from the second flop, held until the third releases, and
the rest of the domain from the third. The last transfer is at the third edge,
while the logic still runs, and ports and logic leave reset together. Test
mode still hands the pin to both resets through the bypass cell. Commit
4f64e6c resets the ring's update-wanted flag with ``ring_out``, so that a
CONFIG write dropped at the third ring edge asks the core for nothing.

The cases in ``test=r6_core_reset`` and ``test=r7_ring_reset`` (commits
edf4f1a, 4809d94) count the edges after each fall and rise with every channel
busy:

.. code-block:: text

    release 1.0:
    [1405] ERROR core reset: not idle after edge 3 after rst_n rose: ret_out[539]
    [996] ERROR ring_out ad4100000000, expected 000000000000 (compare mask ffffffffffff) for flit 8d41af573a44 taken at edge 3 after ring_rst_n rose
    [1280] ERROR ring reset: 10 flits left from edges 1 and 2 and 21 were dropped from edge 3, expected 10 and 26
    mended:
    [1843] counted core resets: offered after edge 2, so taken at edge 3 at the latest: op_ready 2, l1req_valid 1, l1req_sd_valid 2, desc_miss_valid 2, ret_out[539] 4
    [1285] counted ring resets: 10 flits taken at edges 1 and 2 left, 26 taken from edge 3 on were dropped

At the fall the ports of release 1.0 and of the mend look the same (both
transfer at the third edge and are idle after it); what differs is whether the
logic behind them still runs, which a testbench on the ports alone cannot see.
The cases fail on release 1.0 at the rise and in the ring. A copy with the
ports reset together with the logic was caught at the fall (``transfer at edge
4 after rst_n fell, at which the core logic resets``).

Flush after an empty last store beat
------------------------------------

The coalescer finished a store beat with no lane left without a request, and
the merge buffer flushed only for a taken store request with ``op_last``, so
the ``op_last`` of such a beat never reached the flush and the operation's
lines stayed in the buffer. Commit c578b4d holds that beat in the coalescer's
input register until the merge buffer has taken every earlier request and then
raises ``store_flush``, which the merge buffer takes like the flush of a last
store request. The flush keeps its place in beat order.

The case ``empty_last_store`` in ``test=bounds`` (commit 57f85ee) stores n
one-byte beats to lines of their own, n from 1 to 15, and closes the operation
with a beat whose lane mask is 0 or whose 16 lanes all fall outside the image
with ``oob_clamp`` clear, with nothing, a store or loads behind it:

.. code-block:: text

    release 1.0:
    [15235] ERROR empty_last_store n=15, 16 lanes out of bounds: lines not written back within 48 cycles of the op_last beat: 15 of 15 with nothing behind, 15 of 15 with a store behind, the next operation's line, 13 of 15 with loads behind
    [15235] empty_last_store: 90 rounds, 86 failed, latest sector 25 cycles after the op_last beat (bound 48)
    mended:
    [10967] empty_last_store: 90 rounds, 0 failed, latest sector 31 cycles after the op_last beat (bound 48)

The bound of 48 cycles is the testbench's own. The interface gives no time for
a line to leave.
