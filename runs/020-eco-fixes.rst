Last fixes in the ECO stage
===========================

The final database of runs/018 (grid of runs/014, ECO routed incrementally) went through a full sign-off run
with the configuration of that grid, for the checks that do not depend on the grid. Besides the drop of the
old grid (3.63% VDD, 3.50% VSS at single feed points) it missed three things:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - clocks, clock pin slew at TT
     - 110.2 ps at ``u_pipeline_control._0_/CLK``, 3 of 6,816 pins over 60 ps
     - one leaf buffer (``clknet_2_1_0_clk_core_regs``) drove nine free registers spread from y 40 to y 157 um
   * - slack, hold in the shift mode
     - -32.4 ps at SS, -29.1 ps at FF, ``rst_core_n`` to ``u_core_reset_sync._5_/D``
     - the functional mode leaves the reset port to its crossing, so no hold repair saw the path
   * - electrical, slew
     - 22 pins over 120 ps at SS, worst ``bus_repeater_531/A`` at 152 ps
     - bus nets are kept from repair, and two bits' first halves were slow

Setup (+28.4 ps), functional hold (+3.8 ps at FF), port skew, DRC, LVS, routing, equivalence, crossings and
the bench passed there.

The first ECO run of the new grid (runs/017) stopped in its legalization (DPL-0036): six repair buffers on
nets across the bus band lay more than 500 sites from a free site with the other cells locked.

The ECO stage now splits a clock leaf net with a clock pin over 65 ps at SS into groups of registers within
20 um of each other, each behind a BUFx4 at its centre; frees the bus nets for its electrical repair; puts two
HB4xp67 ahead of each reset synchronizer's first stage; and lets new cells move up to 1,500 sites. In its run
on the new grid it split the one leaf net into three groups, inserted 93 buffers for 85 slew violations and
123 hold buffers, and routed the block again (443 nets touched).
