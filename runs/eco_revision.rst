Late change: return pins in the corridor and 50% port budgets
==============================================================

The late change was run on the base revision's routed top of commit cee075b
(``build/wigtown_lsu/route.odb`` of that layout) with ``make eco-top
LAYOUT_THREADS=4``. It moves the 540 ``ret_out`` pins into the corridor over
``u_slice_nw``, moves their port buffers toward it, routes those nets again
and repairs setup on the 50% budgets of ``op_*`` inputs and ``l1req_*``
outputs. Slack is at SS with 5% derate, read by ``make eco-timing`` and
``make eco-timing-base`` from each final database with its extracted SPEF
(the router's timer). The run named *ECO run* below is the last one, whose
outputs are in ``build/wigtown_lsu_eco``.

Start and corridor
------------------

The script starts from ``route.odb`` rather than ``final.odb``. It is the last
database that the router wrote, it holds the corridor's routing blockages and
no metal fill, and its final stage (fill, extraction, DEF, netlist, GDS) can
then be run by the stock flow exactly as for the base. The corridor in that
database is smaller than the hand plan of the floorplan document: M6 from
x = 0 to 52.523 um at y = 267.140 to 316.511 um, and M7 from x = 3.152 to
52.523 um between the partition's edge (y = 246.240 um) and 316.511 um. The
pins went onto 540 of the 756 M6 tracks there (y = 267.664 to 315.984 um).

Cells and nets
--------------

=========================  ======  =============================================
class                      count   change
=========================  ======  =============================================
``ret_out_buffer*``        540     moved 5.32 um on average, 11.07 um at most
                                   after legalization; sized from ``BUFx4``
                                   (521), ``BUFx3`` (14) and others to ``BUFx6f``
threshold swaps to SLVT    71      in place, 1 of them a return buffer; 21
                                   ``BUFx2``, 12 ``INVx1``, 7 ``HB1xp67`` and others
                                   on the ``op_*`` and ``l1req_*`` paths
added                      0
partitions                 0       no copy moved, no partition cell touched
=========================  ======  =============================================

``make eco-share`` (ECO run against the base's ``route.def``)::

    PASS  top: 0 added, 540 moved, 0 removed of 72796 cells, 0.74% against 5.0%
          moved by name: ret_out_buffer* 540
    PASS  u_slice_nw: 0 added, 0 moved, 0 removed of 31707 cells, 0.00% against 3.0%

The partition's cells are compared between its final DEF before and after.
The late change builds no partition, so that is the same file, and the check
on each copy is its place and orientation in the top. ``make eco-share-bad``
fails a top with 4,550 more cells moved one site (6.95%) and a
``u_slice_nw`` moved one site, each for its own reason.

The route took up 1,081 nets again: the 540 ``ret_out`` nets, the 539
``ret_out_driven*`` nets and 2 other buffer inputs. The detailed route left
no violation (detailed route 115 s, ``finish_route`` 4 s), and the clock tree
(736 clock nets, their drivers, places and sinks) was compared before and
after and is unchanged.

Routing trials
--------------

Four ECO runs before the last one decided its form.

* A setup repair with the router's ``repair_timing`` ahead of the route sized
  4,385 gates, made WNS worse and was taken back because it cost hold slack,
  yet removed the wires of 784 nets. The repair is now done after the route,
  by threshold swaps that need no new wire.
* Without help the global route brought the return outputs up on M7 over the
  return register, where the return inputs come down, and the detailed route
  and its finish took 13 minutes to reach no marker. The script now cuts the
  M7 capacity of that spine edge, from the M7 band to the east end of the
  buffers, for the incremental route. The detailed route then ended clean
  after 115 s.
* Blockages on every free corridor track, to route again the nets that the
  router had moved into the corridor, gave 2,499 M6 spacing markers in the
  first pass and over 13,000 after it, with the blockages one track from the
  return wires and again with two. The cause was not found, and the step was
  dropped.
* 107 repeaters at the foot of the M7 band, for the outputs whose slew on the
  global route was over 250 ps, crowded the band's wires and left 58 markers,
  and extraction refused the layout. They were dropped.

Timing
------

===========================================  ==============  =============  ==========
figure (SS)                                  base, 40%       base, 50%      ECO, 50%
===========================================  ==============  =============  ==========
``op_*`` inputs, worst setup slack           +53.4 ps        -40.9 ps       -27.0 ps
``l1req_*`` outputs, worst setup slack       +82.6 ps        -11.7 ps       +10.4 ps
``ret_out`` outputs, worst setup slack       +89.9 ps        +89.9 ps       +59.5 ps
``ret_out`` slew at the pin, worst           464.1 ps        464.1 ps       479.7 ps
``ret_out`` slew at the pin, median          179.8 ps        179.8 ps       155.6 ps
``ret_out`` pins over 320 ps                 35 of 540       35 of 540      50 of 540
===========================================  ==============  =============  ==========

The base columns come from the snapshot's final database and SPEF, read with
the base's constraints and with the late change's. The base does not meet
the 50% budgets, although the floorplan document expected it to. The worst
operand path runs from ``op_handle[3]`` through a repair buffer, two hold
buffers and a slew buffer to the descriptor SRAM's address at the east end of
the band. On the extracted route (ECO run, before repair) the late change had -37.2 ps on ``op_*`` and
-12.7 ps on ``l1req_*``. The threshold swaps brought the requests to +10.4 ps
and the operands to -27.0 ps. Four ends still miss, all from ``op_valid`` to
the enables of the operand registers' four clock gates (-27.0, -13.5, -7.4
and -2.0 ps):

::

    op_setup_slack_ps -27.0 op_valid -> u_op_in.g_column[1].u_gate_first.u_icg/ENA
    l1req_setup_slack_ps 10.4 u_l1_req.out_entry[144]$_DFF_P_/QN -> l1req_line[5]
    ret_out_setup_slack_ps 59.5 u_return_stage.payload[342]$_DFF_P_/QN -> ret_out[342]
    ret_out_over_slew_limit 50 of 540 over 320 ps

Each gate takes its clock early in the tree: the worst one 231 ps after
``clk``, against the registers' mean arrival of 463 ps from which the input
delay counts, so its enable loses 231 ps of the budget. The seven gates before
it are already SLVT at drive 2 to 8. It needs fewer gates before the enable
or the gate lower in the tree, and the tree is frozen.

The return outputs' slew misses the derivation of the floorplan document
(about 210 ps for a 200 um run on M6 and M7). The slow outputs are those
whose wire the route led round the cut spine edge, up to 274 um long with
part of it on M2 to M5 (``ret_out[342]``: 182 um of M6 and 70 um of M7,
about 25 um below). The base had 35 such pins with its pins in the band.

Sign-off
--------

Each group was run on the ECO run with ``signoff run -j 4
signoff/wigtown_lsu_eco.toml --only GROUPS --out
build/signoff/wigtown_lsu_eco.SUFFIX``, one at a time.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - groups
     - suffix, time
     - verdict and figures
   * - equiv, rtl
     - ``equiv``, 123 s
     - PASS both, 6 of 6 items each, compared with ``scan_en`` = 0
   * - slack, electrical
     - ``timing``, 557 s
     - FAIL both. Setup -25.9 ps at SS (TNS -39.6 ps, 3 of 29,787 ends),
       ``op_valid`` to ``u_op_in.g_column[1].u_gate_first.u_icg/ENA``. Hold
       -5.1 ps at SS (4 ends), ``ret_in[327]`` to
       ``u_return_stage.payload[327]``, the base's -3.5 ps end. Slew over
       0.32 ns on 144 pins at SS and 154 ports without a buffer, as in the
       base, none on a return output net.
   * - frozen (table with ``netlist``)
     - ``frozen``, 191 s
     - FAIL on netlist only, 70 threshold swaps
   * - frozen (committed table)
     - ``frozen3``, 192 s (``-j 1``)
     - PASS, 8 of 8 items: logic, clock_tree, outline, ports, placement,
       pins, pin_order and the except list; cells_added 0, cells_removed 0,
       cells_resized 610, cells_moved 540, nets_rerouted 4,620
   * - corners, parasitics, sdc, clocks, constrained, exceptions
     - ``constraints``
     - PASS corners (11 of 11) and parasitics (3 of 3, 522 s). The other
       four were stopped after 37 minutes in their constraint audit, to leave
       time for the layout groups, and gave no verdict.
   * - placement, routing, macros, lvs
     - ``layout``, 604 s
     - PASS all four: legal placement, 0 opens and 0 shorts of 81,105 nets,
       0 rule violations, no wire above M7, GDS traced to every pin (no LVS
       deck for the kit), each of the 5,031 ports labelled on its pin. Cell
       area 10,129 um2 (base 10,105), wire 1,432,247 um (base 1,411,892).

The frozen table no longer keeps ``netlist``, since the threshold swaps are
sizes, which ``logic`` allows. Sign-off counts 4,620 nets whose wires differ
from the base: the 1,081 that the script took up and the neighbours that the
detailed route moved.

The corridor check of the late change reads the blockages from the base's
``route.def`` and the wires from the ECO run's ``route.def``:

::

    PASS  M6 corridor: 540 nets of ret_out* inside
    PASS  M7 corridor: 487 nets of ret_out* inside
    FAIL  other nets inside the corridor: 3
          _013682_ on M7 at (29.184, 239.936) um
          _017801_ on M7 at (44.864, 228.800) um
          scan_out[29] on M7 at (52.224, 248.000) um

These three nets were moved by the router while it made room for the return
wires. The database cannot hold a blockage for some nets only, so the
blockages were taken out for the route. ``make check-corridor-eco-bad`` fails
on an M6 wire of ``_000001_`` planted across the corridor.

Open
----

* ``op_*`` setup at 50%: -27.0 ps on the clock gate enable of
  ``u_op_in.g_column[1].u_gate_first``, and three more gate enables from
  ``op_valid`` below 0. Next: take the buffer and the inverter pair off the
  ``op_valid`` path in an incremental round; a register on the enable would
  need an RTL change, which the late change does not allow.
* Return output slew: 50 of 540 pins over 320 ps (worst 479.7 ps). Next:
  repeaters where a return wire leaves the band, placed from the global
  route's path rather than at the foot of the corridor.
* Three other nets inside the corridor. Next: route them again with the
  corridor held by blockages that keep a spacing-table clearance from the
  return wires.
* Not run: drc, ir, power, gatesim, structure, crossings, and the whole
  sign-off run; sdc, clocks, constrained and exceptions were stopped before a
  verdict.
  ``record`` has no row for ``wigtown_lsu_eco`` in ``runs/signoff.csv``.

On the clean run of 68c0aeb
---------------------------

The clean run of commit 68c0aeb built the late change on that run's routed
base (``make eco-top`` inside ``make signoff``, 8 minutes) and signed it
off beside the base. The script moved the 540 return output buffers (5.52
um on the mean, 11.56 um at most) and resized 594 cells (540 buffers to
``BUFx6f``, 54 threshold swaps), added none, and routed 1,080 nets again.
Its reroute led three other nets (``_017436_``, ``_017957_``,
``_017987_``) into the corridor; one round of routing them again with no
global routing capacity in the corridor's bands (commit c80ec20) led them
out, and ``make check-corridor-eco`` passed (540 return nets on M6 and 484
on M7 inside, 0 other nets). ``make eco-share``: 540 of the top's 66,473
cells moved (0.81% against 5%), none in any partition (3%).

Port timing by ``make eco-timing`` and ``make eco-timing-base`` on that
run's final databases:

===========================================  ==============  =============  ==========
figure (SS)                                  base, 40%       base, 50%      ECO, 50%
===========================================  ==============  =============  ==========
``op_*`` inputs, worst setup slack           +39.4 ps        -54.9 ps       -25.5 ps
``l1req_*`` outputs, worst setup slack       +95.6 ps        +1.3 ps        +10.1 ps
``ret_out`` outputs, worst setup slack       +60.5 ps        +60.5 ps       +72.7 ps
``ret_out`` slew at the pin, worst           429.7 ps        429.7 ps       455.9 ps
``ret_out`` slew at the pin, median          183.3 ps        183.3 ps       160.8 ps
``ret_out`` pins over 320 ps                 40 of 540       40 of 540      44 of 540
===========================================  ==============  =============  ==========

Sign-off of the late change in that run::

    SIGNOFF OPEN wigtown_lsu_eco (not signed off): 29 passed; open: slack, electrical; not applicable: antenna, faults, record
    PASS  frozen       8 of 8 items passed
    OPEN  slack        35 of 36 items passed
          fail setup/func/SS: -0.02249 ns (at least 0), op_valid to u_op_in.g_column[1].u_gate_second.u_icg/ENA;
          4 of 29787 endpoints miss, by 0.0646 ns in all
    OPEN  electrical   11 of 13 items passed
          fail slew/func/SS: 68 pins over; worst u_coalescer.ir_line[8][22]$_DFF_P_/SE 0.4261 ns (at most 0.32)

By sign-off's own timing: setup -22.5 ps at SS (TNS -64.6 ps) and +186.9
ps at FF, hold +30.1 ps at SS and +10.1 ps at FF, shift setup +5,255 ps
at SS and +5,603 ps at FF; IR drop 1.69% VDD and 1.44% VSS; 0 judged DRC
markers; power 182.7 mW. The electrical misses are the base's (its scan
enable nets and two return inputs at SS; none at TT or FF). Sign-off's
electrical check does not limit slew at the block's output pins, so the 44
return outputs over 320 ps at their pins stand as a figure, as they did at
the late change's first run.

