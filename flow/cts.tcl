source flow/setup.tcl
set stage_dir $build_dir/cts
file mkdir $stage_dir
set_thread_count $thread_count
read_db $build_dir/place/$design.odb
read_libraries {SS FF}
read_sdc $sdc_func
set_wire_parasitics
set_dont_use [concat $dont_use $repair_dont_use]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Repairs keep the functional mode's case analysis. The scan enable, released, would be timed against the
# 1 ns clock across its 6,816 loads, which only the 10 ns shift mode asks of it. The scan inputs' setup and hold
# checks do not depend on the enable, so the shift paths are repaired all the same.
# Nets above the leaf buffers route on M6 and M7 and are estimated there. The global router applies the clock
# range only to nets that clock no register, so the leaf nets keep the signal layers.
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock M6-M7
set_wire_rc -clock -layers {M6 M7}

# The placement stage stitches the scan chains.
set open_scan_inputs 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        incr open_scan_inputs
    }
}
if {$open_scan_inputs} {
    error "$open_scan_inputs scan inputs are open in the placed database"
}

# Constant outputs and macro pins each get a tie cell of their own, in place of one tie net across the block.
repair_tie_fanout [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout [lindex $tie_high 0]/[lindex $tie_high 1]

# The tree builder would put the SRAMs on a tree of their own, clocked well before the registers. Their clock
# pins are taken off the clock here and joined to the register tree once it is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
                lappend macro_clock_pins $iterm
                $iterm disconnect
            }
        }
    }
}

# Clock gates drive their subtrees from ICGx4, since behind ICGx1 the registers of one gate spread over up to
# 93 ps and the clock pins saw up to 368 ps of slew.
set gate_cell [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
foreach inst [$block getInsts] {
    if {[string match ICGx1_* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_cell
    }
}

# clock trees
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_L \
    -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 30 \
    -apply_ndr none -dont_use_dummy_load -repair_clock_nets
report_cts -out_file $stage_dir/cts.rpt

# The tree builder leaves some leaf buffers at their branch point, up to 55 um from the registers they drive
# (clock pin slew 200 ps). Such a buffer is moved to the middle of its registers, so the long run is on the
# net above it, which routes on M6 and M7.
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
        continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [[$iterm getInst] getLocation]
        }
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / double([llength $loads]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / double([llength $loads]))}]
    lassign [$inst getLocation] buffer_x buffer_y
    if {abs($x - $buffer_x) + abs($y - $buffer_y) > 15 * $dbu} {
        $inst setLocation $x $y
    }
}

# Each SRAM clock pin is driven by a buffer of its own beside the pin, fed from the nearest net of the tree that
# clocks the clock gates. The SRAMs are then clocked about 100 ps ahead of the registers behind the gates, which
# gives their inputs the hold margin that the macros ask for and their read paths more time, at the cost of
# setup time on the input paths, which have room for it. The feeding net keeps only cells that pass the clock on,
# so it stays above the leaves.
set leaf_drivers {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                lappend leaf_drivers $inst
                break
            }
        }
    }
}
foreach iterm $macro_clock_pins {
    set box [$iterm getBBox]
    set nearest ""
    foreach driver $leaf_drivers {
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $driver
            set nearest_distance $distance
        }
    }
    set net [[$nearest findITerm Y] getNet]
    $iterm connect $net
    set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    insert_buffer -load_pins [get_pins $pin_name] -buffer_cell BUFx4_ASAP7_75t_L \
        -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]] \
        -buffer_name macro_clock_buffer
}
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0

# Port budgets follow the tree, so the constraints are read again once it is built.
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The tree builder balances the clock gates' subtrees against each other only coarsely: the mean arrivals of
# the gates' registers spread from 250 to 330 ps at SS. Each group (the registers behind one gate, or on one
# leaf net of the free tree) is brought to the latest large group's mean by buffers ahead of its gate or leaf
# buffer. The macros, clocked early on purpose, are left out.
proc tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master]} {
            lappend sinks {*}[tree_sinks [[$inst findITerm Y] getNet]]
        } elseif {![string match ICG* $master]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}
