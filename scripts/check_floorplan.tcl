set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/setup.tcl"}]
source $settings

set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "FAIL  no database: run openroad -exit -db DATABASE scripts/check_floorplan.tcl"
    exit 1
}
set dbu [$block getDbUnitsPerMicron]
source scripts/check_result.tcl

proc area {master} {
    global dbu
    return [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}

# routing layers
set limits_file [open signoff/$design.limits.toml]
regexp {top_layer\s*=\s*"([^"]+)"} [read $limits_file] -> top_layer
close $limits_file
check [expr {$signal_layer_max eq $top_layer}] "signal layers end at $signal_layer_max in $settings, the specification's top layer is $top_layer"
set top_level [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
check [expr {![llength $high_pins]}] "[llength $high_pins] signal pins above $top_layer [lrange $high_pins 0 4]"

# outline
set target_aspect 1.6
set die [$block getDieArea]
set aspect [expr {[$die dy] / double([$die dx])}]
check [expr {abs($aspect / $target_aspect - 1) <= 0.01}] \
    "outline [format %.2f [expr {[$die dx] / double($dbu)}]] x [format %.2f [expr {[$die dy] / double($dbu)}]] um, height over width [format %.4f $aspect] (target $target_aspect within 1%)"

# The starting utilization is that of the synthesized netlist, with each flop at the size of its scan twin, as the
# floorplan sized the core. Placement adds port, repair and tap cells, so the placed figure is only reported.
set target_utilization 0.52
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set scan_area [area [[ord::get_db] findMaster $scan_flop]]
set netlist_file [open $build_dir/synth/$design.v]
set netlist [read $netlist_file]
close $netlist_file
set synthesized_area 0.0
foreach {line master_name} [regexp -all -inline -line {^  ([A-Za-z]\w*) \S+\s+\($} $netlist] {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        check 0 "synthesized cell $master_name has no view in the database"
        continue
    }
    set synthesized_area [expr {$synthesized_area + ([string match DFFHQN* $master_name] ? $scan_area : [area $master])}]
}
set utilization [expr {$synthesized_area / $core_area}]
check [expr {abs($utilization - $target_utilization) <= 0.01}] \
    "starting utilization [format %.3f $utilization] (target $target_utilization within 0.01)"
set placed_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    set placed_area [expr {$placed_area + [area [$inst getMaster]]}]
}
puts "note  placed utilization [format %.3f [expr {$placed_area / $core_area}]] without taps and fill"

# macros by name
proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    check [expr {[llength $found] == 1}] "one macro matches $pattern"
    return [lindex $found 0]
}
set even_lo [find_macro u_row_buffer.u_even_lo.*]
set odd_lo [find_macro u_row_buffer.u_odd_lo.*]
set even_hi [find_macro u_row_buffer.u_even_hi.*]
set odd_hi [find_macro u_row_buffer.u_odd_hi.*]
set levels [lmap level {5 6 7} {find_macro u_level$level.*}]
set states [list [find_macro u_buffer_manager.u_state_even.*] [find_macro u_buffer_manager.u_state_odd.*]]
set macros [concat $even_lo $odd_lo $even_hi $odd_hi $levels $states]
if {"" in $macros} {
    puts "check_floorplan: $failures failed"
    exit 1
}

# A keep-out is a halo of at least 1 um on every side, or standard-cell rows cut back at least as far from the
# macro, and no standard cell may lie inside it.
set keepout_min [expr {round(1.0 * $dbu)}]
proc gap {a b} {
    set dx [tcl::mathfunc::max 0 [expr {[$a xMin] - [$b xMax]}] [expr {[$b xMin] - [$a xMax]}]]
    set dy [tcl::mathfunc::max 0 [expr {[$a yMin] - [$b yMax]}] [expr {[$b yMin] - [$a yMax]}]]
    return [tcl::mathfunc::max $dx $dy]
}
set rows [lmap row [$block getRows] {$row getBBox}]
set keepouts {}
foreach macro $macros {
    set box [$macro getBBox]
    set halo [$macro getHalo]
    if {$halo ne "NULL"} {
        set sides [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    } else {
        set sides [lrepeat 4 [tcl::mathfunc::min {*}[lmap row $rows {gap $row $box}]]]
    }
    set keepout [tcl::mathfunc::min {*}$sides]
    check [expr {$keepout >= $keepout_min}] \
        "[$macro getName] keep-out [format %.2f [expr {$keepout / double($dbu)}]] um by [expr {$halo ne "NULL" ? "halo" : "rows"}]"
    lappend keepouts [list [expr {[$box xMin] - [lindex $sides 0]}] [expr {[$box yMin] - [lindex $sides 1]}] \
        [expr {[$box xMax] + [lindex $sides 2]}] [expr {[$box yMax] + [lindex $sides 3]}]]
}
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            lappend intruders [$inst getName]
            break
        }
    }
}
check [expr {![llength $intruders]}] "[llength $intruders] standard cells inside a macro keep-out [lrange $intruders 0 4]"