The operand budget stays open. Tried on the late change: the script's
threshold swaps (54 cells), which took the operand path from -54.6 to
-25.5 ps by the script's timer. Tried on the base: copies of the clock
gates lower in the tree, so that each takes its clock later
(``-clone_clock_gates`` of the tree builder, trial Q of the closure); the
tree builder made none (44 gates before and after). The gates take their
clock about 230 ps before the registers' mean, so the enable path from the
pin has about 150 ps of the 444 ps inside the block.


Operand budget: copies at the endpoints and a routed repair
-----------------------------------------------------------

The late change's script now does three more things, tried on the routed
base of commit cb01509 (the clean run's layout of 68c0aeb with the scan
enable round of the routed repair; ``make eco-top`` with ``ECO_START`` on
that base, 6 or 7 threads) and judged by ``signoff run --only`` on each
result:

* Before the route, on the base's extracted wires, it copies the far part
  of each late operand path to its endpoint (``ECO_CLONE_REACH`` = 20 um).
  The worst path ran from ``op_valid``'s port buffer at (8.0, 191.4) um to
  ``_054594_`` (``AND2x6``) at (25.2, 196.8) um, beside the clock gate of
  ``u_op_in.g_column[1].u_gate_second`` at (24.1, 192.0) um, then east to
  ``_055303_`` (``AND2x4``) at (75.3, 219.8) um among the logic of its other
  input, and back west through an inverter pair at (78.2, 213.3) and (62.8,
  199.3) um to the gate's enable: about 100 um of wire out and back. The
  copies stand at the endpoint, take the near gate's output and the
  original side inputs, and the originals that then drive nothing go.
