Sign-off run with the trunk in columns of its own
=================================================

``make signoff`` from a fresh clone of commit 181caf9, with ``build/`` an empty link under /var/cache, at 8
threads, run from start to end without any change to the clone. Against runs/028: the clk_noc root, feeds and
branch buffers stand four rows inside their strips and the three trunk runs in columns of their own between the
M7 straps (runs/029); the slew repairs on routed wires use no buffer weaker than BUFx6f; the patch stage runs
three rounds. Result: SIGNOFF FAIL, 27 checks pass; ``electrical`` open with 2 pins over 120 ps at SS (6 in
runs/028), and ``drc`` fails on 2 markers of M6.W.3 at the ends of a double-width trunk wire, a rule that the
trunk's double width breaks wherever it ends.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time, peak memory
     - figures
   * - synthesis, floorplan, grid, placement
     - 43 s, 12 s, 74 s, 169 s
     - as runs/028
   * - clock
     - 220 s, 1.4 GB
     - strips 203.8 and 203.5 ps; setup +20.1 ps, hold +7.6 ps on the placement estimate; 3,739 hold buffers
   * - route
     - 2,836 s, 12.5 GB
     - global route 0 overflow, setup +10.5 ps and hold +4.6 ps before its repairs; detailed route 0 violations
       after 8 iterations (19,269, 3,977, 3,448, 301, 38, 2, 2, 0). The clk_noc root's run (88.6 um), the north
       run (90.6 um) and the south run (about 93 um, in pieces) on M7 at double width, and the port net (10.4 um) on M7
   * - ECO
     - 2,676 s, 13.2 GB
     - routed, before the repairs: setup +6.3 ps, hold -17.3 ps, 37 pins over 120 ps; 109 slew buffers in 95 nets,
       43 hold buffers, three clock leaf buffers; every net routed again, 0 violations after 9 iterations. In
       that route the root's run went back to M5 at the default width (90.0 um at x 64.3 um); the
       ``noc_rd_in`` wires now reached down to y 192.77 um, below the root at 193.32 um
   * - patch, round 1
     - 1,430 s, 12.7 GB
     - 100 slew violations found, 96 buffers, 11 cells resized, 202 nets routed again, 0 violations after 6
       iterations
   * - patch, round 2
     - 1,265 s, 12.4 GB
     - 2 pins over 120 ps before the round (``place12934/A`` 137.7 ps, ``u_row_buffer._188_/Y`` 120.5 ps); 7
       violations found with the margin, 4 buffers in 7 nets, 0 router violations after 4 iterations; the two
       pins unchanged
   * - patch, round 3
     - 129 s
     - the same two pins; nothing changed, wires kept
   * - final
     - 66 s
     -
   * - whole ``make signoff``
     - 11,011 s (3 h 3 min), 13.2 GB
     - with the sign-off run and the own checks

Sign-off
--------

``signoff run`` in ``make signoff``: SIGNOFF FAIL, 27 checks pass; ``drc`` fails; ``electrical`` open.

.. list-table::
   :header-rows: 1

   * - figure
     - this run
     - runs/028
   * - setup slack, SS with OCV and aging
     - +17.1 ps (func, at ``scan_out[10]`` on clk_noc; clk_core +26.5 ps)
     - +2.5 ps
   * - hold slack, worst corner
     - +5.0 ps (FF); +13.9 ps at SS
     - +6.4 ps (FF)
   * - clock skew / port skew
     - 48.5 ps / 33.5 ps (shift, clk_core); func at SS: 23.6 ps clk_core, 4.0 ps clk_noc
     - 42.8 ps / 28.7 ps
   * - clock pin slew at TT (sign-off's figure)
     - 44.1 ps
     - 41.9 ps
   * - mean clock arrival, func: SS, TT, FF
     - clk_core 363.7, 268.6, 214.5 ps; clk_noc 202.2, 157.2, 131.4 ps
     - clk_core 363.4 ps, clk_noc 223.9 ps at SS
   * - IR drop
     - 1.10%
     - 1.10%
   * - wire / placed cells / utilization
     - 545,351 um / 44,560 / 58.6%
     - 544,137 um / 44,510 / 58.5%
   * - router violations, DRC, LVS
     - 0, **fail** (2 markers), pass
     - 0, pass, pass
   * - power (workload)
     - 84.9 mW
     - 84.8 mW

``electrical``, slew against 120 ps, the same in func and shift, only at SS (TT and FF pass):

.. list-table::
   :header-rows: 1

   * - pin
     - SS
     - cause
   * - ``place12934/A``
     - 137.7 ps
     - ``buffered_row[36]``: an AO21x2 (``u_row_buffer._188_`` at x 31.6 um) drives a BUFx3 35 um east along
       y 47.5 um. repair_design judges the net by its own wire estimate, which puts it within the limit, so three
       patch rounds left it as it was
   * - ``u_row_buffer._188_/Y``
     - 120.5 ps
     - the same net, at its driver

``drc``: 2 markers of M6.W.3 (an M6 wire may not be an even multiple of the minimum width, 32 nm, across its
direction) at (66.70, 7.38) and (66.80, 7.38) um: the ends of the south run's 64 nm M6 piece at the south
feed. Every wire end of the trunk's double width on M6 and M7 breaks the same rule (M7.W.3 on M7); the deck ran
on 55 of the die's 273 windows, and runs/028's windows held none of them, so its DRC pass did not clear the
trunk's rule.

Own checks
----------

Run by ``make signoff`` (``make -k own-checks``) on the final database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - SLVT share
     - pass, 0.00%
   * - clock-tree pin slew, 70 ps, func and shift at SS and FF
     - fail, 2 pins: ``clk_noc_north_turn/A`` 73.7 ps and ``clk_noc_south_turn/A`` 73.6 ps at SS, 71.9 ps at
       FF (126.6 ps in runs/028); every other clock pin within 70 ps
   * - clock wire above the leaves below M6
     - fail, 203.8 um (M5 135.9, M4 16.7, M3 40.9, M2 10.3): 90.0 um ``clk_noc_trunk`` (the ECO's reroute, above),
       13.6 um ``clknet_1_1_0_u_tree_flops.splitter_node[15].load_clock`` under an M7 strap, the rest pieces of
       at most 3.7 um (runs/028: 227.9 um)
   * - grade report and clock-net picture
     - written: runs/030-grade-report.rst, ``doc/images/clock_nets.png``; setup at SS +17.1 ps with aging,
       +34.4 ps without; hold +13.9 ps at SS and +5.0 ps at FF with aging
   * - four-state checks, RTL and netlist
     - pass (306 clk_core and 337 clk_noc cycles after reset)
   * - scan shift simulation
     - pass, 12 chains

Record run
----------

``signoff run --record`` on the same database (``--out build/signoff/record``): SIGNOFF FAIL, the same checks;
it wrote ``runs/signoff.csv``. No release run and no views were made from this database, since the block is
not signed off.

What limits the open classes
----------------------------

- ``drc``: the trunk's double width. Its width is now three times the minimum (commit 771fc6d, not run here).
- ``electrical``: one net whose driver repair_design does not see as slow on its own estimate. A buffer
  beside such a driver (commit 771fc6d, ``buffer_slow_drivers``) is tried on this run's database in runs/032.
- Clock-tree pin slew: the root's run on M5 after the ECO's reroute of the whole block (73.7 ps against 70 ps).
  The route stage had it on M7. Commit 771fc6d keeps the trunk's wires through the ECO.
- Clock wire below M6: the trunk (90.0 um) and the runs under the M7 straps; two-cell guides on M7 cut the
  latter at the route stage (runs/031, commit 049564b).
