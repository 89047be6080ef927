source flow/setup.tcl
set case_dir $::env(CASE_DIR)
set clock_tree [expr {[info exists ::env(CASE_TREE)] ? $::env(CASE_TREE) : 1}]
set clock_layers [expr {[info exists ::env(CASE_CLOCK_LAYERS)] ? $::env(CASE_CLOCK_LAYERS) : "M6-M7"}]
set clock_gate [expr {[info exists ::env(CASE_GATE)] ? $::env(CASE_GATE) : 1}]
file mkdir $case_dir
set_thread_count 3

# 64 flops on clk_core, half of them behind a clock gate, and 8 on clk_noc, in one shift register. Without the
# gate and the tree builder every clock net is a leaf net.
set flop_count 72
set netlist [open $case_dir/clock_case.v w]
puts $netlist "module clock_case (clk_core, clk_noc, scan_mode, enable, data_in, data_out);"
puts $netlist "  input clk_core, clk_noc, scan_mode, enable, data_in;"
puts $netlist "  output data_out;"
puts $netlist "  wire \[$flop_count:0\] stage;"
puts $netlist "  assign stage\[0\] = data_in;"
set first_clock clk_core
if {$clock_gate} {
    set first_clock gated_clock
    puts $netlist "  wire gated_clock;"
    puts $netlist "  ICGx1_ASAP7_75t_L clock_gate (.CLK(clk_core), .ENA(enable), .SE(scan_mode), .GCLK(gated_clock));"
}
for {set index 0} {$index < $flop_count} {incr index} {
    set clock [expr {$index < 32 ? $first_clock : ($index < 64 ? "clk_core" : "clk_noc")}]
    puts $netlist "  DFFHQNx1_ASAP7_75t_L flop_$index (.CLK($clock), .D(stage\[$index\]), .QN(stage\[[expr {$index + 1}]\]));"
}
puts $netlist "  BUFx2_ASAP7_75t_L output_buffer (.A(stage\[$flop_count\]), .Y(data_out));"
puts $netlist "endmodule"
close $netlist

source $platform_dir/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $libs(SS) {
    read_liberty $lib
}
read_verilog $case_dir/clock_case.v
link_design clock_case

initialize_floorplan -site $site -die_area {0 0 90 90} -core_area {5 5 85 85}
source $platform_dir/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5

# flops spread over the core on a grid, so that the clock nets are long
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach inst [$block getInsts] {
    set x [expr {8 + 9 * ($index % 9)}]
    set y [expr {8 + 9 * ($index / 9)}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    incr index
}
detailed_placement

read_sdc tests/cases/clock_tree_case.sdc
source $platform_dir/setRC.tcl
if {$clock_tree} {
    clock_tree_synthesis -root_buf BUFx8_ASAP7_75t_L -buf_list BUFx8_ASAP7_75t_L -sink_clustering_enable -sink_clustering_size 8
    detailed_placement
}

set_routing_layers -signal M2-M7 -clock $clock_layers
global_route
detailed_route -verbose 0
write_db $case_dir/clock_case.odb
write_def $case_dir/clock_case.def
