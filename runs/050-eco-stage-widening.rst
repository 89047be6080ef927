Trial: slow clock nets widened in the ECO stage
==============================================

Commit 379b68e moved the widening of runs/049 from the patch stage to the ECO stage: each clock net above the
leaves whose loads read over 55 ps at SS on the route stage's extracted wires goes on the clock trunk's wide rule
before the ECO stage's repairs, and is routed again with every other net instead of keeping its wires. This
trial ran the ECO stage to the final stage on runs/048's route database (the stages up to the route stage copied
from runs/048's build, whose inputs are the same by content), at 8 threads, and then ``signoff run`` and the own
checks on its final database.

The ECO stage put ten nets on the rule: ``delaynet_20_clk_core`` (66.1 ps), ``clknet_1_0__leaf_clk_core`` (67.7),
``clknet_0_u_level5.stage_clock`` (63.0), and the tree nets of splitter nodes 3, 4, 5, 6, 15 and 28 and of
``u_buffer_manager.stage_clock`` (55.0 to 62.4 ps).

Result: **SIGNOFF FAIL**, 27 checks pass; ``electrical`` fails with 31 data pins over 120 ps at SS (worst
``wire26872/A`` 604.7 ps, ``u_ingress._5296_/B`` 532.4 ps), and ``record`` with 564,378 um of wire against the
recorded 550,050 um. The worst clock-tree pin is 67.1 ps at SS and 64.1 ps at FF
(``clkbuf_3_4_0_u_tree_flops.splitter_node[5].load_clock/A``, behind a widened net), against 69.9 and 60.7 ps in
runs/048. The clock wire below M6 is 211.9 um (runs/048: 65.3 um): 257.0 um on 35 nets before the ECO stage's
round of routing again and 211.9 um on 27 nets after it, 180.1 um of it on the ten widened nets (45.2 um on
splitter node 3's net alone). The message of commit 6c7995b gives 186 um for those nets, a summing error; the
list of the nets gives 180.1 um.

Other figures, for the record: setup +17.9 ps at SS with aging, hold +9.1 ps at FF, +20.8 at SS, +12.9 at TT, port
skew 18.4 and 2.6 ps, VDD drop 1.060%, 85.92 mW, 45,565 placed cells. The patch stage's first round added or
resized 266 cells (runs/048: 59).

So widened after the route stage, the long nets left M6 and M7 for much of their length and did not bring their
loads within release 1.0's 57.9 ps, and the ECO stage's block-wide route left data nets far over the limit.
Commit 6c7995b takes the widening out; the flow is c76a63e's. Put on the rule in the clock stage, as
``clknet_0_clk_core`` and ``clknet_0_clk_core_regs`` are, a net is routed on the rule from the route stage's first
global route, which has kept both on M6 and M7 (runs/048); which nets to choose there, on the placement estimate
that reads them low, is not settled.

Stage times: eco 2,449 s (14.4 GB), patch 711, 609 and 542 s, final 40 s.
