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

# Leaves whose registers lie more than 40 um apart are split among copies of their leaf buffer, one for each
# group of registers within 20 um, on the same net above. The tree builder skips its sink clustering on small
# trees, and the leaf buffers of clk_core_regs (35 registers) drove registers up to 136 um apart. The ECO stage
# split those after routing behind a buffer of its own, an unbalanced stage that put 52.9 ps on the launch
# clock of the worst setup path (runs/042). A copy keeps the leaf's depth.
set leaf_copies 0
foreach net [$block getNets] {
    set sinks [leaf_register_pins $net]
    set driver [$net getFirstOutput]
    if {[llength $sinks] < 2 || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set widest 0
    foreach first $sinks {
        foreach second $sinks {
            set widest [expr {max($widest, abs([lindex $first 1] - [lindex $second 1]) + abs([lindex $first 2] - [lindex $second 2]))}]
        }
    }
    if {$widest <= 40 * $dbu} {
        continue
    }
    set groups [group_by_reach $sinks [expr {20 * $dbu}]]
    set leaf_buffer [$driver getInst]
    set above [[$leaf_buffer findITerm A] getNet]
    set index 0
    foreach group $groups {
        set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
        if {$index == 0} {
            $leaf_buffer setLocation $x $y
        } else {
            set copy [odb::dbInst_create $block [$leaf_buffer getMaster] [$leaf_buffer getName]_copy$index]
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            [$copy findITerm A] connect $above
            set leaf_net [odb::dbNet_create $block [$net getName]_copy$index]
            $leaf_net setSigType CLOCK
            [$copy findITerm Y] connect $leaf_net
            foreach sink $group {
                set iterm [$block findITerm [lindex $sink 0]]
                $iterm disconnect
                $iterm connect $leaf_net
            }
            incr leaf_copies
        }
        incr index
    }
    puts [format "%s: %d registers over %.1f um on %d leaves" [$net getName] [llength $sinks] \
        [expr {$widest / double($dbu)}] [llength $groups]]
}
puts "clock leaves: $leaf_copies leaf buffer copies"

# nets of a clock tree below a net, through buffers, inverters and clock gates
proc clock_tree_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            lappend nets {*}[clock_tree_nets [[$inst findITerm GCLK] getNet]]
        } elseif {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
            lappend nets {*}[clock_tree_nets [[$inst findITerm Y] getNet]]
        }
    }
    return $nets
}

proc place_new_buffer {name master_name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# A net takes a name that no instance has: a SPEF node of a net named like an instance reads as that instance's
# pin, and the timer dropped those nets' parasitics (STA-1652 on the feeds and branches, runs/027).
proc connect_new_net {name driver loads} {
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
        error "net $name would take the name of an instance"
    }
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    [$driver findITerm Y] connect $net
    foreach load $loads {
        [$load findITerm A] connect $net
    }
    return $net
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# clk_noc trunk
# The bus stages sit in strips along the north and south edges, about 190 um apart, and clk_noc enters at the
# middle of the north edge. The tree builder joined both strips through nets of up to 165 um with several loads,
# whose pins saw 133 to 139 ps (runs/022). Its levels above the leaf buffers are replaced by a trunk that reaches
# both strips through the same cells and lengths of wire. The root stands at the pin and drives a run on M7 to the
# repeater channel in the middle of the core. There two buffers send equal runs back north and on south to a feed
# near the middle of each strip, which drives four branch buffers along the strip, each with the leaf buffers
# nearest to it. Every run is a net of one or two loads of at most about 100 um.
# Where the runs stand (runs/028, runs/029): the run to or from a strip must not end among the bus wires that
# join the strip's registers to the pins on M7 (above the north strip's registers, below the south strip's),
# every other track wide: a run at double width and spacing found no M7 there, and the router laid it on M5
# for its whole length (the root's run in runs/028 and runs/029, the north run in runs/029). Those wires end
# up to 0.7 um past the registers' pins. The root, the feeds and the branch buffers therefore stand four rows
# (1.08 um) inside the strip's registers, on the side towards the channel. The three runs take columns of their own: the root's at the pin, and each turn buffer's with its
# feed half way between the pin and the nearest M7 supply strap on its side, since a run beside a strap also
# went to M5 (the north run in runs/029, 0.3 um from the strap).
set noc_port [$block findBTerm clk_noc]
set noc_net [$noc_port getNet]
set noc_leaves {}
set noc_upper {}
set pending [list $noc_net]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            error "clk_noc reaches [$inst getName] above its leaf buffers"
        }
        set output [[$inst findITerm Y] getNet]
        set leaf 0
        foreach load [$output getITerms] {
            if {[$load isInputSignal] && ![string match BUF* [[[$load getInst] getMaster] getName]]} {
                set leaf 1
            }
        }
        if {$leaf} {
            lappend noc_leaves $inst
        } else {
            lappend noc_upper $inst
            lappend pending $output
        }
    }
}
foreach inst $noc_upper {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

set die [$block getDieArea]
set noc_pin_x [[$noc_port getBBox] xCenter]
set noc_strips [dict create north {} south {}]
foreach leaf $noc_leaves {
    dict lappend noc_strips [expr {[lindex [$leaf getLocation] 1] > [$die yCenter] ? "north" : "south"}] $leaf
}
set channel_south 0
set channel_north [$die yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_row_buffer.u_odd_* [$inst getName]]} {
        set channel_south [expr {max($channel_south, [[$inst getBBox] yMax])}]
    }
    if {[[$inst getMaster] isBlock] && [string match u_row_buffer.u_even_* [$inst getName]]} {
        set channel_north [expr {min($channel_north, [[$inst getBBox] yMin])}]
    }
}
set channel_y [expr {($channel_south + $channel_north) / 2}]

