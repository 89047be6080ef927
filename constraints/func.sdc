set_units -time ps -capacitance fF

# clk_core
set core_period 1000
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# clk_noc
set noc_period 909.1
create_clock -name clk_noc -period $noc_period [get_ports clk_noc]
set_clock_uncertainty -setup 27 [get_clocks clk_noc]
set_clock_uncertainty -hold 10 [get_clocks clk_noc]

# Functional operation holds scan_mode and scan_en low, so the reset synchronizers and the functional flop inputs
# are timed and the scan paths are not.
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [concat [all_inputs] [all_outputs]]

# grade set-up
source [file join [file dirname [info script]] grade.tcl]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]
set noc_arrival [at_mean_arrival clk_noc]

# rows and configuration in
set row_inputs [get_ports {s_row_tdata* s_row_tuser s_row_tvalid}]
set_input_delay {*}$core_arrival -max 450 $row_inputs
set_input_delay {*}$core_arrival -min 0 $row_inputs
set_output_delay {*}$core_arrival -max 400 [get_ports s_row_tready]
set_output_delay {*}$core_arrival -min 0 [get_ports s_row_tready]

# writes out
set write_outputs [get_ports {m_wr_addr* m_wr_data* m_wr_valid}]
set_output_delay {*}$core_arrival -max 400 $write_outputs
set_output_delay {*}$core_arrival -min 0 $write_outputs
set_input_delay {*}$core_arrival -max 350 [get_ports m_wr_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports m_wr_ready]

# descriptors out
set descriptor_outputs [get_ports {m_desc_data* m_desc_valid}]
set_output_delay {*}$core_arrival -max 400 $descriptor_outputs
set_output_delay {*}$core_arrival -min 0 $descriptor_outputs
set_input_delay {*}$core_arrival -max 350 [get_ports m_desc_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports m_desc_ready]

# free pages in
set page_inputs [get_ports {s_page_data* s_page_valid}]
set_input_delay {*}$core_arrival -max 500 $page_inputs
set_input_delay {*}$core_arrival -min 0 $page_inputs
set_output_delay {*}$core_arrival -max 400 [get_ports s_page_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports s_page_ready]

# crossing bus
set_input_delay {*}$noc_arrival -max 500 [get_ports {noc_rd_in*}]
set_input_delay {*}$noc_arrival -min 0 [get_ports {noc_rd_in*}]
set_output_delay {*}$noc_arrival -max 500 [get_ports {noc_rd_out*}]
set_output_delay {*}$noc_arrival -min 0 [get_ports {noc_rd_out*}]

# scan chains 0 to 9 on clk_core
set core_scan_budget [expr {0.4 * $core_period}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core_arrival -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_arrival -min 0 $core_scan_in
set_output_delay {*}$core_arrival -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_arrival -min 0 $core_scan_out

# scan chains 10 and 11 on clk_noc
set noc_scan_budget [expr {0.4 * $noc_period}]
set_input_delay {*}$noc_arrival -max $noc_scan_budget [get_ports {scan_in[10] scan_in[11]}]
set_input_delay {*}$noc_arrival -min 0 [get_ports {scan_in[10] scan_in[11]}]
set_output_delay {*}$noc_arrival -max $noc_scan_budget [get_ports {scan_out[10] scan_out[11]}]
set_output_delay {*}$noc_arrival -min 0 [get_ports {scan_out[10] scan_out[11]}]

# test controls reach both clocks
set test_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_arrival -max $core_scan_budget $test_controls
set_input_delay {*}$core_arrival -min 0 $test_controls
set_input_delay {*}$noc_arrival -max $noc_scan_budget -add_delay $test_controls
set_input_delay {*}$noc_arrival -min 0 -add_delay $test_controls

# The resets get a clock at zero delay only so that the bounds below apply to them.
set_input_delay {*}$core_arrival 0 [get_ports rst_core_n]
set_input_delay {*}$noc_arrival 0 [get_ports rst_noc_n]

# rst_core_n is asynchronous and feeds only the first flop of its two-flop synchronizer. Its delay is bounded to one
# clk_core period, so a reset of the specified minimum length is seen at the edges it counts on.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_core_n]
# The synchronizer resolves a reset edge that lands near the clock, so the port has no hold requirement.
set_false_path -hold -from [get_ports rst_core_n]

# rst_noc_n likewise, bounded to one clk_noc period.
set_max_delay -ignore_clock_latency $noc_period -from [get_ports rst_noc_n]
# The synchronizer resolves a reset edge that lands near the clock, so the port has no hold requirement.
set_false_path -hold -from [get_ports rst_noc_n]