proc clock_groups {net} {
    set groups {}
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set sinks [tree_sinks [[$inst findITerm GCLK] getNet]]
            if {[llength $sinks]} {
                lappend groups [list $iterm $sinks]
            }
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            lappend groups {*}[clock_groups [[$inst findITerm Y] getNet]]
        } elseif {![[$inst getMaster] isBlock]} {
            lappend registers $iterm
        }
    }
    set driver [$net getFirstOutput]
    if {[llength $registers] && $driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
        lappend groups [list [[$driver getInst] findITerm A] $registers]
    }
    return $groups
}
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc mean_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [get_property [get_pins [pin_name $iterm]] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $iterms]}]
}
# The global router keeps a net on the clock layers only if it clocks no register, and it takes a clock gate
# for one. Each gate therefore gets a buffer of its own beside it, so that the net above stays on M6 and M7.
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        insert_buffer -load_pins [get_pins [$inst getName]/CLK] -buffer_cell BUFx4_ASAP7_75t_L \
            -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] -buffer_name clock_gate_feed
    }
}
estimate_parasitics -placement

set clock_net [[$block findBTerm clk_core] getNet]
set target 0.0
foreach group [clock_groups $clock_net] {
    if {[llength [lindex $group 1]] >= 20} {
        set target [expr {max($target, [mean_arrival [lindex $group 1]])}]
    }
}
set tolerance 8.0
set delay_step 25.0

# The row input registers are brought 45 ps ahead of the target, inside the port skew limit of 50 ps. Their
# inputs may change at the mean clock arrival, so their clock latency past it must be covered by hold
# buffers, which crowded the west edge and stalled the detailed router there (runs/014).
set group_offsets {u_ingress.u_input_gate.* -45.0}
set delay_buffers 0
for {set round 0} {$round < 4} {incr round} {
    set changed 0
    foreach group [clock_groups $clock_net] {
        lassign $group input sinks
        set group_target $target
        foreach {pattern offset} $group_offsets {
            if {[string match $pattern [[$input getInst] getName]]} {
                set group_target [expr {$target + $offset}]
            }
        }
        set early [expr {$group_target - [mean_arrival $sinks]}]
        if {$early <= $tolerance} {
            continue
        }
        set box [[$input getInst] getBBox]
        set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
        for {set index 0} {$index < max(1, int($early / $delay_step))} {incr index} {
            insert_buffer -load_pins [get_pins [pin_name $input]] -buffer_cell BUFx2_ASAP7_75t_L \
                -location $location -buffer_name clock_delay
            incr delay_buffers
        }
        set changed 1
    }
    if {!$changed} {
        break
    }
    estimate_parasitics -placement
}
puts [format "clock balance: target %.1f ps, %d delay buffers" $target $delay_buffers]
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
estimate_parasitics -placement

# Electrical repair sees the test inputs free, so that scan_mode, held by case analysis, also gets its buffers
# to the clock gates.
set test_inputs [get_ports {scan_en scan_mode}]
unset_case_analysis $test_inputs
repair_design
set_case_analysis 0 $test_inputs

# Timing repair at SS and FF. The hold margin covers the move of clock arrivals from this estimate to the
# routed wires, and the repair may use more buffers than the default for the ports' hold and the shift paths
# between clock gates.
repair_timing -setup -setup_margin 10 -repair_tns 100
# Hold repair may use the kit's hold buffers (HB1xp67 to HB4xp67, barred with the other xp cells): HB4xp67 gives
# about 29 ps at FF against 11 ps for BUFx2 on 1.4 times the width. In a trial on this placement the repair
# needed 3,371 buffers against 5,645 of BUFx2, and 1,146 against 2,598 in the 20 um next to the west edge,
# where the row inputs' buffers had stalled the detailed router (runs/014, runs/016).
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin 15 -setup_margin 0 -max_buffer_percent 40
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
optimize_mirroring
check_placement -verbose

# Every net of the trees above the registers is marked as a clock, the nets behind the gates too, which keep
# the signal type of the synthesized gate output. The global router takes its clock layers from that type.
proc mark_clock_nets {net} {
    $net setSigType CLOCK
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            mark_clock_nets [[$inst findITerm GCLK] getNet]
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            mark_clock_nets [[$inst findITerm Y] getNet]
        }
    }
}
foreach port {clk_core clk_noc} {
    mark_clock_nets [[$block findBTerm $port] getNet]
}
estimate_parasitics -placement

# reports in the functional mode
report_clock_skew -setup > $stage_dir/clock.rpt
report_clock_skew -hold >> $stage_dir/clock.rpt
report_clock_min_period >> $stage_dir/clock.rpt
report_worst_slack -max > $stage_dir/summary.rpt
report_worst_slack -min >> $stage_dir/summary.rpt
report_tns >> $stage_dir/summary.rpt
report_design_area >> $stage_dir/summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $stage_dir/summary.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $stage_dir/paths.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $stage_dir/paths.rpt

write_db $stage_dir/$design.odb