set branch_count 4
set strap_west [$die xMin]
set strap_east [$die xMax]
foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
                continue
            }
            if {[$box xMax] <= $noc_pin_x} {
                set strap_west [expr {max($strap_west, [$box xMax])}]
            } elseif {[$box xMin] >= $noc_pin_x} {
                set strap_east [expr {min($strap_east, [$box xMin])}]
            } else {
                error "an M7 strap crosses the clk_noc pin's column"
            }
        }
    }
}
set run_x [dict create north [expr {($strap_west + $noc_pin_x) / 2}] south [expr {($noc_pin_x + $strap_east) / 2}]]
set strip_feeds [dict create]
set strip_inner_y [dict create]
dict for {strip leaves} $noc_strips {
    if {[llength $leaves] < $branch_count} {
        error "the $strip strip of clk_noc has [llength $leaves] leaf buffers"
    }
    set leaves [lsort -integer -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $leaves]
    set register_ys {}
    foreach leaf $leaves {
        foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend register_ys [lindex [[$iterm getInst] getLocation] 1]
            }
        }
    }
    set row_height [[[lindex $leaves 0] getMaster] getHeight]
    set inner_y [expr {$strip eq "north" ? [tcl::mathfunc::min {*}$register_ys] - 4 * $row_height : [tcl::mathfunc::max {*}$register_ys] + 4 * $row_height}]
    dict set strip_inner_y $strip $inner_y
    set branches {}
    for {set index 0} {$index < $branch_count} {incr index} {
        set group [lrange $leaves [expr {$index * [llength $leaves] / $branch_count}] [expr {($index + 1) * [llength $leaves] / $branch_count - 1}]]
        set branch [place_new_buffer clk_noc_${strip}_branch_$index BUFx12f_ASAP7_75t_L \
            [mean [lmap leaf $group {lindex [$leaf getLocation] 0}]] $inner_y]
        connect_new_net clk_noc_${strip}_branch_${index}_out $branch $group
        lappend branches $branch
    }
    set feed [place_new_buffer clk_noc_${strip}_feed BUFx12f_ASAP7_75t_L [dict get $run_x $strip] $inner_y]
    connect_new_net clk_noc_${strip}_feed_out $feed $branches
    dict set strip_feeds $strip $feed
}

set root [place_new_buffer clk_noc_root BUFx16f_ASAP7_75t_L $noc_pin_x [dict get $strip_inner_y north]]
[$root findITerm A] connect $noc_net
set turns {}
foreach strip {north south} {
    set turn [place_new_buffer clk_noc_${strip}_turn BUFx16f_ASAP7_75t_L [dict get $run_x $strip] $channel_y]
    connect_new_net clk_noc_${strip}_run $turn [list [dict get $strip_feeds $strip]]
    lappend turns $turn
}
connect_new_net clk_noc_trunk $root $turns
puts [format "clk_noc trunk: %d upper buffers replaced, %d leaf buffers, channel at %.2f um, runs at x %.2f, %.2f and %.2f um, strips' inner rows at y %.2f and %.2f um" \
    [llength $noc_upper] [llength $noc_leaves] [expr {$channel_y / double($dbu)}] \
    [expr {[dict get $run_x north] / double($dbu)}] [expr {$noc_pin_x / double($dbu)}] [expr {[dict get $run_x south] / double($dbu)}] \
    [expr {[dict get $strip_inner_y north] / double($dbu)}] [expr {[dict get $strip_inner_y south] / double($dbu)}]]

