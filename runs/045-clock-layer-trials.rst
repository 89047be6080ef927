Clock nets routed alone: trials toward no clock wire below M6
==============================================================

Each change to the clock stage and the clock guides was judged on the clock nets routed alone, as in runs/043:
the clock-stage database is routed globally as the route stage does its last route
(``global_route_with_clock_layers``), every signal net but the clock nets is then disconnected, and the detailed
router lays the clock nets alone (about 5 minutes at 8 threads). The wire is counted by the clock-layer check's
rule (a piece of at most 2 um touching a pin of its net, or at most 1 um elsewhere, is not counted). Each
counted piece was also classed by the nearest pin of its net: under an M7 strap pair, under an M6 pair, or
clear of both. The trials ran on this machine's rebuilds of the flow from synthesis, so their placements
differ from runs/042's.

Cause and fix
-------------

With runs/043's guide change alone (trial 1), 39.1 um of the 89.2 um lay in one vertical M5 piece of
``clknet_0_clk_core`` under the VDD strap at x 25.3 to 25.8 um: the pin of its load
``clkbuf_1_1__f_clk_core/A`` stands under the M7 pair, the guide keeps the free column beside the pair, and the
router ran the whole 39 um along the pair on M5 instead. Pins under a strap pair gave 59 um of the 89 um from
15 of the 35 pieces. The nets that feed the clock gates were not among the guided nets in that trial.

The delay buffers of the gate groups, dropped on the gate's corner and spread by the legalizer, made short
nets between pins 2.0 to 2.5 um apart, often straight above one another, which the router joined on M3 just
over the 2 um allowance. Moving tree cells off the strap pairs one at a time (trial 3) split some of these
lines further, since the two cells of a net moved in opposite directions.

The flow now builds each gate's feed buffer and delay buffers as one line in a row clear of the M6 pairs and
beside, not under, the M7 pairs, and moves every other tree cell with a pin under a pair clear of it, the
cell's stack pins taken together. A cell that finds room only more than 3 um away stays: 118 of 398 in the
release's clock stage.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - counted below M6
     - pieces
     - under an M7 / M6 pair / clear
   * - 1
     - runs/043's guides, leaf copies, fade237's RTL; gate feed nets not guided (433 nets)
     - 89.2 um (M5 46.0)
     - 35
     - 46.2 / 12.6 / 30.4 um
   * - 2
     - read_bank copies in the RTL, gate feed nets guided (516 nets), delay buffers in a line
     - 54.9 um
     - 34
     - 16.8 / 12.4 / 25.7 um
   * - 3
     - tree cells moved off the strap pairs, pin by pin
     - 50.6 um
     - 33
     - 2.2 / 0 / 48.4 um
   * - 4
     - the delay line placed clear of the pairs, a cell's pins moved together
     - 54.4 um (one M4 piece of 13.5 um)
     - 30
     - 3.2 / 17.8 / 33.4 um
   * - 5
     - the gate's feed buffer heads its delay line (the flow of the release)
     - 37.6 um (M3 25.3, M5 8.7, M4 2.5, M2 1.1)
     - 22
     - 0 / 3.7 / 33.9 um

In runs/043 the same procedure gave 242.4 um with fade237's guides and 50.1 um with its guide change.

What is left in trial 5: 13 pieces (18.8 um) on the nets of delay lines and gate feeds, mostly M3 steps of
1.7 to 2.6 um between cells of one line that the legalizer put in different rows, and 9 pieces at tree
buffers, the longest 6.2 um of M5 on ``clknet_2_0_0_u_egress.skid0_clock``. The route stage then routes the
counted nets again once, which in runs/043 took the route stage from 74.5 to 44.8 um.

Not run
-------

- The trials' timing: they stop before the route stage, and only the clock stage's own estimate was read
  (setup +14.96 ps, hold +12.76 ps, worst clock pin 53.3 ps at SS, against +20.14, +7.56 and 89.2 ps for
  runs/042's clock stage).
- A trial that keeps the gate's feed buffer in its place and only moves the delay lines, and one without
  the leaf copies.
