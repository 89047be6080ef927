# the case's clock and ports, with the block's grade set-up
set_units -time ps -capacitance fF
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 100 -clock clk [get_ports data_in]
set_output_delay 100 -clock clk [get_ports rd_out*]
source constraints/grade.tcl