# clk_core root at its pin
# The tree builder's root stands at the middle of the core, so the port net ran 62 um from the pin and its pins
# saw 76 ps behind the specification's BUFx4 driver. A root beside the pin keeps the port net short.
set core_port [$block findBTerm clk_core]
set core_loads {}
foreach iterm [[$core_port getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        lappend core_loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
}
set core_area [$block getCoreArea]
insert_buffer -load_pins [get_pins $core_loads] -buffer_cell BUFx16f_ASAP7_75t_L -buffer_name clk_core_root \
    -location [list [ord::dbu_to_microns [expr {[$core_area xMin] + 2 * $dbu}]] [ord::dbu_to_microns [[$core_port getBBox] yCenter]]]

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

# The row input registers are to be clocked ahead of the others (below), and the balance can only delay a
# group. Their gate is therefore fed from the root beside the pin, next to them on the west edge. Fed from the
# tree, they stood only 24 ps ahead of the target (runs/022) and 14 ps once the root moved to the pin (runs/025).
foreach iterm [[$core_port getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        set core_root [$iterm getInst]
    }
}
set input_gate_feed [[[[$block findInst u_ingress.u_input_gate.u_cell] findITerm CLK] getNet] getFirstOutput]
[[$input_gate_feed getInst] findITerm A] disconnect
[[$input_gate_feed getInst] findITerm A] connect [[$core_root findITerm Y] getNet]
estimate_parasitics -placement

# clock drivers sized for their loads
# Each buffer or clock gate of the trees whose loads see more than 50 ps in this estimate moves up one size, so
# that the routed pins stay within the specification's 70 ps. The SRAM clock pins (25 fF) had 85 to 88 ps behind
# BUFx4. The gates start at ICGx4 (above): once splitter node 4's BUFx24 had been split, its ICGx4, which was not
# sized, drove the two halves' inputs at 71.5 ps routed at SS (runs/060). ICGx4DC drives like ICGx4 and is left
# out.
set clock_sizes {BUFx2 BUFx4 BUFx8 BUFx12f BUFx16f BUFx24}
set gate_sizes {ICGx4 ICGx5 ICGx6p67DC ICGx8DC}
set sizing_target 50.0
# The timer reads a pin's slew from its last update. After cells are connected, moved or legalized in the database,
# that can be the slew from before: after the second split below, splitter node 10's ICGx4 read 21.0 ps from
# before the split, and 55.9 ps once the timing was updated, so that the sizing had passed it over. Every sizing
# and split reads the slews after a full update.
proc timing_updated {} {
    sta::find_timing -full_update
}
proc worst_load_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set worst [expr {max($worst, [get_property [get_pins [pin_name $iterm]] slew_max])}]
        }
    }
    return $worst
}
proc size_clock_drivers {clock_sizes sizing_target} {
    set clock_nets {}
    foreach port {clk_core clk_noc} {
        lappend clock_nets {*}[clock_tree_nets [[[ord::get_db_block] findBTerm $port] getNet]]
    }
    set resized {}
    for {set round 0} {$round < 4} {incr round} {
        timing_updated
        set changed 0
        foreach net $clock_nets {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [worst_load_slew $net] <= $sizing_target} {
                continue
            }
            set inst [$driver getInst]
            if {![regexp {^((BUF|ICG)x[0-9a-zA-Z]+)_(ASAP7_75t_.*)$} [[$inst getMaster] getName] -> size kind suffix]} {
                continue
            }
            set sizes [expr {$kind eq "ICG" ? $::gate_sizes : $clock_sizes}]
            set index [lsearch $sizes $size]
            if {$index >= 0 && $index < [llength $sizes] - 1} {
                replace_cell [$inst getName] [lindex $sizes [expr {$index + 1}]]_$suffix
                lappend resized $inst
                set changed 1
            }
        }
        if {!$changed} {
            break
        }
        estimate_parasitics -placement
    }
    return [lsort -unique $resized]
}
puts "clock drivers resized: [llength [size_clock_drivers $clock_sizes $sizing_target]]"

# overloaded drivers split
# A driver of the largest size whose loads still see more than the target gets a copy on the same net above, which
# takes the half of the loads beyond the median along the net's longer spread. The buffer manager's stage clock
# BUFx24 drove 16 BUFx12f over 35 um at 61.9 ps in this estimate after the moves below and 83.5 ps routed
# (runs/059), so the split is made before the balance and again after the clock cells have moved. The clk_noc trunk and the nets
# on the trunk rule are left as they are. Returns the drivers and their copies.
proc split_overloaded_drivers {clock_sizes sizing_target} {
    set block [ord::get_db_block]
    timing_updated
    set largest_size [lindex $clock_sizes end]
    set split_drivers {}
    foreach port {clk_core clk_noc} {
        foreach net [clock_tree_nets [[$block findBTerm $port] getNet]] {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [$net getNonDefaultRule] ne "NULL"} {
                continue
            }
            set inst [$driver getInst]
            if {[string match clk_noc_* [$inst getName]] || ![string match ${largest_size}_* [[$inst getMaster] getName]]} {
                continue
            }
            if {[worst_load_slew $net] > $sizing_target} {
                lappend split_drivers $inst
            }
        }
    }
    set split_cells {}
    foreach inst $split_drivers {
        set net [[$inst findITerm Y] getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [list $iterm {*}[[$iterm getInst] getLocation]]
            }
        }
        set xs [lmap load $loads {lindex $load 1}]
        set ys [lmap load $loads {lindex $load 2}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set loads [lsort -integer -index $axis $loads]
        set half [expr {[llength $loads] / 2}]
        set near [lrange $loads 0 [expr {$half - 1}]]
        set far [lrange $loads $half end]
        set name [$inst getName]_split
        while {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
            append name _1
        }
        set copy [place_new_buffer $name [[$inst getMaster] getName] \
            [mean [lmap load $far {lindex $load 1}]] [mean [lmap load $far {lindex $load 2}]]]
        $inst setLocation [expr {round([mean [lmap load $near {lindex $load 1}]])}] \
            [expr {round([mean [lmap load $near {lindex $load 2}]])}]
        [$copy findITerm A] connect [[$inst findITerm A] getNet]
        set far_net [odb::dbNet_create $block ${name}_net]
        $far_net setSigType CLOCK
        [$copy findITerm Y] connect $far_net
        foreach load $far {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $far_net
        }
        lappend split_cells $inst $copy
        puts [format "clock driver split: %s, %d and %d loads" [$inst getName] [llength $near] [llength $far]]
    }
    if {[llength $split_drivers]} {
        estimate_parasitics -placement
        set resized [size_clock_drivers $clock_sizes $sizing_target]
        puts "clock drivers resized after the splits: [llength $resized]"
        lappend split_cells {*}$resized
    }
    return [lsort -unique $split_cells]
}
split_overloaded_drivers $clock_sizes $sizing_target

