source flow/setup.tcl
# The stage's first round reads the ECO stage's database; flow/patch2.tcl runs this script again on the first
# round's database.
if {![info exists patch_stage]} {
    set patch_stage patch
    set patch_from eco
}
set stage_dir $build_dir/$patch_stage
file mkdir $stage_dir
set_thread_count $thread_count
open_repair_session $build_dir/$patch_from/$design.odb
set block [ord::get_db_block]

# The ECO stage routes the whole block again, which left 10 pins over the slew limit at SS in its first
# sign-off run (runs/021). This stage repairs them on the extracted wires and routes only the nets that the
# repair touched.
read_routed_parasitics $build_dir/$patch_from/$design.odb $stage_dir/routed.spef $stage_dir/extract.log
tee -quiet -file $stage_dir/summary.rpt {report_worst_slack -max}
tee -quiet -append -file $stage_dir/summary.rpt {report_worst_slack -min}
tee -quiet -append -file $stage_dir/summary.rpt {report_check_types -max_slew -max_capacitance -violators}

# repairs, the bus nets free as in the ECO stage
foreach inst [$block getInsts] {
    set master_before([$inst getName]) [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
repair_routed_slew
buffer_slow_drivers
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 5 -setup_margin 0 -max_buffer_percent 2
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]

# new and resized cells are legalized around the others, and their nets lose their wires
set changed {}
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName]} {
        lappend kept $inst
    } else {
        lappend changed $inst
    }
}
if {[llength $changed]} {
    legalize_around $kept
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
puts "$patch_stage: [llength $changed] cells new or resized, [llength $touched] nets to route again"
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt -allow_congestion

# A round that changes nothing leaves the routed wires as they are.
if {[llength $changed]} {
    route_repaired $stage_dir 4
}
fill_and_count $stage_dir

write_db $stage_dir/$design.odb
