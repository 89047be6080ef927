Grade report
============

Written by scripts/grade_report.tcl (``make grade-report``) from the routed final database and its extracted
parasitics, with the grade set-up of the constraints, one corner in each timing session. Setup is timed at SS and
hold at SS and FF, in each mode. Slack without aging leaves out only the 4% aging derate (GRADE_AGING=0). Times
are in ps.

The SRAM macros have a typical Liberty view only, which every corner reads. A slack whose worst path starts or
ends at a macro, and a transition on a net with a macro pin, is therefore marked as an estimate, and so is every
row of paths at the macros.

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
     - 13.1 (estimate)
     - 46.8 (estimate)
     - ``u_buffer_manager.u_state_even.u_macro/wdata_in[52]``
   * - func
     - setup
     - SS
     - clk_noc
     - 22.0
     - 39.1
     - ``scan_out[10]``
   * - func
     - setup
     - SS
     - paths at the SRAM macros
     - 13.1 (estimate)
     - 46.8 (estimate)
     - ``u_buffer_manager.u_state_even.u_macro/wdata_in[52]``
   * - func
     - setup
     - SS
     - total negative
     - 0.0
     - 0.0
     - 
   * - func
     - hold
     - SS
     - clk_core
     - 22.8
     - 36.2
     - ``u_ingress._10_/D``
   * - func
     - hold
     - SS
     - clk_noc
     - 32.0
     - 33.3
     - ``u_noc_stage1._568_/SI``
   * - func
     - hold
     - SS
     - paths at the SRAM macros
     - 30.9 (estimate)
     - 40.2 (estimate)
     - ``u_buffer_manager._436_/D``
   * - func
     - hold
     - SS
     - total negative
     - 0.0
     - 0.0
     - 
   * - func
     - hold
     - FF
     - clk_core
     - 7.1
     - 10.6
     - ``u_egress._1708_/D``
   * - func
     - hold
     - FF
     - clk_noc
     - 9.6
     - 10.4
     - ``u_noc_stage1._568_/SI``
   * - func
     - hold
     - FF
     - paths at the SRAM macros
     - 18.3 (estimate)
     - 23.9 (estimate)
     - ``u_row_buffer.u_odd_hi.u_macro/wd_in[47]``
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
     - 1551.8
     - 1565.4
     - ``s_row_tready``
   * - shift
     - setup
     - SS
     - clk_noc
     - 5380.3
     - 5402.8
     - ``u_noc_stage2._2349_/D``
   * - shift
     - setup
     - SS
     - paths at the SRAM macros
     - 5116.2 (estimate)
     - 5149.7 (estimate)
     - ``u_level6.u_sram.u_macro/ce_in``
   * - shift
     - setup
     - SS
     - total negative
     - 0.0
     - 0.0
     - 
   * - shift
     - hold
     - SS
     - clk_core
     - 42.3
     - 42.3
     - ``u_buffer_manager._110_/SI``
   * - shift
     - hold
     - SS
     - clk_noc
     - 32.0
     - 33.3
     - ``u_noc_stage1._568_/SI``
   * - shift
     - hold
     - SS
     - paths at the SRAM macros
     - 125.7 (estimate)
     - 136.0 (estimate)
     - ``u_row_buffer.u_odd_hi.u_macro/we_in``
   * - shift
     - hold
     - SS
     - total negative
     - 0.0
     - 0.0
     - 
   * - shift
     - hold
     - FF
     - clk_core
     - 15.5
     - 15.5
     - ``u_buffer_manager._110_/SI``
   * - shift
     - hold
     - FF
     - clk_noc
     - 9.6
     - 10.4
     - ``u_noc_stage1._568_/SI``
   * - shift
     - hold
     - FF
     - paths at the SRAM macros
     - 39.9 (estimate)
     - 45.5 (estimate)
     - ``u_row_buffer.u_odd_hi.u_macro/we_in``
   * - shift
     - hold
     - FF
     - total negative
     - 0.0
     - 0.0
     - 

Transition
----------

Transition is read at SS, TT and FF with the aging in force. Clock pins are those of the clock network, traced
from each clock's source through buffers, inverters, gates and muxes to the register and macro clock pins.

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
     - 107.8
     - 120
     - 0
     - ``wire26862/A``
   * - func
     - SS
     - clock
     - 69.9
     - 70
     - 0
     - ``clkbuf_leaf_13_clk_core/A``
   * - func
     - TT
     - data
     - 101.5
     - 120
     - 0
     - ``bus_repeater_15/A``
   * - func
     - TT
     - clock
     - 63.1
     - 70
     - 0
     - ``clkbuf_leaf_13_clk_core/A``
   * - func
     - FF
     - data
     - 102.3
     - 120
     - 0
     - ``u_ingress._1875_/B``
   * - func
     - FF
     - clock
     - 60.7
     - 70
     - 0
     - ``clkbuf_leaf_0_clk_core/A``
   * - shift
     - SS
     - data
     - 107.8
     - 120
     - 0
     - ``wire26862/A``
   * - shift
     - SS
     - clock
     - 69.9
     - 70
     - 0
     - ``clkbuf_leaf_13_clk_core/A``
   * - shift
     - TT
     - data
     - 101.5
     - 120
     - 0
     - ``bus_repeater_15/A``
   * - shift
     - TT
     - clock
     - 63.1
     - 70
     - 0
     - ``clkbuf_leaf_13_clk_core/A``
   * - shift
     - FF
     - data
     - 102.3
     - 120
     - 0
     - ``u_ingress._1875_/B``
   * - shift
     - FF
     - clock
     - 60.7
     - 70
     - 0
     - ``clkbuf_leaf_0_clk_core/A``

Clock wire above the leaves
---------------------------

Wire of the clock nets that drive clock buffers or gates, on layers below M6, apart from pin access and via
stacks, in um, from scripts/check_clock_layers.tcl. The specification's figure is zero. The picture of these nets,
coloured by routing layer, is written by scripts/clock_net_image.py (``make clock-picture``).

.. list-table::
   :header-rows: 1

   * - layer
     - wire (um)
   * - M1
     - 0.000
   * - M2
     - 0.000
   * - M3
     - 27.303
   * - M4
     - 1.296
   * - M5
     - 36.740
   * - total
     - 65.339