* After the route, a repair on extracted wires
  (``tools/eco_repair.tcl``, two rounds) with every clock cell, register
  and clock net held, and setup moves limited to sizes, buffers, gate
  copies and pin swaps: no cone rebuilt and no clock tree change, as the
  frozen logic and tree require.
* The threshold swaps may take a port's held buffer too (``op_valid``'s
  ``BUFx4`` went from 51 to 30 ps at SS); it stays the port's buffer and is
  held again.

==========  ================================================  ===========================================
trial       change                                            result (SS unless named)
==========  ================================================  ===========================================
E1          routed repair (2 rounds) and the swaps with the   repair -54.6 to -21.0 ps (17 cells sized, 6
            port buffers                                      pins swapped, 9 buffers); script after the
                                                              swaps -3.6 ps; sign-off -1.15 ps, one end
                                                              (``op_valid`` to ``g_column[1].u_gate_second``
                                                              ENA), electrical clean
E2          E1 with cell moves allowed and three rounds       the same figures as E1
E3          E1 with the inverter pairs on late operand        repair ended at -33.8 ps: the pairs had been
            paths taken off before the route (4 pairs)        the repeaters of the run back west; stopped
E4          E1 with the copies (15 cells for 4 ends)          script +1.6 ps; sign-off setup +2.0 ps, hold
                                                              +10.1 ps at FF, electrical clean; equiv PASS
                                                              (6 of 6), frozen PASS (7 of 7)
