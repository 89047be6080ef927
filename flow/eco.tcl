source flow/setup.tcl
set stage_dir $build_dir/eco
file mkdir $stage_dir
set_thread_count $thread_count
open_repair_session $build_dir/route/$design.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_routed_parasitics $build_dir/route/$design.odb $stage_dir/routed.spef $stage_dir/extract.log
# The SDC is read again on the extracted wires, so that the port budgets count from the reference register that
# sign-off picks, as in the patch stage (runs/046).
read_sdc $sdc_func
set_propagated_clock [all_clocks]
read_spef -corner ss $stage_dir/routed.spef
read_spef -corner ff $stage_dir/routed.spef
set report [open $stage_dir/summary.rpt w]
puts $report "routed, before the repairs"
close $report
report_worst_slack -max >> $stage_dir/summary.rpt
report_worst_slack -min >> $stage_dir/summary.rpt
report_tns >> $stage_dir/summary.rpt
report_check_types -max_slew -max_capacitance -violators >> $stage_dir/summary.rpt

# The row input registers' lead on the routed clock. The clock stage brings them ahead of the other groups on its
# placement estimate, and after routing they stood 52.4 ps ahead of the mean clock arrival, over the port skew
# limit of 50 ps, when the clock stage had aimed at 30 ps (runs/056), and 57.6 ps when it had aimed at 45 ps
# (runs/054); the delay line grows in steps of one BUFx2, and an aim of 15 to 30 ps gave the same line. Here the
# line's delay cells are swapped for the RVT BUFx2, which has the LVT cell's footprint and pins, one at a time
# from the gate back, until the lead is at most 35 ps at SS, measured with the clock arrival helper that the SDC
# reads from the sign-off (midway between early and late arrival, against the mean of every register's). On
# runs/056's route database each swap
# added 5.7 ps to the row input registers, and four took the lead from 52.6 to 30.9 ps. The swap comes before
# the nets' pins are recorded, so the line's nets keep their routed wires.
proc gate_sink_pins {gate} {
    set pins {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            } else {
                lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $pins
}
proc row_input_lead {gate} {
    lassign [::clock_arrival::measure clk_core] name latencies means
    set sinks [gate_sink_pins $gate]
    set earliest ""
    dict for {pin corners} $latencies {
        if {[lsearch -exact $sinks [get_full_name $pin]] >= 0} {
            set time [dict get $corners ss]
            set earliest [expr {$earliest eq "" ? $time : min($earliest, $time)}]
        }
    }
    if {$earliest eq ""} {
        error "no register of [$gate getName] has a clock arrival"
    }
    return [expr {([dict get $means ss] - $earliest) * 1e12}]
}
set lead_limit 35.0
set input_gate [$block findInst u_ingress.u_input_gate.u_cell]
if {$input_gate eq "NULL"} {
    error "no row input gate u_ingress.u_input_gate.u_cell"
}
set line_pin [$input_gate findITerm CLK]
set lead [row_input_lead $input_gate]
set lead_before $lead
set swapped 0
while {$lead > $lead_limit} {
    set cell [[[$line_pin getNet] getFirstOutput] getInst]
    if {![string match clock_delay* [$cell getName]]} {
        puts [format "eco: the row input line has no delay cell left to swap, lead %.1f ps" $lead]
        break
    }
    if {[[$cell getMaster] getName] eq "BUFx2_ASAP7_75t_L"} {
        replace_cell [$cell getName] BUFx2_ASAP7_75t_R
        incr swapped
        set lead [row_input_lead $input_gate]
    }
    set line_pin [$cell findITerm A]
}
set report [open $stage_dir/summary.rpt a]
puts $report [format "row input lead %.1f ps, %d delay cells swapped for RVT, %.1f ps" $lead_before $swapped $lead]
close $report
puts [format "eco: row input lead %.1f ps, %d delay cells swapped for RVT, %.1f ps" $lead_before $swapped $lead]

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

# Clock leaves with a pin over 65 ps on the extracted wires are split, after a legalization that moves nothing
# and sets up the placement grid for the new buffers. The clock stage splits on the placement estimate, which
# reads lower than the routed wires.
detailed_placement
set leaf_splits [split_slow_clock_leaves 65.0 20 clock_split]
puts "eco: [llength $leaf_splits] clock leaf buffers"

# The new leaf buffers' delays, with their new nets not yet extracted (pin loads only).
foreach item $leaf_splits {
    set name [[lindex $item 0] getName]
    puts [format "eco: %s adds %.1f ps ahead of %d registers" $name \
        [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}] \
        [llength [lindex $item 1]]]
}

# The bus nets are free for this repair only. Each has its repeater, yet left to the router alone some runs
# reached 196 ps at SS (runs/026), and in the first ECO of the new power grid two were over the limit
# (152 ps and 143 ps, runs/020).
repair_routed_slew
# Setup is repaired to 15 ps: the route of the whole block that follows moves the paths by several ps (runs/054,
# runs/055), and the patch stage repairs what is left to 14 ps on its own extraction.
repair_timing -setup -setup_margin 15 -repair_tns 100
# hold buffers as in the clock stage, which may not take setup under 12 ps
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 10 -setup_margin 12 -max_buffer_percent 10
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

# cells that the repairs left alone stay where they are
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists placed($name)] && $placed($name) eq [[$inst getMaster] getName]} {
        lappend kept $inst
    }
}
legalize_around $kept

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
# The clock nets above the leaves keep the route stage's wires when the repairs left their pins alone. The
# clk_noc trunk, routed again with every other net, went to M5 at the default width (90.0 um, runs/030) where
# the route stage had laid it on M7 at the trunk rule's width, and the clk_core top net rose from 56.8 to
# 74.2 ps at its far load (runs/034). The other tree nets, routed again, changed their clock arrivals from the
# ones that the repairs had timed, and left 55.1 um of wire below M6 where the route stage's rounds had left
# 44.8 um (runs/043). The router reads the kept wires at the layer's default width, which the trunk rule's
# spacing allows for (clock stage).
set kept_wires 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    if {([$net getNonDefaultRule] ne "NULL" || [clock_net_above_leaves $net])
        && [info exists before([$net getName])] && $before([$net getName]) eq [net_pins $net]} {
        incr kept_wires
        continue
    }
    odb::dbWire_destroy [$net getWire]
}
puts "eco: $touched nets touched, every net routed again but $kept_wires clock nets above the leaves"
global_route -end_incremental -allow_congestion
global_route_with_clock_layers $stage_dir/congestion.rpt

route_repaired $stage_dir 4
reroute_low_clock_nets $stage_dir 1
fill_and_count $stage_dir

write_db $stage_dir/$design.odb
