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
     - 15.9 (estimate)
     - 54.1 (estimate)
     - ``u_level5.u_sram.u_macro/addr_in[0]``
   * - func
     - setup
     - SS
     - clk_noc
     - 18.0
     - 35.4
     - ``scan_out[10]``
   * - func
     - setup
     - SS
     - paths at the SRAM macros
     - 15.9 (estimate)
     - 54.1 (estimate)
     - ``u_level5.u_sram.u_macro/addr_in[0]``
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
     - 9.3 (estimate)
     - 19.4 (estimate)
     - ``u_buffer_manager._441_/D``
   * - func
     - hold
     - SS
     - clk_noc
     - 31.3
     - 34.0
     - ``u_noc_stage1._281_/SI``
   * - func
     - hold
     - SS
     - paths at the SRAM macros
     - 9.3 (estimate)
     - 19.4 (estimate)
     - ``u_buffer_manager._441_/D``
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
     - 8.4 (estimate)
     - 9.4
     - ``u_row_buffer.u_odd_hi.u_macro/wd_in[65]``
   * - func
     - hold
     - FF
     - clk_noc
     - 10.0
     - 10.9
     - ``u_noc_stage1._425_/SI``
   * - func
     - hold
     - FF
     - paths at the SRAM macros
     - 8.4 (estimate)
     - 14.1 (estimate)
     - ``u_row_buffer.u_odd_hi.u_macro/wd_in[65]``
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
     - 1517.6
     - 1532.2
     - ``s_row_tready``
   * - shift
     - setup
     - SS
     - clk_noc
     - 5359.6
     - 5385.0
     - ``u_noc_stage2._58_/D``
   * - shift
     - setup
     - SS
     - paths at the SRAM macros
     - 5081.3 (estimate)
     - 5117.7 (estimate)
     - ``u_row_buffer.u_even_lo.u_macro/ce_in``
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
     - ``u_buffer_manager._109_/SI``
   * - shift
     - hold
     - SS
     - clk_noc
     - 31.3
     - 34.0
     - ``u_noc_stage1._281_/SI``
   * - shift
     - hold
     - SS
     - paths at the SRAM macros
     - 151.1 (estimate)
     - 161.6 (estimate)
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
     - 14.9
     - 14.9
     - ``u_buffer_manager._98_/SI``
   * - shift
     - hold
     - FF
     - clk_noc
     - 10.0
     - 10.9
     - ``u_noc_stage1._425_/SI``
   * - shift
     - hold
     - FF
     - paths at the SRAM macros
     - 50.0 (estimate)
     - 55.7 (estimate)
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
     - 108.0
     - 120
     - 0
     - ``u_row_buffer._477_/B``
   * - func
     - SS
     - clock
     - 66.4
     - 70
     - 0
     - ``clkbuf_leaf_13_clk_core/A``
   * - func
     - TT
     - data
     - 103.1
     - 120
     - 0
     - ``bus_repeater_322/A``
   * - func
     - TT
     - clock
     - 59.0
     - 70
     - 0
     - ``clkbuf_leaf_13_clk_core/A``
   * - func
     - FF
     - data
     - 101.5
     - 120
     - 0
     - ``bus_repeater_322/A``
   * - func
     - FF
     - clock
     - 55.9
     - 70
     - 0
     - ``clkbuf_leaf_13_clk_core/A``
   * - shift
     - SS
     - data
     - 108.0
     - 120
     - 0
     - ``u_row_buffer._477_/B``
   * - shift
     - SS
     - clock
     - 66.4
     - 70
     - 0
     - ``clkbuf_leaf_13_clk_core/A``
   * - shift
     - TT
     - data
     - 103.1
     - 120
     - 0
     - ``bus_repeater_322/A``
   * - shift
     - TT
     - clock
     - 59.0
     - 70
     - 0
     - ``clkbuf_leaf_13_clk_core/A``
   * - shift
     - FF
     - data
     - 101.5
     - 120
     - 0
     - ``bus_repeater_322/A``
   * - shift
     - FF
     - clock
     - 55.9
     - 70
     - 0
     - ``clkbuf_leaf_13_clk_core/A``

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
     - 1.440
   * - M4
     - 0.000
   * - M5
     - 0.000
   * - total
     - 1.440

