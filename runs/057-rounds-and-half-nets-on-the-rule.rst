Three clean runs stopped early: the rounds on the rule's nets, the clk_core halves on the rule
============================================================================================

Three ``make signoff`` runs, each in a fresh clone beside the lock folder with ``build/`` a link to an empty
folder under /var/cache, at the flow's 8 threads, each stopped once its route or ECO stage had shown what it was
run for. None reached sign-off.

f799354: the rounds take the rule's nets again
----------------------------------------------

The flow of runs/056 (row inputs 25 ps ahead) with the rounds that route the counted clock nets again taking the
nets on the trunk rule too (ce6b420). Its clock stage gave the database of runs/056's second run
(827a93846b6cbbeb), and its first detailed route was that run's, with 1.12 um of M4 on ``clk_noc_trunk``. The
round cleared the trunk's step: after it 8.5 um stood below M6 on 4 nets, none on the rule
(``clknet_leaf_0_clk_core`` 1.16 um, ``net20922`` 2.00, ``net20927`` 4.21, ``net20928`` 1.09). Global route
after the repairs: setup +11.79 ps, hold -25.49 ps. Stopped in its ECO stage to free its threads for f10cf41,
since its delay line had runs/056's 9 cells (52.4 ps of port skew there) and its far clock leaf was on runs/056's
net at the default width.

2599462: row inputs 15 ps ahead, both nets below the clk_core root on the rule
------------------------------------------------------------------------------

- Clock stage: an aim of 15 ps gave the row input gate's line 9 delay buffers and the feed, as 25 and 30 ps had.
- Global route after the repairs: setup -2.35 ps, hold -4.17 ps (runs/056: +6.58 / -53.45 ps).
- First detailed route: 17.9 um below M6 on 10 nets, 4.48 um of them on the west half's net
  ``clknet_1_1__leaf_clk_core``, now on the rule, beside its leaf buffers' pins, and 1.36 um on ``clk_noc_trunk``;
  the east half's net ``clknet_1_0__leaf_clk_core`` had none.
- The round took up the 10 nets, the two on the rule among them. The router then tore up the clk_noc north run
  (``clk_noc_north_run``), which the round had not taken up, and laid it on M5: 89.1 um of M5 where the first
  detailed route had 89.2 um of M7. After the round 111.6 um stood below M6 on 6 nets (the north run 89.1 um,
  ``clknet_2_3_0_u_egress.skid0_clock`` 11.1 um, the west half's net 6.8 um). The ECO stage keeps a rule's wires,
  so the run was stopped after its route stage (2,161 s, 14.2 GB).

f10cf41: the ECO stage's swap of the row input line's delay cells
-----------------------------------------------------------------

2599462's flow with the ECO stage swapping the row input line's delay cells for RVT until the lead is at most
35 ps. Its route stage would have been 2599462's (the same inputs), so it was stopped in the route stage. The swap
itself ran on runs/056's route database with its extraction: 52.6 ps before, 4 cells swapped, 30.9 ps after.

What the next run takes
-----------------------

3d23fa0: only the east half's net on the rule, the rounds leaving the rule's nets alone, the ECO stage's swap.
Beside it, 0cc6d5b (a branch) differs only in letting the rounds take the rule's nets.
