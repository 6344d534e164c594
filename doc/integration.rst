Wigtown-LSU integration notes
=============================

Wigtown-LSU is the load-store address unit of one shader core. It sits
between the operand collector on its west edge and the L1 on its east edge,
and it carries the L1's return bus back to the operand collector through one
register stage. A configuration ring on its own clock reaches it from the
north. The block runs at 1.06 GHz in ASAP7 and is delivered as a hard macro in
two revisions, the base revision and the late change.

This page lists what the block needs from its neighbours and from the chip.
What is seen at the ports and registers is specified in :doc:`interface`, and
the floorplan behind the figures here is in :doc:`floorplan`.

Outline and pins
----------------

The outline fixed at RTL freeze gives a die of 206.496 by 397.710 um (192.0
by 360.2 um as estimated in the revised floorplan). The LEF of each
revision gives the exact pin positions.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - pins
     - count
     - place
   * - ``op_*``, ``clk``, ``rst_n``
     - 2,858
     - west edge, y = 126.5 to 235.9 um: in the spine band on M4 and M6, the
       rest on M6 over ``u_slice_sw``
   * - ``ret_out``
     - 540
     - west edge, y = 235.9 to 264.6 um, on M4 and M6 in the spine band and
       on M6 over ``u_slice_nw`` below the upper third (base revision); on
       M6 in the upper third of the edge, y = 267.7 to 316.0 um (late
       change)
   * - ``l1req_*``, ``desc_*``
     - 816
     - east edge, in the spine band on M6, and on M4 clear of the
       descriptor data SRAM
   * - ``ret_in``
     - 540
     - east edge, over ``u_slice_ne`` on every second M6 track, in bit order
       from y = 266.2 to 335.2 um
   * - ``ring_*``, ``scan_*``, ``test_mode``
     - 147
     - north edge, in the column channel on M3, M5 and M7

The block routes signals on M1 to M7 and its supply grid on M8 and M9, so
you cannot route signals over it.

Clocks
------

``clk`` is the core clock, 1.06 GHz (0.943 ns), and enters on the west edge
in the spine band. The block's own tree is built to reach every register
within 595 ps of the pin, with at most 100 ps of skew. The block's timing model carries this
latency, and you balance the chip's tree to it.

``ring_clk`` is the ring clock, 250 MHz, and enters on the north edge. It is
asynchronous to ``clk``. The block handles every crossing between the two
with its own synchronizers and handshake, so the chip need not relate their
phases.

In scan shift both clocks run at 100 MHz. Both clocks must run while their
reset is asserted, because every functional flop of the block resets
synchronously.

``ring_clk`` may stop while the ring domain is out of reset. The core keeps
its configuration and traffic goes on, but a wanted update or the fetch after
a core reset waits until the clock runs again, and the core takes no new
operation meanwhile. A tag parity error that the core sees while ``ring_clk``
is stopped does not reach ``STATUS.parity_error``.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low and asynchronous at the pins, and you may assert either alone, or
both in any order. Inside the block each passes three flops in its own
domain's clock, for assertion and release alike, and the resulting resets are
timed as ordinary synchronous paths. Counting the edges of its clock after the
pin falls, a domain's outputs are idle from the third edge and its logic takes
its reset values at the fourth. Both stay in reset until the third edge after
the pin rises. Hold each reset low across at least three edges of its running
clock so that the first flop samples it cleanly. The wire from each reset pin to its first flop is
bounded to one period of its clock. In test mode the pins drive the resets
directly, so the tester controls them.

A core reset alone loses every beat in flight, empties the descriptor cache
and the write-combining buffer with its data, forgets an outstanding miss,
restarts the beat number at 0 and holds ``ret_out[539]`` at 0. While the core
is in reset the block offers nothing on any port and ``op_ready`` is low. After
it, ``op_ready`` stays low until the core has fetched the configuration over
the ring, which needs ``ring_clk`` running and the ring domain out of reset.
Reset the operand collector's beat tracking and the L1's load and store
tracking with ``rst_n``, or drain them first, because loads in flight are
lost, store line requests still open get no more data and beat numbers start
again at 0.

