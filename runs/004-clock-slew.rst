Clock pin slew and scan_mode
============================

After the first complete clock stage, 59 pins broke their transition limit.

::

    u_egress.count_lane[14].u_gate.u_cell/SE  120.00  196.27  -76.27 (VIOLATED)
    u_egress._1770_/CLK                        (clock pin, 137 ps)
    u_pipeline_control._2_ net clknet_2_1_0_clk_core_regs driver clkbuf_2_1_0_clk_core_regs at 19.88 30.4
       u_pipeline_control._2_   SDFHx1_ASAP7_75t_L   74.8  35.8

Two causes. The clock gates' SE pins hang on ``scan_mode``, which electrical repair skipped while case
analysis held it. And the tree builder left some leaf buffers at their branch point: the leaf above drove
twelve ungated registers from 55 um away.

Fix: electrical repair runs with the test inputs released. Each tree buffer farther than 15 um from the middle
of its loads is moved there before legalization, so the long run is on the net above it, which routes on M6
and M7.

.. list-table::
   :header-rows: 1

   * - run
     - slew violations
     - clock pins over 70 ps (SS, estimated)
     - setup
     - hold
   * - before
     - 59
     - 36
     - +2.9 ps
     - +8.5 ps
   * - after
     - 12
     - 2 (99 ps)
     - +6.7 ps
     - +6.9 ps

The figures are at SS with placement estimates. Both clock pins left over 70 ps are on the ungated register
tree in the ingress.
