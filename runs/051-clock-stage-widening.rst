Trial: slow clock nets widened at the end of the clock stage, judged at the global route
========================================================================================

After runs/049 and runs/050, this trial widened the nets in the clock stage, on its placement estimate, so that
the route stage routes them on the rule from its first global route, as it does ``clknet_0_clk_core`` and
``clknet_0_clk_core_regs``. The change, not committed, puts on the clock trunk's wide rule every clock net above the
leaves whose loads read 42.5 ps or more on the clock stage's placement estimate, at the end of the stage, after the
balance and the sizing. The threshold was read off runs/048: on its clock-stage estimate every net whose loads
read over 57.9 ps at SS after routing (release 1.0's worst clock-tree pin) read 42.9 ps or more. It ran on
runs/048's placement database (copied; its inputs are the same by content), at 8 threads, through the route
stage's global routes, and was stopped there.

The clock stage put 21 nets on the rule (42.6 to 53.3 ps on its estimate): the tree builder's top-level nets of
clk_core (``clknet_1_0__leaf_clk_core``, ``clknet_1_1__leaf_clk_core``, ``delaynet_20_clk_core``), the top nets of
14 splitter nodes' trees, of ``u_level5.stage_clock``, ``u_buffer_manager.stage_clock`` and the descriptor queue's
entries clock.

.. list-table:: route stage, worst slack on the global route (ps)
   :header-rows: 1

   * - point
     - runs/048
     - this trial
   * - first global route, setup / hold
     - +1.19 / -0.76
     - +15.70 / +4.40
   * - after the repairs, on the clock-layer global route, setup / hold
     - -7.45 / -14.56
     - -45.69 / -54.68 (setup total -156.3)

After the repairs the clock arrivals had moved apart. The worst hold paths run from the row input registers to
the key registers in the ingress: launch clock 193.5 ps and capture clock 333.0 ps at FF, against 190.5 and
284.4 ps in runs/048. The worst setup path launches from ``u_ingress._410_`` at 411.1 ps into the row buffer's
``we_in``, clocked at 195.9 ps. The widening came after the clock stage's balance by delay buffers, so the balance did
not allow for it; whether the placement and global-route estimates read the rule's width was not checked, and
the move was not traced further. The trial was not taken into the flow. A next trial would widen before the
balance, with an estimate that is known to read the rule's width.