==========  ================================================  ===========================================

In E4 the copies went to the clock gate enables of ``g_column[1].u_gate_second``
(3 cells, the farthest 78.9 um away) and ``g_column[0].u_gate_first`` (2
cells, 58.3 um) and to ``take_second[1]`` and ``take_second[0]`` (5 cells
each, 115.9 and 71.0 um). The script counted 35 cells added, 584 moved and
587 resized, fill left out (the count had taken the new fill for added
cells). The frozen table now keeps ``logic``, ``clock_tree``, ``outline``,
``ports``, ``pins`` and ``pin_order``, not ``placement``: the repair's sizes
and buffers move neighbours at legalization (44 cells beside the 540 return
buffers in E4), which the late change's 5% allows and ``make eco-share``
holds it to; its except list names only the return outputs' pins.

The same script on a trial of this revision's base (trial V1 of the
closure, 8 threads, as ``make signoff`` builds it) copied 3 cells for 2
ends (``g_column[0].u_gate_first``, 52.8 um, and
``g_column[1].u_gate_second``, 29.7 um); the routed repair took the
operand budget from -50.9 to -14.0 ps and the swaps (5 cells) to +1.9 ps
by the router's timer. Sign-off (``--only electrical,slack,frozen``) read
setup -1.0 ps at SS on one end, ``op_valid`` to the enable of
``g_column[1].u_gate_first``, which got no copy, hold +9.2 ps at FF,
electrical clean and frozen passing (7 of 7). ``make eco-share``: 17
cells added (11 repair buffers, 3 copies, 3 slew buffers), 665 moved (540
return buffers, 34 hold cells, 11 repair buffers, 2 port buffers and
others) and 2 removed of 66,825, 1.02% against 5%, none in any partition;
``make check-corridor-eco`` passed (540 return nets on M6 and 486 on M7
inside, no other net). The operand budget stayed open there at -1.0 ps.

