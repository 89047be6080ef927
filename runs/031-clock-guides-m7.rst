Trial: M7 clock guides two cells wider
======================================

A route-stage trial beside runs/030, to find what is left of the clock wire below M6 once the clk_noc trunk
is on M7. It started from a copy of runs/030's clock-stage database in a build folder of its own, at 6 threads, with one change to ``global_route_with_clock_layers``
in the flow library: the guides of the clock nets above the leaves on M7 (the vertical clock layer) are
widened by two global-routing cells on each side instead of one; M6 stays at one. It is not part of the
flow of runs/030.

Cause tested
------------

An M7 supply pair (VSS 0.544 um, 0.224 um apart, VDD 0.544 um) spans 1.31 um, about 2.3 cells of 0.57 um.
A one-cell guide on such a pair, widened by one cell on each side, keeps about 0.4 um of free M7, and the
detailed router laid those runs on M5 under the strap. The counted wire of runs/030's route stage, sorted by
where it lies (scratch query of the segments that the own check counts; a vertical segment within 0.3 um of
an M7 strap counts as under a strap):

.. list-table::
   :header-rows: 1

   * - clock wire below M6 after the route stage
     - runs/030 (one cell, 8 threads)
     - this trial (two cells on M7, 6 threads)
   * - total
     - 184.8 um in 87 segments
     - 125.9 um in 75 segments
   * - M5 under an M7 strap
     - 68.0 um
     - 15.6 um
   * - M3 under an M7 strap
     - 21.1 um
     - 18.3 um
   * - M5 elsewhere
     - 10.7 um
     - 6.5 um
   * - M3 elsewhere, M4, M2 (jogs of 1 to 7 um near pins)
     - 85.1 um
     - 85.7 um
   * - longest net
     - ``clknet_0_u_tree_flops.splitter_node[2].load_clock`` 40.4 um
     - ``clknet_0_u_tree_flops.splitter_node[27].load_clock`` 7.5 um

Global route as runs/030 (setup +10.5 ps, hold +4.6 ps before its repairs); detailed route 0 violations
after 9 iterations (18,969, 4,139, 3,467, 473, 248, 52, 8, 8, 0), 4,009 s at 6 threads, 11.8 GB.

Outcome
-------

The wider guides take most of the wire under the straps back to M7. The two runs differ in thread count as
well, so the comparison is of the route stage only and not of a whole run. What is left, about 110 um, is
jogs of 1 to 7 um near pins on M2 to M4 and on M3, which neither guide width reaches; the own check counts a
segment of more than 1 um that touches no pin, or of more than 2 um that does. The change is for the next
clean run; it was not put into runs/030, whose clone was made before.