set clock_net [[$block findBTerm clk_core] getNet]
set target 0.0
foreach group [clock_groups $clock_net] {
    if {[llength [lindex $group 1]] >= 20} {
        set target [expr {max($target, [mean_arrival [lindex $group 1]])}]
    }
}
set tolerance 8.0
set delay_step 25.0

# supply strap pairs on the clock layers, each as the span that it covers across its layer
set strap_pairs [dict create M6 {} M7 {}]
foreach layer_name {M6 M7} {
    set spans {}
    foreach supply {VDD VSS} {
        foreach swire [[$block findNet $supply] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
                    lappend spans [expr {$layer_name eq "M7" ? [list [$box xMin] [$box xMax]] : [list [$box yMin] [$box yMax]]}]
                }
            }
        }
    }
    set pairs {}
    foreach span [lsort -integer -index 0 $spans] {
        if {[llength $pairs] && [lindex $span 0] - [lindex $pairs end 1] < $dbu / 2} {
            lset pairs end 1 [expr {max([lindex $pairs end 1], [lindex $span 1])}]
        } else {
            lappend pairs $span
        }
    }
    dict set strap_pairs $layer_name $pairs
}
set strap_margin [expr {$dbu / 10}]
proc strap_shift {low high pairs margin} {
    foreach pair $pairs {
        lassign $pair pair_low pair_high
        if {$high > $pair_low - $margin && $low < $pair_high + $margin} {
            set down [expr {$pair_low - $margin - $high}]
            set up [expr {$pair_high + $margin - $low}]
            return [expr {-$down < $up ? $down : $up}]
        }
    }
    return 0
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# A group's delay buffers stand in a line along the row ahead of its input, a cell and the padding apart, the
# last beside the input, and the line moves off any strap pair above it. A gate's feed buffer heads the line.
# Dropped on one spot, they were spread 1 to 3 um apart over several rows by the legalizer, and the router laid
# those short nets on M3 and M4 (runs/043). Returns the place of the line's first cell, lead wide ahead of the
# buffers.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set delay_pitch [expr {[[[ord::get_db] findMaster BUFx2_ASAP7_75t_L] getWidth] + 2 * $site_width}]
proc delay_line_start {box count lead} {
    global delay_pitch strap_pairs strap_margin row_height core_area
    set x [expr {max([$core_area xMin], [$box xMin] - $count * $delay_pitch - $lead)}]
    set x [expr {$x + [strap_shift $x [$box xMin] [dict get $strap_pairs M7] $strap_margin]}]
    set y [$box yMin]
    set dy [strap_shift $y [expr {$y + $row_height}] [dict get $strap_pairs M6] $strap_margin]
    if {$dy != 0} {
        set y [expr {$y + ($dy > 0 ? 1 : -1) * $row_height * int(ceil(abs($dy) / double($row_height)))}]
    }
    return [list $x $y]
}

# The row input registers are brought 15 ps ahead of the target, inside the port skew limit of 50 ps. Their
# inputs may change at the mean clock arrival, so their clock latency past it must be covered by hold
# buffers, which crowded the west edge and stalled the detailed router there (runs/014). With 45 ps, and the
# delay line held in place through the route stage, they stood 57.6 ps ahead of the routed mean (runs/054);
# 30 ps gave 47.8 ps (runs/055) and 52.4 ps (runs/056), and 25 ps gave the same delay line as 30 ps.
set group_offsets {u_ingress.u_input_gate.* -15.0}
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
        set count [expr {max(1, int($early / $delay_step))}]
        set feeder [[[$input getNet] getFirstOutput] getInst]
        if {[string match clock_gate_feed* [$feeder getName]]} {
            set feeder_width [expr {[[$feeder getMaster] getWidth] + 2 * $site_width}]
            lassign [delay_line_start [[$input getInst] getBBox] $count $feeder_width] x y
            $feeder setLocation $x $y
            set x [expr {$x + $feeder_width}]
        } else {
            lassign [delay_line_start [[$input getInst] getBBox] $count 0] x y
        }
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -load_pins [get_pins [pin_name $input]] -buffer_cell BUFx2_ASAP7_75t_L \
                -location [list [ord::dbu_to_microns [expr {$x + $index * $delay_pitch}]] [ord::dbu_to_microns $y]] \
                -buffer_name clock_delay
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

# The two clk_noc strips are matched by construction. What is left of their difference is taken out ahead of
# the earlier strip's feed.
for {set round 0} {$round < 4} {incr round} {
    set north_input [[dict get $strip_feeds north] findITerm A]
    set south_input [[dict get $strip_feeds south] findITerm A]
    set north_arrival [mean_arrival [tree_sinks [[[dict get $strip_feeds north] findITerm Y] getNet]]]
    set south_arrival [mean_arrival [tree_sinks [[[dict get $strip_feeds south] findITerm Y] getNet]]]
    puts [format "clk_noc strips: north %.1f ps, south %.1f ps" $north_arrival $south_arrival]
    set early [expr {abs($north_arrival - $south_arrival)}]
    if {$early <= $tolerance} {
        break
    }
    set input [expr {$north_arrival < $south_arrival ? $north_input : $south_input}]
    set count [expr {max(1, int($early / $delay_step))}]
    lassign [delay_line_start [[$input getInst] getBBox] $count 0] x y
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -load_pins [get_pins [pin_name $input]] -buffer_cell BUFx2_ASAP7_75t_L \
            -location [list [ord::dbu_to_microns [expr {$x + $index * $delay_pitch}]] [ord::dbu_to_microns $y]] \
            -buffer_name clock_delay
    }
    estimate_parasitics -placement
}
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0

