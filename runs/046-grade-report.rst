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
     - 35.6
     - 61.3
     - ``u_buffer_manager._374_/D``
   * - func
     - setup
     - SS
     - clk_noc
     - 18.5
     - 35.5
     - ``u_noc_stage1._198_/D``
   * - func
     - setup
     - SS
     - paths at the SRAM macros
     - 55.1 (estimate)
     - 87.9 (estimate)
     - ``u_buffer_manager.u_state_even.u_macro/wdata_in[60]``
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
     - 5.9
     - 18.5
     - ``u_ingress._91_/D``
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
     - 47.3 (estimate)
     - 55.0 (estimate)
     - ``u_buffer_manager._430_/D``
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
     - 5.3
     - 12.7
     - ``u_buffer_manager._337_/D``
   * - func
     - hold
     - FF
     - clk_noc
     - 10.0
     - 10.8
     - ``u_noc_stage1._568_/SI``
   * - func
     - hold
     - FF
     - paths at the SRAM macros
     - 10.2 (estimate)
     - 15.0 (estimate)
     - ``u_row_buffer.u_even_hi.u_macro/wd_in[161]``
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
     - 1550.7
     - 1564.5
     - ``s_row_tready``
   * - shift
     - setup
     - SS
     - clk_noc
     - 5281.3
     - 5307.7
     - ``u_noc_stage2._2349_/D``
   * - shift
     - setup
     - SS
     - paths at the SRAM macros
     - 5116.7 (estimate)
     - 5150.6 (estimate)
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
     - 43.8
     - 43.8
     - ``u_buffer_manager._302_/SI``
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
     - 178.4 (estimate)
     - 184.8 (estimate)
     - ``u_buffer_manager.u_state_odd.u_macro/wdata_in[49]``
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
     - 15.1
     - 15.1
     - ``u_buffer_manager._100_/SI``
   * - shift
     - hold
     - FF
     - clk_noc
     - 10.0
     - 10.8
     - ``u_noc_stage1._568_/SI``
   * - shift
     - hold
     - FF
     - paths at the SRAM macros
     - 74.3 (estimate)
     - 77.8 (estimate)
     - ``u_buffer_manager.u_state_odd.u_macro/wdata_in[49]``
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
     - 115.9
     - 120
     - 0
     - ``place13401/A``
   * - func
     - SS
     - clock
     - 60.5
     - 70
     - 0
     - ``clock_delay20788/A``
   * - func
     - TT
     - data
     - 100.2
     - 120
     - 0
     - ``u_egress.count_lane[14].u_gate.u_cell/SE``
   * - func
     - TT
     - clock
     - 54.7
     - 70
     - 0
     - ``clock_delay20788/A``
   * - func
     - FF
     - data
     - 100.4
     - 120
     - 0
     - ``u_egress.count_lane[14].u_gate.u_cell/SE``
   * - func
     - FF
     - clock
     - 52.3
     - 70
     - 0
     - ``clock_delay20788/A``
   * - shift
     - SS
     - data
     - 115.9
     - 120
     - 0
     - ``place13401/A``
   * - shift
     - SS
     - clock
     - 60.5
     - 70
     - 0
     - ``clock_delay20788/A``
   * - shift
     - TT
     - data
     - 100.2
     - 120
     - 0
     - ``u_egress.count_lane[14].u_gate.u_cell/SE``
   * - shift
     - TT
     - clock
     - 54.7
     - 70
     - 0
     - ``clock_delay20788/A``
   * - shift
     - FF
     - data
     - 100.4
     - 120
     - 0
     - ``u_egress.count_lane[14].u_gate.u_cell/SE``
   * - shift
     - FF
     - clock
     - 52.3
     - 70
     - 0
     - ``clock_delay20788/A``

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
     - 2.196
   * - M3
     - 25.125
   * - M4
     - 1.368
   * - M5
     - 4.608
   * - total
     - 33.297

