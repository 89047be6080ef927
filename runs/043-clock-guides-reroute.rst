Trial: clock guides off the supply straps, and clock nets routed again
======================================================================

A fourth attempt at the clock-layer target, in a clone of fade237 with the change in
runs/043-clock-guides-reroute.patch (``git apply`` on fade237). The synthesis, floorplan, grid, placement and
clock stages were copied from runs/042, the clean rebuild of fade237 that ran beside it at 8 threads, whose
route stage is the reference. The route stage ran at 4 threads with two reroute rounds; the ECO, patch and
final stages then ran at 8 threads with one ECO reroute round (the patch's settings), each stage's script
called in turn without make. Both route stages start from the same clock-stage database, and their global-route reports are the
same line for line, so they differ only in the clock nets' guides and in the rounds that route clock nets again.

Cause
-----

The counted wire of the reference route stage is 120.2 um in 59 pieces (``make clock-layer-pieces`` on its
database): 94.6 um within 3 um of a pin of its net, 22.4 um in 5 vertical M5 pieces under M7 straps, and one
other piece of 3.2 um.

The global router places a run in a cell under a supply pair as readily as in any other: in a global route of
the clock-stage database, 184 of the 1,069 M7 guides of the clock nets above the leaves had their own column
(one cell, 0.57 um) on an M7 strap (VSS and VDD 0.544 um wide, 0.224 um apart, 1.31 um together). The flow
widened those guides by two cells on each side, but the M6 guides that meet them stayed one cell long at the
turn, in the guide's own column. Four of the five reference pieces under straps lie in such a column:
``clknet_0_clk_core`` has its M7 guide at x 23.37 to 26.22 um around the column 24.51 to 25.08 um, which VSS
24.488 to 25.032 um covers, and 4.7 um of M5 at x 25.0 and 25.2 um. The fifth,
``clknet_1_0_0_u_tree_flops.splitter_node[14].load_clock``, ran 9.3 um of M5 at x 3.46 um between VSS 2.888 to
3.432 um and VDD 3.656 to 4.2 um, at the edge of a guide (x 0.57 to 3.42 um) whose widened part reaches under
VSS. The same holds for horizontal runs under an M6 pair (VSS 101.079 to 101.367 um, VDD 101.463 to 101.751 um):
``delaynet_29_clk_core`` ran 5.6 um on M4 at y 101.42 um to ``clkbuf_regs_0_clk_core/A``, along its M6 guide's
own row, 100.89 to 101.46 um. Six reference pieces, 14.3 um, are such M4 runs under an M6 pair, all beside a
pin and so counted in the pin class.

The other pieces near pins are steps of 1 to 3 um on M2 to M5 between pins a few microns apart. The detailed
router charges a step off the guides only in its passes that follow guides, where a step off the guide counts
its length twice; in the later passes, which take nets up again to clear violations, a run on M3 or M4 between
two pins 2 um apart costs less than the via stack up to M6 and back. ``net20660`` has 2.2 um of M4 between
``clock_delay20674/Y`` and ``clock_delay20675/A`` under its M6 guide. 13.0 um of the reference's figure is on
seven nets that feed clock gates (``clock_delay`` to ``ICGx4/CLK``); the global router takes a gate for a
register and gives these nets the signal layers, and the flow's guide step passes over them too.

A detailed route of the clock nets alone on the clock-stage database (every other signal net disconnected,
about 9 minutes) showed the same classes and was used to judge the changes before the full run:

.. list-table::
   :header-rows: 1

   * - clock nets routed alone
     - counted below M6
     - under M7 straps
   * - guides of fade237
     - 242.4 um
     - 33.4 um
   * - strap cells left out, M6 guides widened along their length
     - 129.5 um
     - 0
   * - and M6 rows under straps kept only at pin stacks
     - 50.1 um
     - 1.0 um
   * - and one round of routing the counted nets again
     - 37.3 um
     - 0
   * - and a second round
     - 37.3 um
     - 0

Change
------

``global_route_with_clock_layers`` (flow/setup.tcl) now widens each M7 guide of these nets by two cells on each
side and one beyond each end, and each M6 guide by one cell on each side and two beyond each end, and leaves out
every cell whose tracks a supply strap takes (fewer than two tracks that keep the layer's 72 nm from the strap,
or one track at the trunk rule's width and 104 nm). An M6 cell that holds one of the net's pin stacks stays, and
where it lies under an M6 strap the stack's M5 cell grows by a cell up and down. The route stage then takes up
the clock nets that still have counted wire and routes them again (``reroute_low_clock_nets``, two rounds), and
the ECO stage does the same after its route, in one round. The route stage writes its database before those rounds as
``detailed_route.odb``.

::

    global route: 421 clock nets above the leaves keep the guides of the route without overflow passes; 4169 of their guides on M6 and M7 widened, 1335 cells under supply straps left out
    clock wire below M6 before round 1: 74.5 um on 43 nets, routed again
    clock wire below M6 before round 2: 44.8 um on 23 nets, routed again
    clock wire below M6 after the rounds: 44.8 um on 23 nets
    router violations: 0

Results
-------

.. list-table::
   :header-rows: 1

   * - route stage
     - reference (fade237, 8 threads)
     - guides only (``detailed_route.odb``)
     - guides and two reroute rounds
   * - counted below M6 (M2, M3, M4, M5)
     - 120.2 um (5.4, 45.5, 31.5, 37.9)
     - 74.5 um (7.5, 35.0, 18.0, 14.0)
     - 44.8 um (2.3, 16.9, 19.3, 6.4)
   * - pieces near a pin / under an M7 strap / other
     - 53, 94.6 um / 5, 22.4 um / 1, 3.2 um
     - 45, 73.4 um / 0 / 1, 1.1 um
     - 23, 44.8 um / 0 / 0
   * - longest piece
     - 9.3 um (M5 under a strap)
     - 3.8 um
     - 8.0 um (``clknet_leaf_8_clk_core``, M4)
   * - on nets that feed clock gates
     - 13.0 um
     - 14.4 um
     - 10.7 um
   * - router violations
     - 0
     - 0
     - 0
   * - wire length
     - 560,041 um
     - 560,022 um
     - 560,033 um
   * - setup at SS, extracted (WNS / TNS)
     - -11.2 / -21.6 ps
     - not read
     - -19.3 / -36.5 ps
   * - hold at SS / FF, extracted
     - -39.0 / -56.3 ps
     - not read
     - -42.6 / -54.2 ps
   * - worst clock pin slew at SS / FF
     - 232.1 / 224.4 ps, 8 pins over 70 ps
     - not read
     - 227.9 / 220.5 ps, 8 pins over 70 ps
   * - stage time
     - 2,420 s (8 threads)
     - 3,409 s to this database (detailed route 2,392 s)
     - 5,330 s, 11.6 GB (the two rounds' detailed routes 856 and 922 s)

The worst setup path is the same in both (``u_row_buffer._11_`` to ``u_egress._1036_/D``, launched by a clock
pin at 91 ps); its data path is 10.4 ps longer here and its capture clock 2.5 ps later. The route stage repairs
no hold after the clock stage, and the ECO and patch stages close setup and hold on these databases in the
flow; both columns stand before them. The clock stage is the same in both (its summary: worst clock pin
89.2 ps at ``u_pipeline_control._0_/CLK`` in the placement estimate, 3 pins over 70 ps).

What is left is 22 pieces of 1.0 to 3.1 um beside pins and one of 8.0 um: six on nets that feed clock gates,
several on the clock delay chains ahead of the gates (``BUFx2`` to ``BUFx2``, cells 1 to 3 um apart), and the
rest at tree buffers. The second reroute round changed nothing, here and in the trial, and its detailed route took
922 s, so one round is enough.

ECO, patch and final stages
---------------------------

The ECO stage (2,405 s, 13.0 GB) found 55.1 um on 35 nets after its route and left 56.8 um on 22 nets after
its one reroute round; 0 router violations. The patch rounds (757, 629 and 110 s) placed 85 and 4 cells and
swapped no hold buffer, with 0 router violations. On the final database:

.. list-table::
   :header-rows: 1

   * - final database
     - runs/042 (fade237)
     - this trial
   * - counted below M6 (M2, M3, M4, M5)
     - 119.7 um (2.4, 21.7, 44.0, 51.6)
     - 56.8 um (0, 13.6, 15.2, 27.9)
   * - pieces near a pin / under an M7 strap / other
     - 52, 90.9 um / 11, 23.7 um / 2, 5.1 um
     - 28, 55.3 um / 0 / 1, 1.5 um
   * - largest net
     - ``clknet_0_u_buffer_manager.capture_clock`` 6.3 um
     - ``clknet_0_u_tree_flops.stage_clock`` 16.6 um (two vertical M5 pieces of 7.3 and 7.0 um at x 19.8 and
       21.0 um, 3.5 to 4.6 um from an M7 strap)
   * - ``signoff run --only electrical,slack,clocks,routing``
     - pass (full run)
     - electrical, clocks and routing pass; **slack fails**: setup at SS -2.9 ps (``u_row_buffer._11_/QN`` to
       ``u_egress._1093_/D``, 1 of 15,131 endpoints); hold +5.4 ps at FF, +7.0 ps at SS; port skew 32.7 ps
       (clk_core) and 5.0 ps (clk_noc); clock pin slew at TT 40.4 ps

The under-strap class is gone on the final database too, and the counted wire halves, but setup at SS falls
from +11.7 to -2.9 ps on runs/042's worst path. The change gives away setup margin to close the layer target,
so it is not taken into the flow. The lost margin was traced afterwards (below). The
remaining pieces lie beside pins as before, and the new largest net has two vertical M5 runs that the reroute
did not lift.

Setup loss traced
-----------------

The worst path was timed afterwards on both final databases the same way (``scripts/timing_session.tcl``,
func mode, SS with the grade set-up, each database with its own sign-off SPEF), which gave the sign-off's
slacks of +11.67 and -2.91 ps. Of the 14.6 ps, 13.1 ps is on the data path, 2.6 ps on the capture clock, and
the launch clock gains 1.1 ps:

.. list-table::
   :header-rows: 1

   * - part of the path (ps)
     - runs/042
     - trial
     - change
   * - launch clock at ``u_row_buffer._11_/CLK``
     - 423.28
     - 422.19
     - -1.09
   * - data path, CLK to D
     - 844.79
     - 857.88
     - +13.09
   * - capture clock at ``u_egress._1093_/CLK``
     - 320.63
     - 318.02
     - -2.61

Every cell of the path has the same master, place and orientation in both, from the route stage to the final
database, and the ECO stage made the same choices on it (the same leaf splits of ``clknet_2_1_0_clk_core_regs``
and ``clknet_2_3_0_clk_core_regs``, the same BUFx6f on ``_18720_``, no hold buffer). The data path moved
because the ECO stage routes every net again except the trunk nets: at the route stage the path's data nets
were nearly the same in both, and 39,493 of 47,386 nets differ between the two final databases. The largest
moves were ``_18720_`` (28.3 to 40.6 um, a 6 um detour, +4.8 ps), the repair buffer's output net (M7 and M6 to
M5 and M4, +3.4 ps), ``net24587`` (M5 and M4 to M3, M4 and M2, +4.7 ps) and, behind its slower slew,
``_05539_`` (+5.4 ps). In each the trial's tracks were taken by other data nets, not by clock nets. The trial's
two reroute rounds did not touch these nets.

The capture clock lost 2.6 ps on ``clknet_0_u_egress.output_clock``, whose M7 run in runs/042 lay between two
``read_data`` wires (9.4 of its 12.9 fF as coupling), and in the trial one track further on with 1.0 fF of
coupling: the new guides had moved it, already in the route stage. The timing treats coupling as grounded, so
that margin of runs/042 was in part a gift of its neighbours. The launch clock's leaf net
``clknet_2_1_0_clk_core_regs`` ran straight on M7 in the trial where runs/042 had two M5 jogs under a strap
(-1.8 ps).

So the trial lost its margin to the block-wide reroute of the ECO stage, not to a clock net in a data net's
track, and a path whose select runs through six buffers of long wire moves with it. Release 1.1 keeps the
route stage's clock wires through the ECO stage and copies the select register per slice (runs/046).

Not run
-------

- Sign-off in full: only the electrical, slack, clocks and routing checks of ``signoff run --only`` ran on the
  trial's final database, and no own check but the clock-layer check and its piece list.
- The clock stage was not run in the clone: its folder was copied with the stages before it, since
  flow/cts.tcl is unchanged.
- The route-stage timing and slew figures are from a scratch extraction and timing session of the route-stage
  databases (func mode, SS and FF, the grade set-up), not from the flow's reports. The guides-only database was
  not timed.
- The nets that feed clock gates and the clock delay chains are not addressed by the change.
- A first start of the route stage was stopped after its detailed route: its reroute step also took up about
  490 port nets, whose input buffers it read as clock loads (5,555.5 um on 979 nets). The patch limits the step
  to nets of the clock type, and the figures above are from that version.
