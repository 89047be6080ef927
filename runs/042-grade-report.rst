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
     - 11.7
     - 48.8
     - ``u_egress._1093_/D``
   * - func
     - setup
     - SS
     - clk_noc
     - 17.9
     - 35.1
     - ``scan_out[10]``
   * - func
     - setup
     - SS
     - paths at the SRAM macros
     - 98.7 (estimate)
     - 130.5 (estimate)
     - ``u_buffer_manager.u_state_even.u_macro/wdata_in[23]``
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
     - 6.1
     - 20.3
     - ``u_ingress._179_/D``
   * - func
     - hold
     - SS
     - clk_noc
     - 34.0
     - 35.4
     - ``u_noc_stage1._142_/SI``
   * - func
     - hold
     - SS
     - paths at the SRAM macros
     - 54.5 (estimate)
     - 63.5 (estimate)
     - ``u_buffer_manager._434_/D``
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
     - 4.5
     - 9.2
     - ``u_ingress._152_/D``
   * - func
     - hold
     - FF
     - clk_noc
     - 10.8
     - 11.6
     - ``u_noc_stage1._556_/SI``
   * - func
     - hold
     - FF
     - paths at the SRAM macros
     - 22.6 (estimate)
     - 26.1 (estimate)
     - ``u_level6.u_sram.u_macro/wd_in[58]``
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
     - 1534.1
     - 1548.6
     - ``s_page_ready``
   * - shift
     - setup
     - SS
     - clk_noc
     - 5328.4
     - 5352.9
     - ``u_noc_stage2._2349_/D``
   * - shift
     - setup
     - SS
     - paths at the SRAM macros
     - 5151.7 (estimate)
     - 5184.3 (estimate)
     - ``u_row_buffer.u_odd_lo.u_macro/ce_in``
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
     - 32.3
     - 37.6
     - ``u_ingress._576_/D``
   * - shift
     - hold
     - SS
     - clk_noc
     - 34.0
     - 35.4
     - ``u_noc_stage1._142_/SI``
   * - shift
     - hold
     - SS
     - paths at the SRAM macros
     - 128.2 (estimate)
     - 137.5 (estimate)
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
     - 6.3
     - 9.2
     - ``u_ingress._576_/D``
   * - shift
     - hold
     - FF
     - clk_noc
     - 10.8
     - 11.6
     - ``u_noc_stage1._556_/SI``
   * - shift
     - hold
     - FF
     - paths at the SRAM macros
     - 54.3 (estimate)
     - 59.2 (estimate)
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
     - 107.9
     - 120
     - 0
     - ``input18104/A``
   * - func
     - SS
     - clock
     - 57.9
     - 70
     - 0
     - ``clock_delay20680/A``
   * - func
     - TT
     - data
     - 101.9
     - 120
     - 0
     - ``bus_repeater_239/A``
   * - func
     - TT
     - clock
     - 51.8
     - 70
     - 0
     - ``clock_delay20680/A``
   * - func
     - FF
     - data
     - 100.3
     - 120
     - 0
     - ``bus_repeater_239/A``
   * - func
     - FF
     - clock
     - 49.1
     - 70
     - 0
     - ``clock_delay20680/A``
   * - shift
     - SS
     - data
     - 107.9
     - 120
     - 0
     - ``input18104/A``
   * - shift
     - SS
     - clock
     - 57.9
     - 70
     - 0
     - ``clock_delay20680/A``
   * - shift
     - TT
     - data
     - 101.9
     - 120
     - 0
     - ``bus_repeater_239/A``
   * - shift
     - TT
     - clock
     - 51.8
     - 70
     - 0
     - ``clock_delay20680/A``
   * - shift
     - FF
     - data
     - 100.3
     - 120
     - 0
     - ``bus_repeater_239/A``
   * - shift
     - FF
     - clock
     - 49.1
     - 70
     - 0
     - ``clock_delay20680/A``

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
     - 2.376
   * - M3
     - 21.666
   * - M4
     - 44.046
   * - M5
     - 51.572
   * - total
     - 119.660

