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

# The port budgets count from a reference register that the SDC picks by its clock arrival when it is read.
# Read before the extracted wires, it picked another register than the sign-off does, and a row input that
# this stage read at +7.2 ps of hold missed by 0.3 fs at SS in sign-off (runs/046). The SDC is read again on the
# extracted wires, and the wires after it, as the sign-off reads them.
read_sdc $sdc_func
set_propagated_clock [all_clocks]
read_spef -corner ss $stage_dir/routed.spef
read_spef -corner ff $stage_dir/routed.spef
tee -quiet -file $stage_dir/summary.rpt {report_worst_slack -max}
tee -quiet -append -file $stage_dir/summary.rpt {report_worst_slack -min}
tee -quiet -append -file $stage_dir/summary.rpt {report_check_types -max_slew -max_capacitance -violators}

# A hold buffer (HB1xp67 to HB4xp67) drives its net with the strength of 0.67 of an inverter. Two row inputs'
# hold buffers at the west-edge pins drove about 20 um to the repair buffers that the rounds placed for them,
# at 139 ps at SS, because the legalizer found room for a BUFx6f no nearer than 17 to 20 um in the band of hold
# buffers along the west edge, and a fourth round did the same (runs/038, runs/039); the repair buffers on
# their way had left the paths 112 and 88 ps of hold slack at FF. A hold buffer on a net over the slew limit
# is therefore swapped for the plain buffer of its width (HB2, HB3, HB4 to BUFx2, BUFx3, BUFx4), which needs
# no new site, and kept where the swap leaves less hold slack than the margin at any corner. Returns the number
# of swaps. OpenROAD only.
proc swap_slow_hold_buffers {hold_margin} {
    set block [ord::get_db_block]
    utl::teeStringBegin
    report_check_types -max_slew -violators
    set report [utl::teeStringEnd]
    set drivers {}
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line match pin_name]} {
            continue
        }
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL"} {
            error "swap: no pin $pin_name in the database"
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach net_iterm [$net getITerms] {
            if {[$net_iterm isOutputSignal] && [lsearch -exact $drivers [$net_iterm getInst]] < 0} {
                lappend drivers [$net_iterm getInst]
            }
        }
    }
    set swaps 0
    foreach inst $drivers {
        set master [[$inst getMaster] getName]
        if {![regexp {^HB([234])xp67_(ASAP7_75t_\w+)$} $master match strength flavour]} {
            continue
        }
        set name [$inst getName]
        set before [get_property [get_pins $name/Y] slack_min]
        replace_cell $name BUFx${strength}_$flavour
        set after [get_property [get_pins $name/Y] slack_min]
        if {![string is double -strict $after] || $after < $hold_margin} {
            replace_cell $name $master
            puts "swap: $name ($master) kept, hold slack $before ps would fall to $after ps"
            continue
        }
        puts "swap: $name $master to BUFx$strength, hold slack $before to $after ps"
        incr swaps
    }
    return $swaps
}

# repairs, the bus nets free as in the ECO stage
foreach inst [$block getInsts] {
    set master_before([$inst getName]) [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental
puts "$patch_stage: [swap_slow_hold_buffers 10.0] hold buffers swapped for plain buffers"
repair_routed_slew
# Nets are mended from 110 ps on, 10 ps inside the limit: runs/046 signed off with an AO21x2 driving 34 um to
# its one load at 115.9 ps at SS (buffered_row[120]), against 107.9 ps in release 1.0.
buffer_slow_drivers 110
# Setup is repaired to 14 ps at SS on this stage's extraction. The ECO stage repairs on the route stage's wires
# and then routes the block again, which moved its paths by several ps: runs/054 signed off at +9.1 ps and
# runs/055 at -1.4 ps at SS, both on the port budget from m_desc_ready, against release 1.0's +11.7 ps.
repair_timing -setup -setup_margin 14 -repair_tns 100
# Hold is repaired to 7 ps on this stage's extraction, which reads within 1 ps of sign-off: with 5 ps, runs/046
# signed off at +5.3 ps at FF and +5.9 ps at SS, under release 1.0's +6.1 ps at SS. The hold buffers may not take
# setup under 12 ps.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 7 -setup_margin 12 -max_buffer_percent 2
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
