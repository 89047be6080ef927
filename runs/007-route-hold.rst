Hold after global route
=======================

With the same clock stage (setup +8.0 ps, hold +0.3 ps on placement estimates, 10,148 hold buffers), global
route met its capacity everywhere (no overflow at a 15% reserve), but timing on its parasitics moved.

::

    worst slack max -185.57
    worst slack min -76.88
    tns max -16597.79
    [INFO RSZ-0046] Found 2103 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -199.364 | -44222.043 | u_tree_flops._1879_/SI

The hold miss comes from the clock tree. The same scan path, timed at FF before and after global route:

.. list-table::
   :header-rows: 1

   * - capture clock, u_tree_flops._1879_/CLK
     - placement estimate
     - global route
   * - splitter_node[14] gate GCLK
     - 43.8 ps
     - 59.5 ps
   * - clkbuf_3_2_0 of that gate's tree
     - 31.2 ps
     - 53.7 ps
   * - capture latency
     - 263.9 ps
     - 318.3 ps
   * - hold slack
     - +11.1 ps
     - -33.0 ps

The nets above the leaves route on M6 and M7 only, and some of them take longer routes than their estimate, so
their branch arrives up to 55 ps later. The launch side through another gate's tree moved by 9 ps. The gated
trees were already unbalanced (clock gate arrivals 146 to 384 ps, flops 303 to 478 ps at SS), which the clock
stage paid for with 10,148 hold buffers.

A hold repair on global-route parasitics had not finished one round after 20 minutes and was stopped. The route
stage now repairs setup only on those parasitics. Hold is left to the sign-off figures of this run and to the
next round, which should balance the gated trees (the tree builder's balancing across clock gates is coarse)
rather than add buffers.