# clock cells clear of the supply straps
# A tree cell with a pin under a pair of M7 straps (1.31 um, every 10.8 um) or of M6 straps (0.67 um, every
# 5.4 um) finds no track above the pin for its stack to the clock layers, and the router stepped sideways on
# M3 to M5 beside it, once for 39 um under the pair (clock nets routed alone, runs/045). Such a cell moves
# clear of the pair, the shorter way, and is legalized there with every other cell held in place and the
# pairs blocked for the legalizer, which otherwise put most of them back into the places that they had left.
# The nets of both trees above their leaves. OpenROAD only.
proc clock_stack_nets {} {
    set block [ord::get_db_block]
    set nets {}
    foreach port {clk_core clk_noc} {
        foreach net [clock_tree_nets [[$block findBTerm $port] getNet]] {
            set above_leaves 1
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|HB|ICG)} [[[$iterm getInst] getMaster] getName]]} {
                    set above_leaves 0
                }
            }
            if {$above_leaves} {
                lappend nets $net
            }
        }
    }
    return $nets
}
set stack_pins [dict create]
foreach net [clock_stack_nets] {
    foreach iterm [$net getITerms] {
        if {![string match clk_noc_* [[$iterm getInst] getName]]} {
            dict lappend stack_pins [$iterm getInst] $iterm
        }
    }
}
# Cells that the legalizer put more than 3 um from where they were sent go back home, and the others are
# legalized around them. moves: each cell with its home and the place it was sent to, {home_x home_y x y}.
# Returns the cells sent back.
proc send_back_far_moves {moves} {
    global dbu
    set returned {}
    dict for {inst move} $moves {
        lassign $move home_x home_y x y
        lassign [$inst getLocation] new_x new_y
        if {abs($new_x - $x) + abs($new_y - $y) > 3 * $dbu} {
            $inst setLocation $home_x $home_y
            lappend returned $inst
        }
    }
    if {[llength $returned]} {
        set held {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[lsearch -exact $returned $inst] < 0} {
                lappend held $inst
            }
        }
        legalize_around $held
    }
    return $returned
}
for {set round 1} {1} {incr round} {
    set moved [dict create]
    dict for {inst iterms} $stack_pins {
        set boxes [lmap iterm $iterms {$iterm getBBox}]
        set dx [strap_shift [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] \
            [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] [dict get $strap_pairs M7] $strap_margin]
        set dy [strap_shift [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
            [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] [dict get $strap_pairs M6] $strap_margin]
        if {$dx != 0 || $dy != 0} {
            dict set moved $inst [list $dx $dy]
        }
    }
    puts "clock cells with a pin under supply straps, round $round: [dict size $moved]"
    if {![dict size $moved] || $round > 2} {
        break
    }
    set origins [dict create]
    dict for {inst shift} $moved {
        lassign $shift dx dy
        if {$dy != 0} {
            set dy [expr {($dy > 0 ? 1 : -1) * $row_height * int(ceil(abs($dy) / double($row_height)))}]
        }
        lassign [$inst getLocation] x y
        dict set origins $inst [list $x $y]
        $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    }
    set held {}
    foreach inst [$block getInsts] {
        if {![dict exists $moved $inst]} {
            lappend held $inst
        }
    }
    set blockages {}
    foreach layer_name {M6 M7} {
        foreach pair [dict get $strap_pairs $layer_name] {
            lassign $pair low high
            if {$layer_name eq "M7"} {
                set box [list [expr {$low - $strap_margin}] [$core_area yMin] [expr {$high + $strap_margin}] [$core_area yMax]]
            } else {
                set box [list [$core_area xMin] [expr {$low - $strap_margin}] [$core_area xMax] [expr {$high + $strap_margin}]]
            }
            lappend blockages [odb::dbBlockage_create $block {*}$box]
        }
    }
    legalize_around $held
    foreach blockage $blockages {
        odb::dbBlockage_destroy $blockage
    }

    # A cell that found room only further away goes back: a BUFx24 moved 13 um took its far load to 76.7 ps.
    set homes [dict create]
    dict for {inst origin} $origins {
        dict set homes $inst [list {*}$origin {*}$origin]
    }
    puts "clock cells moved back: [llength [send_back_far_moves $homes]]"
}
estimate_parasitics -placement
# the given cells legalized with every other cell held
proc legalize_alone {cells} {
    if {![llength $cells]} {
        return
    }
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[lsearch -exact $cells $inst] < 0} {
            lappend held $inst
        }
    }
    legalize_around $held
}
# A driver resized in place grows to the right and can overlap its neighbour, which the later legalizations, holding
# the clock cells, would keep: each resized driver is legalized with every other cell held.
set resized [size_clock_drivers $clock_sizes $sizing_target]
puts "clock drivers resized after the moves: [llength $resized]"
legalize_alone $resized
estimate_parasitics -placement

