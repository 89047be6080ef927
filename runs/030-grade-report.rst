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
     - 26.5
     - 58.0
     - ``u_buffer_manager._211_/D``
   * - func
     - setup
     - SS
     - clk_noc
     - 17.1
     - 34.4
     - ``scan_out[10]``
   * - func
     - setup
     - SS
     - paths at the SRAM macros
     - 86.1 (estimate)
     - 118.6 (estimate)
     - ``u_buffer_manager.u_state_even.u_macro/wdata_in[42]``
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
     - 13.9
     - 28.7
     - ``u_ingress._504_/D``
   * - func
     - hold
     - SS
     - clk_noc
     - 33.9
     - 35.6
     - ``u_noc_stage1._281_/SI``
   * - func
     - hold
     - SS
     - paths at the SRAM macros
     - 55.4 (estimate)
     - 64.4 (estimate)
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
     - 5.0
     - 10.4
     - ``u_level6._61_/D``
   * - func
     - hold
     - FF
     - clk_noc
     - 10.8
     - 11.5
     - ``u_noc_stage1._556_/SI``
   * - func
     - hold
     - FF
     - paths at the SRAM macros
     - 23.4 (estimate)
     - 26.8 (estimate)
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
     - 1552.7
     - 1566.7
     - ``s_page_ready``
   * - shift
     - setup
     - SS
     - clk_noc
     - 5339.8
     - 5364.1
     - ``u_noc_stage2._2349_/D``
   * - shift
     - setup
     - SS
     - paths at the SRAM macros
     - 5161.2 (estimate)
     - 5193.3 (estimate)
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
     - 38.0
     - 41.9
     - ``u_ingress._413_/SI``
   * - shift
     - hold
     - SS
     - clk_noc
     - 33.9
     - 35.6
     - ``u_noc_stage1._281_/SI``
   * - shift
     - hold
     - SS
     - paths at the SRAM macros
     - 136.6 (estimate)
     - 145.9 (estimate)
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
     - 16.0
     - ``u_ingress._413_/SI``
   * - shift
     - hold
     - FF
     - clk_noc
     - 10.8
     - 11.5
     - ``u_noc_stage1._556_/SI``
   * - shift
     - hold
     - FF
     - paths at the SRAM macros
     - 60.7 (estimate)
     - 65.6 (estimate)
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
     - 137.7
     - 120
     - 2
     - ``place12934/A``
   * - func
     - SS
     - clock
     - 73.7
     - 70
     - 2
     - ``clk_noc_north_turn/A``
   * - func
     - TT
     - data
     - 105.1
     - 120
     - 0
     - ``place15560/A``
   * - func
     - TT
     - clock
     - 71.4
     - 70
     - 2
     - ``clk_noc_north_turn/A``
   * - func
     - FF
     - data
     - 101.2
     - 120
     - 0
     - ``bus_repeater_553/A``
   * - func
     - FF
     - clock
     - 71.9
     - 70
     - 2
     - ``clk_noc_north_turn/A``
   * - shift
     - SS
     - data
     - 137.7
     - 120
     - 2
     - ``place12934/A``
   * - shift
     - SS
     - clock
     - 73.7
     - 70
     - 2
     - ``clk_noc_north_turn/A``
   * - shift
     - TT
     - data
     - 105.1
     - 120
     - 0
     - ``place15560/A``
   * - shift
     - TT
     - clock
     - 71.4
     - 70
     - 2
     - ``clk_noc_north_turn/A``
   * - shift
     - FF
     - data
     - 101.2
     - 120
     - 0
     - ``bus_repeater_553/A``
   * - shift
     - FF
     - clock
     - 71.9
     - 70
     - 2
     - ``clk_noc_north_turn/A``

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
     - 10.260
   * - M3
     - 40.857
   * - M4
     - 16.707
   * - M5
     - 135.944
   * - total
     - 203.768

