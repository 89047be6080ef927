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
     - 19.1
     - 51.5
     - ``u_buffer_manager._212_/D``
   * - func
     - setup
     - SS
     - clk_noc
     - 42.1
     - 58.3
     - ``u_noc_stage1._186_/D``
   * - func
     - setup
     - SS
     - paths at the SRAM macros
     - 102.9 (estimate)
     - 134.5 (estimate)
     - ``u_buffer_manager.u_state_even.u_macro/wdata_in[56]``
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
     - 7.1
     - 22.6
     - ``u_ingress._68_/D``
   * - func
     - hold
     - SS
     - clk_noc
     - 33.8
     - 36.2
     - ``u_noc_stage1._281_/SI``
   * - func
     - hold
     - SS
     - paths at the SRAM macros
     - 51.5 (estimate)
     - 60.5 (estimate)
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
     - 7.0
     - 10.3
     - ``u_ingress._468_/D``
   * - func
     - hold
     - FF
     - clk_noc
     - 11.5
     - 12.2
     - ``u_noc_stage1._556_/SI``
   * - func
     - hold
     - FF
     - paths at the SRAM macros
     - 24.2 (estimate)
     - 29.1 (estimate)
     - ``u_row_buffer.u_odd_hi.u_macro/wd_in[134]``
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
     - 1533.8
     - 1548.3
     - ``s_page_ready``
   * - shift
     - setup
     - SS
     - clk_noc
     - 5336.2
     - 5360.5
     - ``u_noc_stage2._2349_/D``
   * - shift
     - setup
     - SS
     - paths at the SRAM macros
     - 5156.2 (estimate)
     - 5188.8 (estimate)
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
     - 40.4
     - 44.2
     - ``u_ingress._413_/SI``
   * - shift
     - hold
     - SS
     - clk_noc
     - 33.8
     - 36.2
     - ``u_noc_stage1._281_/SI``
   * - shift
     - hold
     - SS
     - paths at the SRAM macros
     - 129.3 (estimate)
     - 138.7 (estimate)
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
     - 13.9
     - 16.7
     - ``u_buffer_manager._90_/D``
   * - shift
     - hold
     - FF
     - clk_noc
     - 11.5
     - 12.2
     - ``u_noc_stage1._556_/SI``
   * - shift
     - hold
     - FF
     - paths at the SRAM macros
     - 57.8 (estimate)
     - 62.6 (estimate)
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
     - 114.7
     - 120
     - 0
     - ``wire25961/A``
   * - func
     - SS
     - clock
     - 74.2
     - 70
     - 1
     - ``clkbuf_1_1__f_clk_core/A``
   * - func
     - TT
     - data
     - 103.5
     - 120
     - 0
     - ``bus_repeater_2/A``
   * - func
     - TT
     - clock
     - 64.6
     - 70
     - 0
     - ``clkbuf_1_1__f_clk_core/A``
   * - func
     - FF
     - data
     - 102.5
     - 120
     - 0
     - ``bus_repeater_2/A``
   * - func
     - FF
     - clock
     - 60.6
     - 70
     - 0
     - ``clkbuf_1_1__f_clk_core/A``
   * - shift
     - SS
     - data
     - 114.7
     - 120
     - 0
     - ``wire25961/A``
   * - shift
     - SS
     - clock
     - 74.2
     - 70
     - 1
     - ``clkbuf_1_1__f_clk_core/A``
   * - shift
     - TT
     - data
     - 103.5
     - 120
     - 0
     - ``bus_repeater_2/A``
   * - shift
     - TT
     - clock
     - 64.6
     - 70
     - 0
     - ``clkbuf_1_1__f_clk_core/A``
   * - shift
     - FF
     - data
     - 102.5
     - 120
     - 0
     - ``bus_repeater_2/A``
   * - shift
     - FF
     - clock
     - 60.6
     - 70
     - 0
     - ``clkbuf_1_1__f_clk_core/A``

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
     - 1.188
   * - M3
     - 20.313
   * - M4
     - 42.849
   * - M5
     - 57.536
   * - total
     - 121.886