The end that missed got no copy because no cell of its path stood within
20 um of its clock gate: ``_054594_``, the gate that first takes
``op_valid``, stands 23.4 um from ``g_column[1].u_gate_first``'s gate, and
the path ran on to about 49 um away and back. The copy step now starts
each chain after the nearest cell before the path's farthest one, where
the path runs more than ``ECO_CLONE_REACH`` um farther out than that cell
(commit 8aa896b). On the same base it copied 6 cells for 3 clock gate
enables (``g_column[0].u_gate_first``, ``g_column[1].u_gate_first`` and
``g_column[1].u_gate_second``); the routed repair took the budget from
-20.4 to -5.3 ps and the swaps (11 cells) to +10.4 ps by the router's
timer, and sign-off read setup +9.3 ps at SS and hold +9.2 ps at FF, with
electrical clean and frozen passing. ``make eco-share``: 18 cells added,
659 moved and 3 removed of 66,825 (1.01%), none in any partition; ``make
check-corridor-eco`` passed (540 return nets on M6 and 479 on M7 inside,
no other net), after two rounds of leading other nets out.

On the base of trial W (the routed repair's buffer moves, commit daa6f4b)
the script gave +11.4 ps on ``op_*`` by the router's timer, 23 cells added
and 661 moved, but ``net2355``, a repair buffer's net to
``u_slice_nw/lane_data[192]``, whose pin stands on the corridor's lower
edge, came down M7 along the corridor and touched its M7 band by 0.05 um
after each of the three corridor rounds, and ``make check-corridor-eco``
failed on it. A net that a round leaves inside is now held below M6 for
the next round (``tools/eco_corridor.tcl``, commit 2f37e8d): on the same
base it left in the second round, and the check passed (540 return nets
on M6 and 473 on M7 inside, no other net).

On the clean run of 2f37e8d
---------------------------

``make signoff THREADS=8 SIGNOFF_THREADS=8 SIGNOFF_FLAGS=--record`` on a
clean checkout of commit 2f37e8d built the late change on that run's base
(the return inputs' buffers within reach, trial W's layout). Its script
(``build/signoff_steps/eco-top.log``) copied 6 cells for 3 clock gate
enables (``g_column[0].u_gate_first`` 2 cells, 52.8 um;
``g_column[1].u_gate_first`` 3 cells, 49.0 um; ``g_column[1].u_gate_second``
1 cell, 29.7 um), moved the 540 return buffers (5.37 um mean, 9.94 um at
most) and resized them, and routed 1,092 nets again; detailed routing
ended with no violation. The routed repair added 7 slew buffers, 42 nets
were routed again after it, and two corridor rounds led three other nets
out (``_017819_``, ``_017895_``, ``net2355``; the last held below M6 in the
second round). The threshold swaps took 10 cells to SLVT.

``make eco-share``::

      PASS  top: 23 added, 661 moved, 3 removed of 66825 cells, 1.02% against 5.0%
            added by name: rebuffer* 10, load_slew* 7, eco_copy_* 6
            moved by name: ret_out_buffer* 540, hold* 34, rebuffer* 12, load_slew* 2, port_buffer_* 2
      PASS  u_slice_ne: 0 added, 0 moved, 0 removed of 30396 cells, 0.00% against 3.0%
      (the same for u_slice_nw, u_slice_se and u_slice_sw)

``make check-corridor-eco``: 540 return nets on M6 and 473 on M7 inside
the corridor, no other net. Sign-off counts 5,099 nets whose wires differ
from the base's and 568 resized cells.

Port timing by ``make eco-timing`` and ``make eco-timing-base``, run
afterwards on that run's final databases (the same layout scripts as the
later commits):

