source flow/setup.tcl
set stage_dir $build_dir/route
file mkdir $stage_dir
set_thread_count $thread_count
open_repair_session $build_dir/cts/$design.odb

# The clock trees' cells keep their places while the repairs' buffers are legalized. Legalized with the rest,
# the ingress input gate's delay line at the west edge moved 10.8 to 13.0 um, its cells apart, and the row input
# registers' clock came 83 ps later at SS (hold -58.6 ps at the global route and 513 hold misses after
# routing, runs/053); in runs/048 delay cells moved up to 11.8 um.
proc legalize_keeping_clock_cells {} {
    set locked {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [[$driver getInst] getPlacementStatus] eq "PLACED"} {
            [$driver getInst] setPlacementStatus LOCKED
            lappend locked [$driver getInst]
        }
    }
    set_placement_padding -global -left 1 -right 1
    detailed_placement
    set_placement_padding -global -left 0 -right 0
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    puts "route: [llength $locked] clock tree cells held in the legalization"
}
pin_access
global_route -congestion_report_file $stage_dir/congestion.rpt -congestion_iterations 20 -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max > $stage_dir/global_route.rpt
report_worst_slack -min >> $stage_dir/global_route.rpt
report_tns >> $stage_dir/global_route.rpt

# Repair on global-route parasitics, with the test inputs free for the electrical part as in the clock stage.
# Hold is repaired in the clock stage only: on global-route parasitics one round on 2,103 endpoints had not ended
# after 20 minutes.
# The slew margin covers the rise from these estimates to the routed wires: in the first routed database of
# the current floorplan 79 nets were over the limit by up to 27% (runs/018), and the router's own rerouting of a
# routed block is slow.
set test_inputs [get_ports {scan_en scan_mode}]
unset_case_analysis $test_inputs
repair_design -slew_margin 25
set_case_analysis 0 $test_inputs
legalize_keeping_clock_cells

# Each repair is routed by a new global route of the whole block. The incremental global route gives the nets
# that it routes again the signal layers, and took clock nets above the leaves to M5 (clknet_1_1_0_clk_noc: its
# 95 um run on M7 in the first route, on M5 after one incremental round).
global_route -congestion_report_file $stage_dir/congestion_repair_design.rpt -congestion_iterations 20 -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100
legalize_keeping_clock_cells
global_route_with_clock_layers $stage_dir/congestion_repair_timing.rpt
estimate_parasitics -global_routing
report_worst_slack -max >> $stage_dir/global_route.rpt
report_worst_slack -min >> $stage_dir/global_route.rpt
report_tns >> $stage_dir/global_route.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $stage_dir/global_route.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $stage_dir/global_route_paths.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $stage_dir/global_route_paths.rpt
write_guides $stage_dir/route.guide
write_db $stage_dir/global_route.odb

# The kit's LEF states no antenna rules and the library has no diode, so this only confirms that nothing is found.
check_antennas -report_file $stage_dir/antenna.rpt

# detailed route
detailed_route -output_drc $stage_dir/drc.rpt -output_maze $stage_dir/maze.log -drc_report_iter_step 5 -verbose 1
# A second round of routing the clock nets again changed nothing (runs/043).
write_db $stage_dir/detailed_route.odb
reroute_low_clock_nets $stage_dir 1

fill_and_count $stage_dir

write_db $stage_dir/$design.odb