# The side that a macro's signal pins face follows from their centre within its outline.
proc pin_side {inst} {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        set box [$iterm getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    set box [$inst getBBox]
    set x [expr {($x / $count - [$box xMin]) / double([$box getDX])}]
    set y [expr {($y / $count - [$box yMin]) / double([$box getDY])}]
    return [lindex [lsort -real -index 1 [list [list west $x] [list east [expr {1 - $x}]] [list south $y] [list north [expr {1 - $y}]]]] 0 0]
}

# row buffer orientation: the west column faces the ingress, the east column is its mirror and faces the egress
foreach macro [list $even_lo $odd_lo] {
    check [expr {[pin_side $macro] eq "west"}] "[$macro getName] ([$macro getOrient]) pins face [pin_side $macro], wanted west"
}
set mirror {R0 MY MY R0 MX R180 R180 MX}
foreach {west east} [list $even_lo $even_hi $odd_lo $odd_hi] {
    check [expr {[pin_side $east] eq "east" && [dict get $mirror [$west getOrient]] eq [$east getOrient]}] \
        "[$east getName] ([$east getOrient]) pins face [pin_side $east], wanted east as the mirror of [$west getName] ([$west getOrient])"
}

# row buffer as two columns of two, tree levels north of it, bucket state south
set west_box [$even_lo getBBox]
set east_box [$even_hi getBBox]
check [expr {[$west_box xMin] == [[$odd_lo getBBox] xMin] && [$east_box xMin] == [[$odd_hi getBBox] xMin] \
    && [$west_box xMax] <= [$east_box xMin]}] "row buffer in a west and an east column"
set buffer_top [tcl::mathfunc::max {*}[lmap macro [list $even_lo $odd_lo $even_hi $odd_hi] {[$macro getBBox] yMax}]]
set buffer_bottom [tcl::mathfunc::min {*}[lmap macro [list $even_lo $odd_lo $even_hi $odd_hi] {[$macro getBBox] yMin}]]
foreach macro $levels {
    check [expr {[[$macro getBBox] yMin] >= $buffer_top}] "[$macro getName] north of the row buffer"
}
foreach macro $states {
    check [expr {[[$macro getBBox] yMax] <= $buffer_bottom}] "[$macro getName] south of the row buffer"
}

# pin sides; scan pins sit on the south end of the west edge
proc port_side {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    return inside
}
set wanted_sides {
    s_row_* west clk_core west rst_core_n west scan_* west
    m_wr_* east m_desc_* east s_page_* east
    noc_rd_in* north clk_noc north rst_noc_n north
    noc_rd_out* south
}
set misplaced {}
set port_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set wanted unknown
    foreach {pattern side} $wanted_sides {
        if {[string match $pattern $name]} {
            set wanted $side
            break
        }
    }
    incr port_count
    if {![llength [$bterm getBPins]]} {
        lappend misplaced "$name unplaced"
        continue
    }
    set side [port_side $bterm]
    if {$side ne $wanted} {
        lappend misplaced "$name $side, wanted $wanted"
    } elseif {[string match scan_* $name] && [[$bterm getBBox] yMax] > ([$die yMin] + [$die yMax]) / 2} {
        lappend misplaced "$name north of the middle of the west edge"
    }
}
check [expr {![llength $misplaced]}] "[llength $misplaced] of $port_count signal pins off their edge [lrange $misplaced 0 4]"

