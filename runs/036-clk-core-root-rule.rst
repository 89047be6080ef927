Trial: the clk_core root net on the trunk's wide rule, at the route stage
========================================================================

In runs/034 the one clock-tree pin over 70 ps at SS is ``clkbuf_1_1__f_clk_core/A`` (74.2 ps), the far load of
``clknet_0_clk_core``, the tree builder's root net of clk_core: one BUFx12f at (62.2, 101.3) um driving two
BUFx12f at (24.6, 144.2) and (99.4, 71.3) um, 160 um of wire on M6 and M7. The clock stage left the driver at
BUFx12f because its loads read under 50 ps in the placement estimate.

The trial gave that net the trunk's non-default rule (three times the minimum width, double spacing) on runs/034's
clock-stage database, by a script in the trial's folder, and ran the route stage of commit 6e2993e on it at 6
threads: 0 router violations after 12 iterations. The slew at SS with the grade set-up, on parasitics extracted
from each route-stage database (``scripts/extract_parasitics.tcl``, then the timing session of the own checks):

.. list-table::
   :header-rows: 1

   * - pin
     - runs/034 route stage
     - with the rule
   * - ``clkbuf_1_1__f_clk_core/A``
     - 56.8 ps
     - 51.4 ps
   * - ``clkbuf_1_0__f_clk_core/A``
     - 56.0 ps
     - 47.7 ps

The same pin read 74.2 ps on runs/034's final database, after the ECO stage had routed the net again. A net with
a non-default rule keeps its route-stage wires through the ECO stage, so with the rule the route-stage figure is
the one that would reach sign-off, if the wire is not torn up.

Not settled
-----------

The trial's route-stage database has more leaf clock pins over 70 ps before the ECO stage's leaf split (8, worst
154.6 ps at ``u_ingress._415_/CLK``, against 3 and 100.6 ps in runs/034's route stage); whether that comes from the
rule or from the router's different course was not found. The ECO stage and sign-off were not run on it, and
the rule, with the 72 nm spacing that runs/035 calls for, is not in the flow.
