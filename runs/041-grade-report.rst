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
     - 12.6
     - 53.6
     - ``u_egress._1183_/D``
   * - func
     - setup
     - SS
     - clk_noc
     - 14.7
     - 31.9
     - ``scan_out[10]``
   * - func
     - setup
     - SS
     - paths at the SRAM macros
     - 37.0 (estimate)
     - 73.6 (estimate)
     - ``u_row_buffer.u_odd_lo.u_macro/ce_in``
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
     - 6.9
     - 20.9
     - ``u_ingress._74_/D``
   * - func
     - hold
     - SS
     - clk_noc
     - 33.8
     - 35.6
     - ``u_noc_stage1._425_/SI``
   * - func
     - hold
     - SS
     - paths at the SRAM macros
     - 52.5 (estimate)
     - 61.5 (estimate)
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
     - 6.6
     - 9.6
     - ``u_ingress._576_/D``
   * - func
     - hold
     - FF
     - clk_noc
     - 10.7
     - 11.5
     - ``u_noc_stage1._556_/SI``
   * - func
     - hold
     - FF
     - paths at the SRAM macros
     - 26.7 (estimate)
     - 30.1 (estimate)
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
     - 1484.2
     - 1501.0
     - ``s_page_ready``
   * - shift
     - setup
     - SS
     - clk_noc
     - 5342.3
     - 5366.6
     - ``u_noc_stage2._2349_/D``
   * - shift
     - setup
     - SS
     - paths at the SRAM macros
     - 5055.3 (estimate)
     - 5091.6 (estimate)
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
     - 32.4
     - 37.7
     - ``u_ingress._576_/D``
   * - shift
     - hold
     - SS
     - clk_noc
     - 33.8
     - 35.6
     - ``u_noc_stage1._425_/SI``
   * - shift
     - hold
     - SS
     - paths at the SRAM macros
     - 131.6 (estimate)
     - 140.7 (estimate)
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
     - 6.6
     - 9.6
     - ``u_ingress._576_/D``
   * - shift
     - hold
     - FF
     - clk_noc
     - 10.7
     - 11.5
     - ``u_noc_stage1._556_/SI``
   * - shift
     - hold
     - FF
     - paths at the SRAM macros
     - 54.5 (estimate)
     - 59.4 (estimate)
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
     - ``place15560/A``
   * - func
     - SS
     - clock
     - 56.0
     - 70
     - 0
     - ``clkbuf_2_3_0_u_tree_flops.splitter_node[25].load_clock/A``
   * - func
     - TT
     - data
     - 101.9
     - 120
     - 0
     - ``bus_repeater_321/A``
   * - func
     - TT
     - clock
     - 49.7
     - 70
     - 0
     - ``clock_delay20680/A``
   * - func
     - FF
     - data
     - 100.3
     - 120
     - 0
     - ``bus_repeater_321/A``
   * - func
     - FF
     - clock
     - 47.1
     - 70
     - 0
     - ``clock_delay20680/A``
   * - shift
     - SS
     - data
     - 107.8
     - 120
     - 0
     - ``place15560/A``
   * - shift
     - SS
     - clock
     - 56.0
     - 70
     - 0
     - ``clkbuf_2_3_0_u_tree_flops.splitter_node[25].load_clock/A``
   * - shift
     - TT
     - data
     - 101.9
     - 120
     - 0
     - ``bus_repeater_321/A``
   * - shift
     - TT
     - clock
     - 49.7
     - 70
     - 0
     - ``clock_delay20680/A``
   * - shift
     - FF
     - data
     - 100.3
     - 120
     - 0
     - ``bus_repeater_321/A``
   * - shift
     - FF
     - clock
     - 47.1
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
     - 2.124
   * - M3
     - 24.225
   * - M4
     - 51.126
   * - M5
     - 63.156
   * - total
     - 140.631

