source flow/setup.tcl
set stage_dir $build_dir/eco
file mkdir $stage_dir
set_thread_count $thread_count
open_repair_session $build_dir/route/$design.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_routed_parasitics $build_dir/route/$design.odb $stage_dir/routed.spef $stage_dir/extract.log
set report [open $stage_dir/summary.rpt w]
puts $report "routed, before the repairs"
close $report
report_worst_slack -max >> $stage_dir/summary.rpt
report_worst_slack -min >> $stage_dir/summary.rpt
report_tns >> $stage_dir/summary.rpt
report_check_types -max_slew -max_capacitance -violators >> $stage_dir/summary.rpt

# The tree builder gave a few leaf buffers registers up to 80 um apart (110 ps of clock pin slew at TT, runs/020).
# On a leaf net with a clock pin over 65 ps at SS the registers are grouped within 20 um of each other, and each
# group gets a buffer of its own at its centre below, so that the net above becomes a clock net on M6 and M7.
set split_groups {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
        continue
    }
    set sinks {}
    set slow 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ![$master isBlock] && ![string match BUF* [$master getName]] &&
            ![string match ICG* [$master getName]]} {
            set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $pin_name $x $y]
            if {[get_property [get_pins $pin_name] slew_max] > 65.0} {
                set slow 1
            }
        }
    }
    if {!$slow || [llength $sinks] != [llength [$net getITerms]] - 1} {
        continue
    }
    set groups {}
    foreach sink $sinks {
        lassign $sink pin_name x y
        set joined 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [lindex $groups $index 0] first_pin first_x first_y
            if {abs($x - $first_x) + abs($y - $first_y) <= 20 * $dbu} {
                lset groups $index [concat [lindex $groups $index] [list $sink]]
                set joined 1
                break
            }
        }
        if {!$joined} {
            lappend groups [list $sink]
        }
    }
    lappend split_groups {*}$groups
    puts "eco: [$net getName] split into [llength $groups] groups"
}

# Each net's pins with their cells' masters and places, to find the nets that the repairs touch.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return [lsort $pins]
}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        set before([$net getName]) [net_pins $net]
    }
}
foreach inst [$block getInsts] {
    set placed([$inst getName]) [[$inst getMaster] getName]
}

# Repairs on the extracted wires. The fillers go first, so that new and resized cells find room.
remove_fillers
global_route -start_incremental

# clock leaf splits, after a legalization that moves nothing and sets up the placement grid for the new buffers
detailed_placement
foreach group $split_groups {
    insert_buffer -load_pins [get_pins [lmap sink $group {lindex $sink 0}]] -buffer_cell BUFx4_ASAP7_75t_L \
        -buffer_name clock_split
    set buffer [[[[$block findITerm [lindex $group 0 0]] getNet] getFirstOutput] getInst]
    $buffer setLocation [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}] \
        [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
    [[$buffer findITerm A] getNet] setSigType CLOCK
    [[$buffer findITerm Y] getNet] setSigType CLOCK
}

# The bus nets are free for this repair only. Each has its repeater, yet left to the router alone some runs
# reached 196 ps at SS (runs/026), and in the first ECO of the new power grid two were over the limit
# (152 ps and 143 ps, runs/020).
set bus_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend bus_nets $net
    }
}
set test_inputs [get_ports {scan_en scan_mode}]
unset_case_analysis $test_inputs
repair_design -slew_margin 10
set_case_analysis 0 $test_inputs
foreach net $bus_nets {
    $net setDoNotTouch 1
}
repair_timing -setup -setup_margin 0 -repair_tns 100
# hold buffers as in the clock stage
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 10 -setup_margin 0 -max_buffer_percent 10
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]

# The shift mode times each reset port into its synchronizer's first stage as a tester input, while the
# functional mode leaves that path to the reset crossing, so the hold repair above does not see it. Two hold
# buffers ahead of each first stage cover the 32 ps by which the shift mode missed at SS (runs/020).
foreach port {rst_core_n rst_noc_n} {
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "D"} {
                for {set index 0} {$index < 2} {incr index} {
                    insert_buffer -load_pins [get_pins [$inst getName]/D] -buffer_cell HB4xp67_ASAP7_75t_L \
                        -buffer_name reset_hold
                }
                puts "eco: two hold buffers ahead of [$inst getName]/D"
            }
        }
    }
}

# Cells that the repairs left alone are locked while the new and resized ones are legalized, so that routed
# wires stay on their pins. A trial on the routed database of run 011 moved 26,335 nets without the locks.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists placed($name)] && $placed($name) eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# New buffers on nets that cross the bus band or the macros can start 40 um from the nearest free site.
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {1500 100}
set_placement_padding -global -left 0 -right 0
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Every wire is taken out and the router lays the block again on the guides of a new global route of the whole
# block, since the incremental route gives the nets that it routes again the signal layers, clock nets too.
# Routed again only where the repairs touched it, the block stopped twice with DRT-1231 on scan enable pins
# that the repairs had not changed and ended with 44 violations (runs/019). The margins above cover the
# change of route.
set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![info exists before($name)] || $before($name) ne [net_pins $net]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: $touched nets touched, every net routed again"
global_route -end_incremental -allow_congestion
global_route_with_clock_layers $stage_dir/congestion.rpt

route_repaired $stage_dir 4
fill_and_count $stage_dir

write_db $stage_dir/$design.odb
