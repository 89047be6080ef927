Grade report
============

Written by scripts/grade_report.tcl. Setup is timed at SS and hold at FF, in each mode, with the grade set-up
of the constraints. Slack without aging leaves out only the 4% aging derate (GRADE_AGING=0). Times are in ps.

.. list-table::
   :header-rows: 1

   * - input
     - file
   * - database
     - ``build/range_partitioner/final/range_partitioner.odb``
   * - parasitics
     - ``build/checks/parasitics/range_partitioner.spef``


Slack
-----

.. list-table::
   :header-rows: 1

   * - mode
     - check
     - corner
     - clock
     - with aging
     - without aging
     - worst endpoint
   * - func
     - setup
     - SS
     - clk_core
     - 20.7
     - 52.1
     - ``u_buffer_manager._211_/D``
   * - func
     - setup
     - SS
     - clk_noc
     - 33.6
     - 51.2
     - ``scan_out[11]``
   * - func
     - setup
     - SS
     - total negative
     - 0.0
     - 0.0
     - 
   * - func
     - hold
     - FF
     - clk_core
     - 9.5
     - 10.8
     - ``u_egress._1706_/D``
   * - func
     - hold
     - FF
     - clk_noc
     - 9.3
     - 10.1
     - ``u_noc_stage1._455_/SI``
   * - func
     - hold
     - FF
     - total negative
     - 0.0
     - 0.0
     - 
   * - shift
     - setup
     - SS
     - clk_core
     - 1557.7
     - 1571.7
     - ``s_page_ready``
   * - shift
     - setup
     - SS
     - clk_noc
     - 5337.1
     - 5360.9
     - ``u_noc_stage2._2349_/D``
   * - shift
     - setup
     - SS
     - total negative
     - 0.0
     - 0.0
     - 
   * - shift
     - hold
     - FF
     - clk_core
     - 18.6
     - 19.2
     - ``u_ingress._415_/SI``
   * - shift
     - hold
     - FF
     - clk_noc
     - 9.3
     - 10.1
     - ``u_noc_stage1._455_/SI``
   * - shift
     - hold
     - FF
     - total negative
     - 0.0
     - 0.0
     - 

Transition
----------

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - pins
     - worst (ps)
     - limit (ps)
     - pins over
     - worst pin
   * - func
     - SS
     - data
     - 151.2
     - 120
     - 3
     - ``u_noc_stage2._1091_/A``
   * - func
     - SS
     - clock
     - 139.1
     - 70
     - 35
     - ``clkbuf_3_2_0_clk_noc/A``
   * - func
     - FF
     - data
     - 101.2
     - 120
     - 0
     - ``bus_repeater_377/A``
   * - func
     - FF
     - clock
     - 132.4
     - 70
     - 7
     - ``clkbuf_3_2_0_clk_noc/A``
   * - shift
     - SS
     - data
     - 151.2
     - 120
     - 3
     - ``u_noc_stage2._1091_/A``
   * - shift
     - SS
     - clock
     - 139.1
     - 70
     - 35
     - ``clkbuf_3_2_0_clk_noc/A``
   * - shift
     - FF
     - data
     - 101.2
     - 120
     - 0
     - ``bus_repeater_377/A``
   * - shift
     - FF
     - clock
     - 132.4
     - 70
     - 7
     - ``clkbuf_3_2_0_clk_noc/A``

Clock wire above the leaves
---------------------------

Wire of the clock nets that drive clock buffers or gates, on layers below M6, apart from pin access and via
stacks, in um. The specification's figure is zero.

.. list-table::
   :header-rows: 1

   * - layer
     - wire (um)
   * - M1
     - 0.000
   * - M2
     - 8.406
   * - M3
     - 53.952
   * - M4
     - 262.860
   * - M5
     - 1603.076
   * - total
     - 1928.294