# row, write and free-page pins run in bit order along their edge
foreach bus {s_row_tdata m_wr_data m_wr_addr s_page_data} {
    set positions {}
    for {set bit 0} {[set bterm [$block findBTerm "$bus\[$bit\]"]] ne "NULL"} {incr bit} {
        set box [$bterm getBBox]
        lappend positions [expr {[$box yMin] + [$box yMax]}]
    }
    set order [lsort -integer $positions]
    check [expr {[llength $positions] && ($positions eq $order || [lreverse $positions] eq $order)}] "$bus in bit order ([llength $positions] pins)"
}

# scan flops: every flop has a scan twin's SE and SI pins after the swap
set scan_flops {}
set plain_flops {}
set latches {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master findMTerm SE] ne "NULL" && [$master findMTerm SI] ne "NULL" && [$master findMTerm CLK] ne "NULL"} {
        lappend scan_flops $inst
    } elseif {[string match *DFF* [$master getName]]} {
        lappend plain_flops $inst
    } elseif {[regexp {^D[HL]L} [$master getName]]} {
        lappend latches $inst
    }
}
check [expr {[llength $scan_flops] && ![llength $plain_flops]}] \
    "[llength $scan_flops] scan flops, [llength $plain_flops] flops without scan [lmap inst [lrange $plain_flops 0 4] {$inst getName}]"
if {[llength $latches]} {
    puts "note  [llength $latches] latches: [lmap inst [lrange $latches 0 4] {$inst getName}]"
}

# Chains are traced through buffers and inverters, from the scan-in port through each flop's output to the next
# flop's SI pin and on to the scan-out port. A cell with one input and one output counts as a buffer.
proc is_buffer {master} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        if {[$mterm getIoType] eq "INPUT"} { incr inputs }
        if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
    }
    return [expr {![$master isBlock] && $inputs == 1 && $outputs == 1 && [$master findMTerm CLK] eq "NULL"}]
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}
proc scan_successors {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[is_buffer [$inst getMaster]] && [output_net $inst] ne "NULL"} {
                lappend pending [output_net $inst]
            }
        }
    }
    return $found
}

# The source of a net is the port or the register that drives it through buffers, inverters and clock gates.
proc source_of {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} { return undriven }
        set master [$driver getMaster]
        if {[string match ICG* [$master getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[is_buffer $master]} {
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} { set net [$iterm getNet] }
            }
        } else {
            return $driver
        }
    }
    return undriven
}

# scan_out is tied low until the chains are stitched
set stitched {}
for {set chain 0} {$chain < 12} {incr chain} {
    set driver [source_of [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    if {[string match *dbInst $driver] && [[$driver getMaster] findMTerm SI] ne "NULL"} {
        lappend stitched $chain
    }
}
if {![llength $stitched]} {
    puts "note  scan chains are not stitched yet, so they are not counted"
} else {
    set chained {}
    set chain_count 0
    for {set chain 0} {$chain < 12} {incr chain} {
        set clock [expr {$chain < 10 ? "clk_core" : "clk_noc"}]
        set length 0
        set problems {}
        set last NULL
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        while 1 {
            set next [scan_successors $net]
            if {[llength $next] != 1} {
                lappend problems "[llength $next] successors after [expr {$last eq "NULL" ? "scan_in\[$chain\]" : [$last getName]}]"
                break
            }
            set next [lindex $next 0]
            if {$next eq "scan_out\[$chain\]"} break
            if {[string match scan_out* $next]} {
                lappend problems "ends at $next"
                break
            }
            if {[dict exists $chained $next]} {
                lappend problems "[$next getName] already in chain [dict get $chained $next]"
                break
            }
            dict set chained $next $chain
            if {[source_of [[$next findITerm CLK] getNet]] ne $clock} {
                lappend problems "[$next getName] not on $clock"
            }
            incr length
            set last $next
            set net [output_net $next]
        }
        if {$last ne "NULL" && [source_of [[$last findITerm D] getNet]] in {rst_core_n rst_noc_n}} {
            lappend problems "ends on the first stage of a reset synchronizer"
        }
        check [expr {![llength $problems] && $length}] "chain $chain on $clock, $length flops [lrange $problems 0 2]"
        if {![llength $problems] && $length} { incr chain_count }
    }
    check [expr {$chain_count == 12 && [dict size $chained] == [llength $scan_flops]}] \
        "$chain_count of 12 chains hold [dict size $chained] of [llength $scan_flops] scan flops"
}

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: passed"