===========================================  ==============  =============  ==========
figure (SS)                                  base, 40%       base, 50%      ECO, 50%
===========================================  ==============  =============  ==========
``op_*`` inputs, worst setup slack           +48.3 ps        -46.0 ps       +11.4 ps
``l1req_*`` outputs, worst setup slack       +83.5 ps        -10.8 ps       +15.2 ps
``ret_out`` outputs, worst setup slack       +73.3 ps        +73.3 ps       +87.4 ps
``ret_out`` slew at the pin, worst           555.0 ps        555.0 ps       481.7 ps
``ret_out`` slew at the pin, median          187.9 ps        187.9 ps       165.9 ps
``ret_out`` pins over 320 ps                 47 of 540       47 of 540      30 of 540
===========================================  ==============  =============  ==========

The worst ends: at 40% in the base ``op_valid`` to ``u_op_in.op_ready`` and
``u_l1_req.sd_out_entry[288]`` to ``l1req_sd_last``; in the late change
``op_valid`` to the enable of ``g_column[0].u_gate_second``'s clock gate
and ``u_l1_req.out_entry[146]`` to ``l1req_line[7]``. Sign-off's own timing
of the late change::

    SIGNOFF PASS wigtown_lsu_eco: 31 passed; not applicable: antenna, faults, record

setup +10.1 ps at SS (``op_valid`` to ``u_op_in.g_column[0].u_gate_second``
ENA), +111.3 ps at TT and +168.4 ps at FF; hold +27.5 ps at SS, +17.2 ps at
TT and +9.2 ps at FF; shift setup +5,252 ps at SS and +5,601 ps at FF,
hold as in functional mode; TNS 0 at every corner and mode. Slew 0 pins
over (worst 0.3145 ns at a partition pin). DRC 0 judged markers (136,698
stock). IR drop 1.73% VDD and 1.57% VSS. Power 183.1 mW. Clock latency 435
ps mean, skew 42.9 ps, as the base's tree, which the frozen check keeps.

