source flow/setup.tcl
set stage_dir $build_dir/patch
file mkdir $stage_dir
set_thread_count $thread_count
open_repair_session $build_dir/eco/$design.odb
set block [ord::get_db_block]

# The ECO stage routes the whole block again, which left 10 pins over the slew limit at SS in its first
# sign-off run (runs/021). This stage repairs them on the extracted wires and routes only the nets that the
# repair touched.
read_routed_parasitics $build_dir/eco/$design.odb $stage_dir/routed.spef $stage_dir/extract.log
tee -quiet -file $stage_dir/summary.rpt {report_worst_slack -max}
tee -quiet -append -file $stage_dir/summary.rpt {report_worst_slack -min}
tee -quiet -append -file $stage_dir/summary.rpt {report_check_types -max_slew -max_capacitance -violators}

# repairs, the bus nets left as in the ECO stage
foreach inst [$block getInsts] {
    set master_before([$inst getName]) [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
set test_inputs [get_ports {scan_en scan_mode}]
unset_case_analysis $test_inputs
repair_design -slew_margin 10
set_case_analysis 0 $test_inputs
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
foreach inst $changed {
    set planned([$inst getName]) [$inst getLocation]
}
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {1500 100}
set_placement_padding -global -left 0 -right 0
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# A slew buffer that legalization took more than 10 um from the place that the repair chose for it is taken out
# again. Over the macros the nearest free site can be 20 um off the wire, and such a buffer left its net worse
# than before (wire25554 at 151 ps, runs/022). Its driver's net is routed again.
set far_buffers {}
set far_drivers {}
foreach inst $changed {
    set name [$inst getName]
    if {[info exists master_before($name)] || ![string match wire* $name]} {
        continue
    }
    lassign $planned($name) planned_x planned_y
    lassign [$inst getLocation] x y
    if {abs($x - $planned_x) + abs($y - $planned_y) > 10 * [$block getDbUnitsPerMicron]} {
        lappend far_buffers $name
        lappend far_drivers [[[$inst findITerm A] getNet] getFirstOutput]
    }
}
set kept {}
foreach inst $changed {
    if {[lsearch -exact $far_buffers [$inst getName]] < 0} {
        lappend kept $inst
    }
}
set changed $kept
if {[llength $far_buffers]} {
    remove_buffers {*}$far_buffers
}
foreach driver $far_drivers {
    if {$driver ne "NULL"} {
        lappend changed [$driver getInst]
    }
}
puts "patch: [llength $far_buffers] slew buffers legalized more than 10 um away taken out"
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

route_repaired $stage_dir 4
fill_and_count $stage_dir

write_db $stage_dir/$design.odb
