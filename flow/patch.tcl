source flow/setup.tcl
set stage_dir $build_dir/patch
file mkdir $stage_dir
set_thread_count $thread_count
read_db $build_dir/eco/$design.odb
read_libraries {SS FF}
set ::clock_tree_built 1
read_sdc $sdc_func
set_wire_parasitics
set_dont_use [concat $dont_use $repair_dont_use]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock M6-M7
set_wire_rc -clock -layers {M6 M7}
source flow/route_layers.tcl

# The ECO stage routes the whole block again, which left 10 pins over the slew limit at SS in its first
# sign-off run (runs/021). This stage repairs them on the extracted wires and routes only the nets that the
# repair touched.
set ::env(DATABASE) $build_dir/eco/$design.odb
set ::env(SPEF_OUT) $stage_dir/routed.spef
exec openroad -no_init -threads $thread_count -exit scripts/extract_parasitics.tcl > $stage_dir/extract.log 2>@1
read_spef -corner ss $stage_dir/routed.spef
read_spef -corner ff $stage_dir/routed.spef
tee -quiet -file $stage_dir/summary.rpt {report_worst_slack -max}
tee -quiet -append -file $stage_dir/summary.rpt {report_worst_slack -min}
tee -quiet -append -file $stage_dir/summary.rpt {report_check_types -max_slew -max_capacitance -violators}

# repairs, the bus nets free as in the ECO stage
foreach inst [$block getInsts] {
    set master_before([$inst getName]) [[$inst getMaster] getName]
}
set bus_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend bus_nets $net
    }
}
remove_fillers
global_route -start_incremental
set test_inputs [get_ports {scan_en scan_mode}]
unset_case_analysis $test_inputs
repair_design -slew_margin 10
set_case_analysis 0 $test_inputs
foreach net $bus_nets {
    $net setDoNotTouch 1
}
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 5 -setup_margin 0 -max_buffer_percent 2
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]

# new and resized cells are legalized around the others, and their nets lose their wires
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    } else {
        lappend changed $inst
    }
}
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {1500 100}
set_placement_padding -global -left 0 -right 0
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $touched $net] < 0} {
            lappend touched $net
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
}
puts "patch: [llength $changed] cells new or resized, [llength $touched] nets to route again"
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt -allow_congestion

# A pin that the router finds without an access point (DRT-1231) has its net's wires taken off too, and the
# route is run again.
proc route_touched {stage_dir attempts} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $stage_dir/drc.rpt -drc_report_iter_step 5 -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
        return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {$attempts <= 1 || $pins eq ""} {
        error $message
    }
    foreach {match pin_name} $pins {
        set net [[[ord::get_db_block] findITerm $pin_name] getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "patch: wires of [$net getName] taken off for $pin_name"
    }
    route_touched $stage_dir [expr {$attempts - 1}]
}
route_touched $stage_dir 4

filler_placement [lmap cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {string cat $cell _ASAP7_75t_L}]
global_connect
check_placement -verbose
set violations [expr {[file exists $stage_dir/drc.rpt] ? [regexp -all -line {^violation type:} [exec cat $stage_dir/drc.rpt]] : 0}]
puts "router violations: $violations"

write_db $stage_dir/$design.odb
