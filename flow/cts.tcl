source flow/setup.tcl
set stage_dir $build_dir/cts
file mkdir $stage_dir
set_thread_count 8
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

# scan chains
proc clock_port {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {[llength [$net getBTerms]] == 0} {
        set driver [[$net getFirstOutput] getInst]
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        set net [$input getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}
proc driven_by_port {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 1
}

# Chains 0 to 9 take the clk_core flops and 10 and 11 the clk_noc flops, so no chain crosses between clocks.
# Each clock's flops are ordered along a serpentine through bands of 5.4 um (west to east, then back), and the
# order is cut into chains of equal length. A chain may not end on a synchronizer's first stage, whose D comes
# from a reset port, so such a flop changes places with the one before it.
set band_height [expr {round(5.4 * $dbu)}]
set sorted(clk_core) {}
set sorted(clk_noc) {}
set stitched 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        set band [expr {$y / $band_height}]
        set key [expr {$band * 10000000 + ($band % 2 ? 10000000 - $x : $x)}]
        lappend sorted([clock_port $inst]) [list $key $inst]
        if {[[$inst findITerm SI] getNet] ne "NULL"} {
            incr stitched
        }
    }
}

# Placement may have stitched the chains already, in which case they are kept as they are.
set scan_flops [expr {[llength $sorted(clk_core)] + [llength $sorted(clk_noc)]}]
if {$stitched == $scan_flops} {
    puts "scan chains: all $stitched scan inputs connected in placement, kept"
} elseif {$stitched} {
    error "$stitched of $scan_flops scan inputs are connected in the placed database"
} else {
    set chain 0
    foreach {clock chain_count} {clk_core 10 clk_noc 2} {
        set flops [lmap entry [lsort -integer -index 0 $sorted($clock)] {lindex $entry 1}]
        set total [llength $flops]
        for {set part 0} {$part < $chain_count} {incr part} {
            set first [expr {$part * $total / $chain_count}]
            set last [expr {($part + 1) * $total / $chain_count - 1}]
            set members [lrange $flops $first $last]
            if {[driven_by_port [[[lindex $members end] findITerm D] getNet]]} {
                set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
            }
            set scan_in [$block findBTerm "scan_in\[$chain\]"]
            set net [$scan_in getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_in\[$chain\]"]
                $scan_in connect $net
            }
            foreach flop $members {
                [$flop findITerm SI] connect $net
                set net [[$flop findITerm QN] getNet]
            }
            set scan_out [$block findBTerm "scan_out\[$chain\]"]
            $scan_out disconnect
            $scan_out connect $net
            puts "scan chain $chain: $clock, [llength $members] flops"
            incr chain
        }
    }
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

# Electrical repair sees the test inputs free, so that scan_mode, held by case analysis, also gets its buffers
# to the clock gates.
set test_inputs [get_ports {scan_en scan_mode}]
unset_case_analysis $test_inputs
repair_design
set_case_analysis 0 $test_inputs

# Timing repair at SS and FF. The hold repair may use more buffers than the default, since the scan chains
# join neighbouring flops of different clock gates whose latencies differ by up to 170 ps.
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 5 -setup_margin 0 -max_buffer_percent 40
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
optimize_mirroring
check_placement -verbose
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
