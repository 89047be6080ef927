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
     - 25.1 (estimate)
     - 56.8
     - ``u_level5.u_sram.u_macro/addr_in[0]``
   * - func
     - setup
     - SS
     - clk_noc
     - 38.9
     - 55.5
     - ``scan_out[11]``
   * - func
     - setup
     - SS
     - paths at the SRAM macros
     - 25.1 (estimate)
     - 63.1 (estimate)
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
     - 9.2 (estimate)
     - 19.4 (estimate)
     - ``u_buffer_manager._441_/D``
   * - func
     - hold
     - SS
     - clk_noc
     - 33.2
     - 34.5
     - ``u_noc_stage1._488_/SI``
   * - func
     - hold
     - SS
     - paths at the SRAM macros
     - 9.2 (estimate)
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
     - 8.3 (estimate)
     - 10.1
     - ``u_row_buffer.u_odd_hi.u_macro/wd_in[27]``
   * - func
     - hold
     - FF
     - clk_noc
     - 9.1
     - 9.8
     - ``u_noc_stage1._290_/SI``
   * - func
     - hold
     - FF
     - paths at the SRAM macros
     - 8.3 (estimate)
     - 13.9 (estimate)
     - ``u_row_buffer.u_odd_hi.u_macro/wd_in[27]``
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
     - 1491.3
     - 1506.6
     - ``s_row_tready``
   * - shift
     - setup
     - SS
     - clk_noc
     - 5353.0
     - 5378.7
     - ``u_noc_stage2._58_/D``
   * - shift
     - setup
     - SS
     - paths at the SRAM macros
     - 5056.7 (estimate)
     - 5093.7 (estimate)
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
     - 37.2
     - 42.1
     - ``u_buffer_manager._157_/SI``
   * - shift
     - hold
     - SS
     - clk_noc
     - 33.2
     - 34.5
     - ``u_noc_stage1._488_/SI``
   * - shift
     - hold
     - SS
     - paths at the SRAM macros
     - 136.1 (estimate)
     - 150.0 (estimate)
     - ``u_buffer_manager._305_/D``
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
     - 13.8
     - 14.9
     - ``u_buffer_manager._157_/SI``
   * - shift
     - hold
     - FF
     - clk_noc
     - 9.1
     - 9.8
     - ``u_noc_stage1._290_/SI``
   * - shift
     - hold
     - FF
     - paths at the SRAM macros
     - 53.6 (estimate)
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
     - ``bus_repeater_509/A``
   * - func
     - SS
     - clock
     - 71.5
     - 70
     - 2
     - ``clkbuf_0_u_tree_flops.splitter_node[4].load_clock_split/A``
   * - func
     - TT
     - data
     - 102.7
     - 120
     - 0
     - ``bus_repeater_410/A``
   * - func
     - TT
     - clock
     - 53.9
     - 70
     - 0
     - ``clkbuf_3_2__f_u_tree_flops.splitter_node[6].load_clock_copy1/A``
   * - func
     - FF
     - data
     - 101.5
     - 120
     - 0
     - ``bus_repeater_44/A``
   * - func
     - FF
     - clock
     - 50.8
     - 70
     - 0
     - ``clkbuf_3_2__f_u_tree_flops.splitter_node[6].load_clock_copy1/A``
   * - shift
     - SS
     - data
     - 107.9
     - 120
     - 0
     - ``bus_repeater_509/A``
   * - shift
     - SS
     - clock
     - 71.5
     - 70
     - 2
     - ``clkbuf_0_u_tree_flops.splitter_node[4].load_clock_split/A``
   * - shift
     - TT
     - data
     - 102.7
     - 120
     - 0
     - ``bus_repeater_410/A``
   * - shift
     - TT
     - clock
     - 53.9
     - 70
     - 0
     - ``clkbuf_3_2__f_u_tree_flops.splitter_node[6].load_clock_copy1/A``
   * - shift
     - FF
     - data
     - 101.5
     - 120
     - 0
     - ``bus_repeater_44/A``
   * - shift
     - FF
     - clock
     - 50.8
     - 70
     - 0
     - ``clkbuf_3_2__f_u_tree_flops.splitter_node[6].load_clock_copy1/A``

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
     - 2.808
   * - M3
     - 1.440
   * - M4
     - 0.000
   * - M5
     - 10.816
   * - total
     - 15.064