The return outputs' slew at their pins (47 of 540 over 320 ps in the base,
30 in the late change, worst 555.0 and 481.7 ps) is a figure, not a limit:
sign-off's electrical check does not limit slew at the block's output
pins, and the interface gives the load that the pins drive. The slew at
the receiving cell inside the neighbour is the chip's to time with the
neighbour's input.

The clean run of 80389a9 rebuilt the late change's final DEF and netlist
byte for byte as above, and its sign-off gave the same figures::

    SIGNOFF PASS wigtown_lsu_eco: 31 passed; not applicable: antenna, faults, record

Its release run, ``signoff run -j 7 signoff/wigtown_lsu_eco.toml --release``
on that checkout, gave::

    SIGNOFF PASS wigtown_lsu_eco: 32 passed; not applicable: antenna, faults

On the mended RTL
-----------------

The mended RTL (freeze at commit ec31421, :doc:`rtl_mends`) changes the
top's logic, so the base was laid out again and the late change made again
on it with the same script. On the clean run of ec31421 the late change
missed setup at SS by 52.3 ps (TNS -176 ps over 9 ends), ``op_valid`` to
the enable of ``g_column[0].u_gate_first``'s clock gate. Its path ran from
the port buffer through ``_054553_``, the accept gate by the west edge, and
then through copies (an inverter pair, the enable's AND-OR gate and a
buffer) of cells that the copy step had taken only from the part of the
path that ran out and back.

On a build of commit 0a49b08 (the same RTL, the clock tree stage bringing
the return inputs' buffers within reach; 8 threads) sign-off's ``--only
slack`` read the base at +6.4 ps setup and +4.3 ps hold, and the late change
at -18.5 ps, 4 ends, 33.0 ps in all: ``op_valid`` to the enables of
``g_column[1].u_gate_second``, ``g_column[0].u_gate_second`` and
``g_column[1].u_gate_first``, and ``staged[0][5]``. The copy step had
copied 3 cells for each ``u_gate_first`` and none for the
``u_gate_second`` gates. The worst path, by the router's timer on the
final database:

===============================  ===================  ========  ==========
cell                             kind                 x, um     arrival
===============================  ===================  ========  ==========
``port_buffer_1733``             ``BUFx4`` (SLVT)     3.3       976.1 ps
``_054553_``, accept             ``AND2x6``           5.6       1004.1
``rebuffer12087``                ``INVx11``           25.1      1022.1
``rebuffer4969``                 ``INVx8``            59.4      1044.6
``rebuffer28962``                ``BUFx12f``          59.5      1065.4
``remap28912``, column 1         ``AND2x4``           69.7      1090.2
clock gate ``ENA``               ``ICGx1``            48.2      1092.3
===============================  ===================  ========  ==========

The accept gate's output runs 60 um east to its loads in the operand
columns and the counters, and the clock gates' enables take it from there
and come back west. The gates take their clock 195 ps before the
registers behind them (0.279 ns against 0.475 ns), and the frozen tree
keeps them there, so these are the paths that the 50% budget leaves short.

The copy step now takes only the late ``op_*`` paths that end at a clock
gate, and copies their logic without the buffers and inverter pairs that
carry the accept gate's output east: the accept gate once for the four
clock gates, at their centre (40.1 um from the original), and the later
gates of each path beside its clock gate (1 to 3 gates). The registers'
ends are left to the routed repair. On the same base the script copied 7
cells for 4 enables, the routed repair and the threshold swaps (40 cells)
took the operand budget from -22.1 to -1.3 ps by the router's timer, and
sign-off's ``--only slack`` read setup +4.2 ps (``op_valid`` to the enable
of ``g_column[1].u_gate_first``) and hold +4.3 ps, 36 of 36 items passing.
The worst path now runs port buffer (35.1 ps with its two loads), the
accept gate's copy at x 48.0 um (31.8 ps), the column's AND gate, and the
OR of the enable as a NOR and an inverter.
