set_units -time ps -capacitance fF

# clk_core
set core_period 10000
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# clk_noc
set noc_period 10000
create_clock -name clk_noc -period $noc_period [get_ports clk_noc]
set_clock_uncertainty -setup 27 [get_clocks clk_noc]
set_clock_uncertainty -hold 10 [get_clocks clk_noc]

# Scan shift holds scan_mode and scan_en high, so every clock gate is open and only the chains are timed. The
# resets bypass their synchronizers and reach the registers as inputs that the tester drives, so they take the
# same budget as every other port.
set_case_analysis 1 [get_ports {scan_mode scan_en}]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [concat [all_inputs] [all_outputs]]

# grade set-up
source [file join [file dirname [info script]] grade.tcl]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]
set noc_arrival [at_mean_arrival clk_noc]

# clk_core ports
set core_budget [expr {0.4 * $core_period}]
set core_inputs [get_ports {rst_core_n s_row_tdata* s_row_tuser s_row_tvalid m_wr_ready m_desc_ready s_page_data* s_page_valid scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_outputs [get_ports {s_row_tready m_wr_addr* m_wr_data* m_wr_valid m_desc_data* m_desc_valid s_page_ready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core_arrival -max $core_budget $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set_output_delay {*}$core_arrival -max $core_budget $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs

# clk_noc ports
set noc_budget [expr {0.4 * $noc_period}]
set noc_inputs [get_ports {rst_noc_n noc_rd_in* scan_in[10] scan_in[11]}]
set noc_outputs [get_ports {noc_rd_out* scan_out[10] scan_out[11]}]
set_input_delay {*}$noc_arrival -max $noc_budget $noc_inputs
set_input_delay {*}$noc_arrival -min 0 $noc_inputs
set_output_delay {*}$noc_arrival -max $noc_budget $noc_outputs
set_output_delay {*}$noc_arrival -min 0 $noc_outputs

# test controls reach both clocks
set test_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_arrival -max $core_budget $test_controls
set_input_delay {*}$core_arrival -min 0 $test_controls
set_input_delay {*}$noc_arrival -max $noc_budget -add_delay $test_controls
set_input_delay {*}$noc_arrival -min 0 -add_delay $test_controls
