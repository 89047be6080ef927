set_units -time ps -capacitance fF

create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_noc -period 909.1 [get_ports clk_noc]

# functional operation
set_case_analysis 0 [get_ports scan_mode]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [get_ports *]
set_input_delay 100 -clock clk_core [get_ports {enable data_in}]
set_output_delay 100 -clock clk_core [get_ports data_out]
