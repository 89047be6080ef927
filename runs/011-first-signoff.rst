First full sign-off run
=======================

The first routed database (runs 008 to 010) was finished with ``make final`` and judged by the full sign-off
run and by the project's own checks. The final stage took 71 s, sign-off 15 minutes on 8 cores and the own
checks 16 minutes.

::

    SIGNOFF FAIL range_partitioner (not signed off): 10 passed; failed: gatesim, equiv, rtl, placement, macros,
    grid, antenna, power, drc, lvs, corners, parasitics; open: structure, crossings, routing, ir, slack, clocks,
    electrical, record

Each of the twelve checks listed as failed passed every item of its own and failed only on its pending row,
which names a database that did not exist before this run and must now be removed. DRC (the flow's deck,
stock classes aside) and LVS pass on the streamed GDS.

.. list-table::
   :header-rows: 1

   * - check
     - item
     - figure
   * - slack
     - setup, func SS
     - -193.1 ps, 39 endpoints (u_ingress._468_ to u_tree_flops._761_)
   * - slack
     - hold, func and shift, SS, TT, FF
     - -144.6 ps at SS, 920 to 1,801 endpoints, scan inputs of the tree flops
   * - clocks
     - port skew clk_core, SS, TT, FF
     - 149 ps at SS against 50 ps, 1,175 of 1,900 port registers
   * - clocks
     - clock pin slew at TT
     - 89 ps against 60 ps, 18 pins
   * - electrical
     - slew, both modes
     - 1,599 pins at SS, worst 503 ps at the second bus stage
   * - ir
     - VDD, VSS
     - 3.84% and 3.53% against 2%, fed at the block's pins
   * - routing
     - M4 spacing
     - 4 markers at abutting macros
   * - structure
     - constant outputs
     - 8 (``m_wr_addr[5:0]``, ``m_wr_addr[39:38]``), not listed under ``[[allow]]``
   * - crossings
     - ``other/rst_core_n``
     - the shift-mode entry matches no crossing, since the shift SDC times both resets as inputs
   * - record
     - ``runs/signoff.csv``
     - no row yet

Own checks: SLVT share 0% (pass), four-state check on RTL and netlist (pass), scan shift through 12 chains
(pass). Clock pin slew fails in every mode and corner (114 pins over 70 ps at SS, worst 368 ps at the input
of a splitter gate's tree buffer), and the clock layer check stopped on an error
(``check_clock_layers.tcl, 83 invalid command name "NULL"``), so the grade report could not be assembled. Its
timing parts ran: func setup -193.1 ps with aging and -149.3 ps without, func hold -119.7 ps at FF, shift
setup +1,481.6 ps, shift hold -68.4 ps at FF.

A count from the database of the clock nets above the leaves finds 3.2 mm of wire below M6 in segments over
2 um (M5 2,132 um, M4 737 um, M3 292 um, M2 52 um) on 80 of 374 nets, most of it in the gated trees of the
splitter levels west of the row buffer and 126 um on the ``clk_noc`` port net, whose M5 pin lets the router
keep the whole net on M5.

Causes, in order of weight: the gated clock trees are unbalanced (gate arrivals 146 to 384 ps, flops 303 to
478 ps at SS), which drives the hold misses, the port skew and the setup miss; the gates are ICGx1 driving
long nets above the leaves, which gives the clock slew; the bus band's M7 reserve moves part of the bus to M5.