A ring reset alone returns the ring registers to their reset values and holds
``ring_out`` at zero until it ends. The core keeps the configuration that it
holds and traffic goes on.

Ring and ``ring_id``
--------------------

``ring_in`` comes from the previous station and ``ring_out`` goes to the next.
The station holds every flit for one ``ring_clk`` cycle, answers request flits
whose node equals ``ring_id``, and passes every other flit unchanged.
``ring_id`` is a 7-bit strap. Tie it at the chip to a node number that no
other station on the ring uses. It is timed as a ring input, so tie cells or a
static register both meet it. After reset, CONFIG reads 0x5 (operand port
enabled, parity check on, out-of-bounds lanes dropped).

Return bus
----------

``ret_in`` (540 bits) comes from the L1 on the east edge and ``ret_out`` goes
to the operand collector on the west edge one ``clk`` cycle later. Bit 539 is
the valid bit. The payload changes only at an edge where ``ret_in[539]`` is 1
and holds otherwise, and it is undefined before the first valid beat after
power-up. ``ret_out[539]`` is 0 while the core is in reset. Each side has 45%
of the period outside the block.

The block does not look at the payload, so its format is agreed between the
L1 and the operand collector. Every load request carries ``l1req_beat`` and
``l1req_beat_last``, and the L1 must return both with the data so that the
operand collector can match each reply to its beat and close the beat. A beat
with no lane in bounds sends one empty load request for this purpose.

Port budgets
------------

Each budget is the share of the period that the chip may use outside the
block, counted from the mean clock arrival at the block's port registers. The
block keeps the rest, less 28 ps of setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 44 20 14 14

   * - ports
     - clock
     - outside
     - inside
   * - ``op_*`` inputs, ``op_ready``
     - ``clk``
     - 40%
     - 538 ps
   * - ``l1req_*``
     - ``clk``
     - 40%
     - 538 ps
   * - ``desc_miss_*``, ``desc_fill_*``
     - ``clk``
     - 45%
     - 491 ps
   * - ``ret_in``, ``ret_out``
     - ``clk``
     - 45%
     - 491 ps
   * - ``ring_in``, ``ring_id``, ``ring_out``
     - ``ring_clk``
     - 40%
     - 2,372 ps
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - shift clock (10 ns)
     - 40%
     - 5,972 ps
   * - ``op_*`` inputs, ``l1req_*`` outputs (late change)
     - ``clk``
     - 50%
     - 444 ps

The timing assumes a ``BUFx4_ASAP7_75t_R`` driving every input and 4 fF on
every output. Hold is checked with no delay outside the block. Chain 19 of the
scan ports belongs to the ring domain and takes its budget from ``ring_clk``.

The return outputs leave the block slowly. With 4 fF on each pin, the
transition at a ``ret_out`` pin reaches 537 ps at SS on the base revision
(75 of 540 pins over 320 ps, median 207 ps) and 472 ps on the late change
(55 over, median 171 ps), by ``make eco-timing-base`` and ``make
eco-timing`` on the clean run of commit 65c4d0b. Sign-off limits slew at
cell pins, not at the block's output pins, so these stand as figures.
Time the neighbour's input with this transition, or buffer it at the
edge.

Scan and test
-------------

The block has 84 scan chains on ``scan_in[83:0]`` and ``scan_out[83:0]``.
Chain 19 holds the ring domain and every other chain the core domain. Chains 0
to 18 run through the top's own flops, and chains 20 to 83 through the
partitions, 16 each in the order nw, sw, ne, se. No chain is longer than 800
flops. Shift mode has ``scan_en`` and ``test_mode`` high
and both clocks at 100 MHz. Functional mode has both low. Until the chains are
stitched the scan outputs are tied low.

Power
-----

