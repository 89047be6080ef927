Trial: slow clock nets widened in the patch stage
================================================

Commit 430c6d8 put each clock net above the leaves whose loads read over 55 ps at SS on the extracted wires on
the clock trunk's wide rule in the patch stage, and routed it again with the nets that the stage's repairs
touched. This trial ran that patch stage on runs/048's ECO database (the stages up to the ECO stage copied from
runs/048's build, whose inputs are the same by content, so make reran only the patch stage on), at 8 threads.

The first round put nine nets on the rule, with their worst loads at SS:

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - worst load (ps)
   * - ``delaynet_20_clk_core``
     - BUFx16f
     - 69.8
   * - ``clknet_1_0__leaf_clk_core``
     - BUFx24
     - 67.1
   * - ``clknet_0_u_level5.stage_clock``
     - BUFx24
     - 61.8
   * - ``clknet_1_1_0_u_tree_flops.splitter_node[15].load_clock``
     - BUFx12f
     - 60.3
   * - ``clknet_0_u_tree_flops.splitter_node[4].load_clock``
     - BUFx24
     - 60.3
   * - ``clknet_0_u_tree_flops.splitter_node[5].load_clock``
     - BUFx24
     - 59.1
   * - ``clknet_1_0_0_u_tree_flops.splitter_node[6].load_clock``
     - BUFx12f
     - 57.4
   * - ``clknet_0_u_tree_flops.splitter_node[3].load_clock``
     - BUFx12f
     - 56.3
   * - ``clknet_0_u_buffer_manager.stage_clock``
     - BUFx24
     - 56.1

With the 59 cells that its repairs added or resized, 122 nets were routed again. The detailed router started
from 3,812 violations and came down to 1,415 by its 5th iteration; from there to its 64th iteration the number
stayed at 1,415, and from the 20th on each iteration took no time, so it had no region left that it would route
again (881 s for the round):

.. list-table::
   :header-rows: 1

   * - kind
     - M2
     - V2
     - M3
     - V3
     - M4
     - V4
     - M5
     - V5
     - M6
     - V6
     - M7
   * - cut spacing
     - 0
     - 0
     - 0
     - 10
     - 0
     - 35
     - 0
     - 39
     - 0
     - 27
     - 0
   * - end of line
     - 5
     - 0
     - 18
     - 0
     - 6
     - 0
     - 9
     - 0
     - 5
     - 0
     - 1
   * - metal spacing
     - 7
     - 0
     - 45
     - 0
     - 4
     - 0
     - 10
     - 0
     - 109
     - 0
     - 94
   * - rectangle only
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 87
     - 0
     - 43
   * - short
     - 40
     - 4
     - 85
     - 0
     - 55
     - 3
     - 151
     - 2
     - 152
     - 1
     - 94
   * - end-of-line keep-out
     - 42
     - 0
     - 81
     - 0
     - 50
     - 0
     - 57
     - 0
     - 40
     - 0
     - 4

The trial was stopped in the second round, and with it a clean ``make signoff`` of 430c6d8 that had reached the
route stage. The patch stage's incremental route works among the kept wires of the whole block, and it could not
fit nine wide nets of up to 150 um there. The ECO stage routes every net again but the kept clock nets, as the
route stage does, where the wide rule has routed cleanly since runs/038, so commit 379b68e widens the slow clock
nets there instead, on the route stage's extracted wires, and takes them off the kept nets.