# clock cells of one net not 1 to 4.5 um apart
# Between two pins of a net above the leaves that lie 1 to 4 um apart, the detailed router lays a run on M2 to
# M5, off the guides, in place of the stacks up to M6 and back. With the clock nets routed alone on runs/048's
# clock stage, 32 of the 35 nets with wire below M6 had two pins of different cells within 4 um (66.4 um in 37
# pieces); a pair within 1 um, or in one row within 1.8 um, is joined by a piece that the clock-layer check
# allows, and pairs further apart took the stacks (runs/052). Of any other pair, the load moves 5.5 um away from
# its partner, to a place clear of the strap pairs and of every other pin of its nets, and is legalized with
# every other cell held; it goes back if the legalizer puts it more than 3 um from that place. This comes before
# the repairs, so that they see the moved cells, and the hold repair's legalization and the mirroring keep the
# clock cells where this leaves them.
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# 1 where two pin centres x0 y0 and x1 y1 of one net stand in the distance that the router joins below M6
proc close_pins {x0 y0 x1 y1} {
    global dbu row_height
    set dx [expr {abs($x0 - $x1)}]
    set dy [expr {abs($y0 - $y1)}]
    set distance [expr {$dx + $dy}]
    if {$distance <= $dbu || $distance >= 4.5 * $dbu} {
        return 0
    }
    if {$dy < $row_height / 2 && $dx <= 1.8 * $dbu} {
        return 0
    }
    return 1
}
# the close pairs of a cell's pins on the given nets, with the cell shifted by dx dy
proc cell_close_pairs {inst nets dx dy} {
    set pairs 0
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $inst} {
                continue
            }
            lassign [pin_centre $iterm] x0 y0
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} {
                    continue
                }
                lassign [pin_centre $other] x1 y1
                incr pairs [close_pins [expr {$x0 + $dx}] [expr {$y0 + $dy}] $x1 $y1]
            }
        }
    }
    return $pairs
}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - 2 * $dbu}] [expr {[$box yMin] - 2 * $dbu}] \
            [expr {[$box xMax] + 2 * $dbu}] [expr {[$box yMax] + 2 * $dbu}]]
    }
}
proc free_place {inst dx dy} {
    global core_area macro_boxes dbu strap_pairs strap_margin
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] + $dx}]
    set y0 [expr {[$box yMin] + $dy}]
    set x1 [expr {[$box xMax] + $dx}]
    set y1 [expr {[$box yMax] + $dy}]
    if {$x0 < [$core_area xMin] + $dbu || $x1 > [$core_area xMax] - $dbu || $y0 < [$core_area yMin] + $dbu
        || $y1 > [$core_area yMax] - $dbu} {
        return 0
    }
    foreach macro $macro_boxes {
        lassign $macro mx0 my0 mx1 my1
        if {$x0 < $mx1 && $x1 > $mx0 && $y0 < $my1 && $y1 > $my0} {
            return 0
        }
    }
    if {[strap_shift $x0 $x1 [dict get $strap_pairs M7] $strap_margin] != 0
        || [strap_shift $y0 $y1 [dict get $strap_pairs M6] $strap_margin] != 0} {
        return 0
    }
    return 1
}
proc separate_close_clock_pins {rounds} {
    global dbu row_height
    set block [ord::get_db_block]
    set away [expr {round(5.5 * $dbu)}]
    for {set round 1} {$round <= $rounds} {incr round} {
        set stack_nets [clock_stack_nets]
        set cell_nets [dict create]
        foreach net $stack_nets {
            foreach iterm [$net getITerms] {
                dict lappend cell_nets [$iterm getInst] $net
            }
        }
        # the close pairs, and of each the cell to move: the load, or the other load of two
        set pairs 0
        set movers [dict create]
        foreach net $stack_nets {
            set iterms [$net getITerms]
            foreach first $iterms {
                foreach second $iterms {
                    if {[$first getInst] eq [$second getInst] || [string compare [pin_name $first] [pin_name $second]] >= 0} {
                        continue
                    }
                    if {![close_pins {*}[pin_centre $first] {*}[pin_centre $second]]} {
                        continue
                    }
                    incr pairs
                    set mover [expr {[$first isOutputSignal] ? $second : $first}]
                    set partner [expr {$mover eq $first ? $second : $first}]
                    if {[string match clk_noc_* [[$mover getInst] getName]] || [[$mover getInst] getPlacementStatus] ne "PLACED"} {
                        lassign [list $partner $mover] mover partner
                    }
                    if {[string match clk_noc_* [[$mover getInst] getName]] || [[$mover getInst] getPlacementStatus] ne "PLACED"} {
                        continue
                    }
                    if {![dict exists $movers [$mover getInst]]} {
                        dict set movers [$mover getInst] [list {*}[pin_centre $mover] {*}[pin_centre $partner]]
                    }
                }
            }
        }
        puts "clock pins of one net 1 to 4.5 um apart, round $round: $pairs pairs, [dict size $movers] cells to move"
        if {![dict size $movers] || $round == $rounds} {
            break
        }
        set targets [dict create]
        dict for {inst centres} $movers {
            lassign $centres x0 y0 x1 y1
            set vx [expr {$x0 - $x1}]
            set vy [expr {$y0 - $y1}]
            set length [expr {max(1.0, hypot($vx, $vy))}]
            set candidates [list [list [expr {round($vx * $away / $length)}] [expr {round($vy * $away / $length)}]]]
            foreach {cx cy} [list $away 0 [expr {-$away}] 0 0 $away 0 [expr {-$away}] $away $away [expr {-$away}] $away \
                $away [expr {-$away}] [expr {-$away}] [expr {-$away}]] {
                lappend candidates [list $cx $cy]
            }
            foreach candidate $candidates {
                lassign $candidate dx dy
                set dy [expr {$row_height * round($dy / double($row_height))}]
                if {[free_place $inst $dx $dy] && ![cell_close_pairs $inst [dict get $cell_nets $inst] $dx $dy]} {
                    lassign [$inst getLocation] x y
                    dict set targets $inst [list $x $y [expr {$x + $dx}] [expr {$y + $dy}]]
                    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
                    break
                }
            }
        }
        set held {}
        foreach inst [$block getInsts] {
            if {![dict exists $targets $inst]} {
                lappend held $inst
            }
        }
        legalize_around $held
        set returned [send_back_far_moves $targets]
        puts "clock cells moved from close pins: [expr {[dict size $targets] - [llength $returned]}], moved back: [llength $returned]"
    }
}
separate_close_clock_pins 3
estimate_parasitics -placement
set split_cells [split_overloaded_drivers $clock_sizes $sizing_target]
if {[llength $split_cells]} {
    legalize_alone $split_cells
    estimate_parasitics -placement
    # The legalization moves the new cells off the centres of their loads, and the drivers above read their
    # loads again from there.
    set resized [size_clock_drivers $clock_sizes $sizing_target]
    puts "clock drivers resized after the splits' legalization: [llength $resized]"
    legalize_alone $resized
    estimate_parasitics -placement
}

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
# The clock cells keep the places and sides that the separation above gave them.
set clock_cells [dict create]
foreach net [clock_stack_nets] {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set clock_cells $inst [$inst getOrient]
            $inst setPlacementStatus LOCKED
        }
    }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