The block takes VDD and VSS on its M9 straps (2 um wide, a VSS and VDD pair
every 6 um), fed at the chip's bumps. The grid assumes 16 um bumps on a
50 um grid for each rail, the first VDD bump centred at x = 15.75, y =
11.35 um from the block's lower left corner and the VSS grid offset from it
by 25 um in x and y (``POWER_BUMP_*`` in the top's layout settings). The
feed points are the points along each M9 strap under a bump of its net:
704 on VDD and 640 on VSS, listed in ``signoff/wigtown_lsu.power.toml``.
If the chip's bumps stand elsewhere, give their grid before the top's grid
is drawn again. From the feed points to any cell the block keeps its static
IR drop within 3% of the supply, 2% in the top and 1% in each partition.
The drop up to the feed points is the chip's. On the base revision's layout
(the clean run of commit 65c4d0b) sign-off read 1.66% on VDD and 1.71% on
VSS in the top, and 0.31% and 0.59% in the partition's own run, so 1.97% and
2.30% at most from a bump to a partition's cell; the late change's layout
reads the same to 0.01%.
The analysis takes each SRAM's Liberty power plus 4 mW for each 64x256,
3 mW for each 64x64 and 1 mW for the 64x21, with the activity of the
workload run.

Hand-off views
--------------

``make views`` builds the views of the partition, of the base revision and
of the late change from their final databases, one folder each under
``build/views`` (``lsu_slice``, ``wigtown_lsu``, ``wigtown_lsu_eco``), and
``make check-views`` checks that each folder holds its eleven files, none
empty, each naming its design. Use the base revision's folder for the
chip's first full-chip timing run, and the late change's once the operand
collector and the L1 have fixed their floorplans.

Take the views from a checkout of commit 65c4d0b, whose clean run signed
off the layouts of the mended RTL (freeze at commit ec31421); those of
release 1.0 come from commit 80389a9. ``make signoff`` on a clean checkout
builds every level and the views and signs them off (``make views`` alone
builds the views). The README gives the verdicts and figures.

==========  ================================================================
view        contents
==========  ================================================================
GDS         full layout with the four partitions merged. The kit has no
            layout for its SRAM macros, so they appear as empty cells.
LEF         abstract with the outline, every pin with its layer, obstructions
            for the routing layers and the supply pins on M9
Liberty     timing model of the ports at SS, TT and FF, one view a corner
            written in a session of its own, from the functional constraints
            without their driving cell and case analysis
netlist     Verilog of the top with its four ``lsu_slice`` instances, and of
            the partition
SPEF        extracted parasitics, one file for each of SS, TT and FF; the
            kit has one set of extraction rules, so the three hold the same
            parasitics
SDC         constraints by mode, ``_func.sdc`` and ``_shift.sdc`` (the late
            change's with its 50% budgets)
==========  ================================================================

The SRAMs' Liberty views are typical only and carry a 10% derate at every
corner, so every figure of the timing model that runs through an SRAM is an
estimate.

Late change
-----------

The operand collector and the L1 fix their floorplans only after the block's
netlist freeze. The base revision serves the chip's first full-chip timing
run, and the late change follows. Both are delivered.

The late change makes three changes:

* the input delays of ``op_*`` rise to 50% of the period, leaving 444 ps
  inside
* the output delays of ``l1req_*`` rise to 50% of the period, leaving 444 ps
  inside
* the 540 ``ret_out`` pins move from the spine band on the west edge to the
  upper third of the west edge, over ``u_slice_nw``, on M6

In the base revision the upper third of the west edge carries no pins, and
routing blockages keep a corridor on M6 and M7 over ``u_slice_nw`` clear for
the return outputs' wires. Connect
``ret_out`` at the spine band for the base revision and at the upper third
after the late change.

The late change keeps these frozen:

* the RTL, to which the late change's netlist is proved equivalent
* the clock tree, with no clock cell added, moved or resized, and every flop
  on the leaf it had
* the partitions and their pins, and every top pin other than ``ret_out``
* all but 5% of the top's instances and 3% of each partition's (on the
  clean run of commit 65c4d0b, 26 cells added, 614 moved and 6 removed at
  the top, 0.91%, 540 of the moved the return bus's port buffers, and none
  in any partition)

It is signed off again with the same limits and the 50% budgets. ``make
eco-top`` builds it from the base revision's routed database into
``build/wigtown_lsu_eco`` (``final.gds``, ``final.v``, ``final.spef``,
``final.def``), with its constraints by mode beside them
(``wigtown_lsu_func.sdc``, ``wigtown_lsu_shift.sdc``).
