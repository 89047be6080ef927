# A case for the macro check derate check: one flop drives the write enable of a fakeram7_64x256, and both are
# clocked by one clock. Written as a database without placement, since the check times it without parasitics.
source flow/setup.tcl
set case_dir $::env(CASE_DIR)
file mkdir $case_dir

set netlist [open $case_dir/macro_case.v w]
puts $netlist "module macro_case (clk, data_in, rd_out);"
puts $netlist "  input clk, data_in;"
puts $netlist "  output \[255:0\] rd_out;"
puts $netlist "  wire enable;"
puts $netlist "  DFFHQNx1_ASAP7_75t_L flop (.CLK(clk), .D(data_in), .QN(enable));"
puts $netlist "  fakeram7_64x256 ram (.clk(clk), .we_in(enable), .ce_in(1'b1), .addr_in(6'd0), .wd_in(256'd0), .rd_out(rd_out));"
puts $netlist "endmodule"
close $netlist

source $platform_dir/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $platform_dir/lef/fakeram7_64x256.lef] {
    read_lef $lef
}
foreach lib [concat $libs(SS) $lib_dir/fakeram7_64x256.lib] {
    read_liberty $lib
}
read_verilog $case_dir/macro_case.v
link_design macro_case
write_db $case_dir/macro_case.odb