mirror_in_child $stage_dir
dict for {inst orient} $clock_cells {
    $inst setPlacementStatus PLACED
    if {[$inst getOrient] ne $orient} {
        $inst setLocationOrient $orient
    }
}
check_placement -verbose


# The trunk's runs are about 100 um on M7, which the crossing bus uses as well: routed at the default width
# between bus bits they took 14 to 21 fF of coupling, and the turn buffers' inputs saw 95.7 ps at SS (runs/026).
# A wider wire on the clock layers cuts their resistance, and wider spacing keeps the bus further away. The width
# is three times the minimum: the deck's W.3 rules forbid an M6 or M7 wire whose width is an even multiple of
# the layer's minimum, and the double width of runs/029 and runs/030 broke M6.W.3 at the ends of the south
# feed's wire (runs/030).
# The spacing: the layers' spacing tables ask 72 nm beside a wire wider than 33 nm. The ECO stage keeps the
# trunk's wires, and the router reads wires that it finds in the database at the layer's default width (its
# reader of existing wires passes over the wire's rule), so there it held the neighbours to the rule's spacing
# from a 32 nm wire, (96 - 32) / 2 = 32 nm closer to the real edge than it thought: at rule spacings of 64 and
# 72 nm the sign-off found 50 and 45 wires and via pads 53 to 64 nm from the feeds and runs (runs/034,
# runs/035). The rule's spacing is therefore the table's spacing for its width plus that half difference of
# width, 104 nm, which in the ECO stage's reading still leaves the table's 72 nm to the real edge.
# The clk_core tree's top net (clknet_0_clk_core, 160 um from the root at the west edge to the two halves of
# the tree) gets the same rule: routed again at the default width in the ECO stage, its far load read 74.2 ps
# at SS (runs/034), against 51.4 ps on the rule at the route stage (runs/036); nets on a rule keep the route
# stage's wires through the ECO stage.
set tech [ord::get_db_tech]
set trunk_widths {}
set trunk_spacings {}
foreach layer_name {M6 M7} {
    set layer [$tech findLayer $layer_name]
    set width [expr {3 * [$layer getWidth]}]
    set spacing [expr {max(2 * [$layer getSpacing], [$layer getSpacing $width]) + ($width - [$layer getWidth]) / 2}]
    lappend trunk_widths $layer_name [ord::dbu_to_microns $width]
    lappend trunk_spacings $layer_name [ord::dbu_to_microns $spacing]
}
create_ndr -name clock_trunk_wide -width $trunk_widths -spacing $trunk_spacings
puts "clock trunk rule: width $trunk_widths, spacing $trunk_spacings"
set core_tree_root [$block findInst clkbuf_0_clk_core]
if {$core_tree_root eq "NULL"} {
    error "the clk_core tree has no root buffer clkbuf_0_clk_core"
}
set trunk_nets [list [[$core_tree_root findITerm Y] getNet]]
# Of the two nets below it, the east one (clkbuf_1_0__f_clk_core's) spans 100 um from a BUFx24 in the east
# half to a leaf buffer 86 um west of it, which read 68.5 ps at SS in runs/054 and 74.4 ps in runs/056 on nearly
# the same wires, against the specification's 70 ps; the clock stage's placement estimate reads such long nets
# low. It takes the rule as well. The west one stays at the default width: on the rule its stacks to its leaf
# buffers' pins left 4.5 um below M6 after the first detailed route, where the east one had none (runs/057).
set east_half [$block findInst clkbuf_1_0__f_clk_core]
if {$east_half eq "NULL"} {
    error "the clk_core tree has no east half buffer clkbuf_1_0__f_clk_core"
}
lappend trunk_nets [[$east_half findITerm Y] getNet]
# The top net of the free registers' tree (clkbuf_0_clk_core_regs, BUFx24, eight delay lines from x 22 to
# 113 um) stays at the default width. On the trunk rule (runs/048 to runs/055) the router stepped to its delay
# buffers' pins on M4 and M5, beside the rule's wide M6, 8.3 of runs/054's 9.3 um of clock wire below M6, and
# routed again among the routed block it lay on M2 (49.4 um, runs/055). At the default width its worst pin read
# 60.5 ps at SS (runs/046), inside the 70 ps of the specification.
foreach net_name {clk_noc_trunk clk_noc_north_run clk_noc_south_run clk_noc_north_feed_out clk_noc_south_feed_out} {
    lappend trunk_nets [$block findNet $net_name]
}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk_wide -net [$net getName]
}

# The clk_noc trunk keeps its places and sizes from here on. Its turn buffers stand in the repeater channel's
# free rows, which the route stage's repair buffers fill, and legalization failed on them there (DPL-0036,
# runs/026).
foreach inst [$block getInsts] {
    if {[string match clk_noc_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
    }
}
connect_supplies

# Every net of the trees above the registers is marked as a clock, the nets behind the gates too, which keep
# the signal type of the synthesized gate output. The global router takes its clock layers from that type.
foreach port {clk_core clk_noc} {
    foreach net [clock_tree_nets [[$block findBTerm $port] getNet]] {
        $net setSigType CLOCK
    }
}
estimate_parasitics -placement
timing_updated

# clock pin slew against the specification's 70 ps, on this estimate
set clock_slew_limit 70.0
set clock_pins_over 0
set worst_clock_slew 0.0
set worst_clock_pin ""
foreach port {clk_core clk_noc} {
    foreach net [clock_tree_nets [[$block findBTerm $port] getNet]] {
        foreach iterm [$net getITerms] {
            set slew [get_property [get_pins [pin_name $iterm]] slew_max]
            if {$slew > $worst_clock_slew} {
                set worst_clock_slew $slew
                set worst_clock_pin [pin_name $iterm]
            }
            if {$slew > $clock_slew_limit} {
                incr clock_pins_over
            }
        }
    }
}
set clock_slew_line [format "clock pin slew (placement estimate): worst %.1f ps at %s, %d pins over %.0f ps" \
    $worst_clock_slew $worst_clock_pin $clock_pins_over $clock_slew_limit]
puts $clock_slew_line

# reports in the functional mode
report_clock_skew -setup > $stage_dir/clock.rpt
report_clock_skew -hold >> $stage_dir/clock.rpt
report_clock_min_period >> $stage_dir/clock.rpt
report_worst_slack -max > $stage_dir/summary.rpt
report_worst_slack -min >> $stage_dir/summary.rpt
report_tns >> $stage_dir/summary.rpt
report_design_area >> $stage_dir/summary.rpt
set summary [open $stage_dir/summary.rpt a]
puts $summary $clock_slew_line
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $stage_dir/summary.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $stage_dir/paths.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $stage_dir/paths.rpt

write_db $stage_dir/$design.odb
