source flow/setup.tcl
source scripts/timing_session.tcl
set result_file [expr {[info exists ::env(RESULT)] ? $::env(RESULT) : "$scratch_dir/integration_figures_$corner.txt"}]
file delete $result_file

proc fail {message} {
    puts "FAIL  $message"
    exit 1
}

proc ps {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}

if {![file readable $parasitics]} {
    fail "the figures need the database's extracted parasitics, and SPEF=$parasitics is no readable file"
}

# grade set-up with the aging first, without it at the end
set ::env(GRADE_AGING) 1
open_timing_session
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clocks {clk_core clk_noc}
foreach clock $clocks {
    if {![llength [get_clocks -quiet $clock]]} {
        fail "$sdc defines no clock $clock on this database"
    }
}
set lines [list "integration figures, mode $mode, corner $corner" "database $database" "parasitics $parasitics"]

# layout figures, the same at every corner, from the SS session only
if {$corner eq "SS"} {

    # pins by interface, as the rows of the pin table in the integration notes
    set interfaces {
        rows {s_row_}
        "core clock and reset" {clk_core rst_core_n}
        scan {scan_}
        writes {m_wr_}
        descriptors {m_desc_}
        "free pages" {s_page_}
        "bus in" {noc_rd_in}
        "noc clock and reset" {clk_noc rst_noc_n}
        "bus out" {noc_rd_out}
    }
    set die [$block getDieArea]
    set pins [dict create]
    set supply [dict create]
    set signal_count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set layers {}
        set shapes 0
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend layers [[$box getTechLayer] getName]
                incr shapes
            }
        }
        if {!$shapes} {
            fail "pin $name has no shape"
        }
        if {[$bterm getSigType] in {POWER GROUND}} {
            dict set supply $name [list $shapes [lsort -unique $layers]]
            continue
        }
        incr signal_count
        set interface ""
        foreach {label prefixes} $interfaces {
            foreach prefix $prefixes {
                if {$interface eq "" && [string match $prefix* $name]} {
                    set interface $label
                }
            }
        }
        if {$interface eq ""} {
            fail "pin $name belongs to no interface of the pin table"
        }
        set box [$bterm getBBox]
        if {[$box xMin] == [$die xMin]} {
            set edge west
        } elseif {[$box xMax] == [$die xMax]} {
            set edge east
        } elseif {[$box yMin] == [$die yMin]} {
            set edge south
        } elseif {[$box yMax] == [$die yMax]} {
            set edge north
        } else {
            fail "pin $name stands off the die edge"
        }
        set position [expr {$edge in {west east} ? [$box yMin] + [$box yMax] : [$box xMin] + [$box xMax]}]
        dict lappend pins $interface [list $edge [lsort -unique $layers] [expr {$position / 2.0}]]
    }

    lappend lines "" "pins: interface, edge, layer, count, position of the pin centres along the edge in um"
    foreach {label prefixes} $interfaces {
        if {![dict exists $pins $label]} {
            fail "no pin of the interface $label ([join $prefixes {, }])"
        }
        set group [dict get $pins $label]
        set edges [lsort -unique [lmap pin $group {lindex $pin 0}]]
        if {[llength $edges] != 1} {
            fail "the pins of the interface $label stand on more than one edge ([join $edges {, }])"
        }
        set layers [lsort -unique [concat {*}[lmap pin $group {lindex $pin 1}]]]
        set positions [lsort -real -unique [lmap pin $group {lindex $pin 2}]]
        set axis [expr {$edges in {west east} ? "y" : "x"}]
        set first [format %.3f [expr {[lindex $positions 0] / $dbu}]]
        set last [format %.3f [expr {[lindex $positions end] / $dbu}]]
        set steps [lsort -real -unique [lmap low [lrange $positions 0 end-1] high [lrange $positions 1 end] {
            expr {$high - $low}
        }]]
        if {[llength $positions] == 1} {
            set range "$axis $first um"
        } elseif {[llength $positions] == 2} {
            set range "$axis $first and $last um"
        } elseif {[lindex $steps end] - [lindex $steps 0] < 0.5} {
            set range "$axis $first to $last um, pitch [format %.3f [expr {[lindex $steps 0] / $dbu}]] um"
        } else {
            set range "$axis $first to $last um, irregular"
        }
        lappend lines [format "%-22s %-6s %-6s %5d  %s" $label $edges [join $layers /] [llength $group] $range]
    }
    lappend lines "signal pins $signal_count"
    foreach net {VDD VSS} {
        if {![dict exists $supply $net]} {
            fail "no $net pin"
        }
        lassign [dict get $supply $net] shapes layers
        lappend lines "$net pin shapes $shapes on [join $layers /]"
    }

    # clock port nets
    lappend lines "" "clock port nets: routed wire by layer in um"
    foreach clock $clocks {
        set bterm [$block findBTerm $clock]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            fail "no net on the pin $clock"
        }
        set net [$bterm getNet]
        if {[$net getWire] eq "NULL"} {
            fail "the port net [$net getName] of $clock is not routed"
        }
        set lengths [dict create]
        set vias 0
        set iterator [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $iterator begin [$net getWire]
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    incr vias
                    continue
                }
                set layer [[$shape getTechLayer] getName]
                dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0) \
                    + [$shape getLength] / double($dbu)}]
            }
        }
        if {![dict size $lengths]} {
            fail "the port net [$net getName] of $clock has no routed segment"
        }
        set by_layer [lmap layer [lsort [dict keys $lengths]] {format "%s %.3f" $layer [dict get $lengths $layer]}]
        lappend lines [format "%-9s %s, total %.3f, %d vias" $clock [join $by_layer {, }] \
            [tcl::mathop::+ {*}[dict values $lengths]] $vias]
    }
}

# insertion delay with the grade set-up, by the mean arrival procedure of the functional constraints
set macro_cells [::clock_arrival::macros]
foreach clock $clocks {
    set mean($clock) [mean_clock_arrival $clock]
    if {![string is double -strict $mean($clock)] || $mean($clock) <= 0.0} {
        fail "no mean arrival of $clock ($mean($clock)): its tree reaches no register"
    }
}

# early and late arrival of each register and SRAM clock pin at its active edge; clock gates have none
foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} continue
    set kind [expr {[[[$pin instance] cell] name] in $macro_cells ? "sram" : "register"}]
    foreach side {min max} {
        dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
            lappend arrivals([lindex $key 0],$kind,$side) [list $time [sta::get_full_name $pin]]
            if {$kind eq "sram"} {
                set reached_macros([sta::get_full_name [$pin instance]]) 1
            }
        }
    }
}
set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macro_count
    }
}
if {[array size reached_macros] != $macro_count} {
    fail "[array size reached_macros] of $macro_count SRAM macros have a clock arrival"
}
foreach clock $clocks {
    if {![info exists arrivals($clock,register,min)] || ![info exists arrivals($clock,register,max)]} {
        fail "no register clock pin of $clock has an arrival"
    }
    set register_count($clock) [llength [lsort -unique [lmap item $arrivals($clock,register,min) {lindex $item 1}]]]
    set earliest($clock) [lindex [lsort -real -index 0 $arrivals($clock,register,min)] 0]
    set latest($clock) [lindex [lsort -real -index 0 $arrivals($clock,register,max)] end]
    set earliest_sram($clock) {}
    if {[info exists arrivals($clock,sram,min)]} {
        set earliest_sram($clock) [lindex [lsort -real -index 0 $arrivals($clock,sram,min)] 0]
    }
}

# port registers at SS, as the sign-off's port skew takes them: those that capture from an input or launch to an output
if {$corner eq "SS"} {
    set port_registers [dict create]
    foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 10000000] {
        if {![$path_end is_path_delay] && ([$path_end is_check] || [$path_end is_latch_check])} {
            dict set port_registers [sta::get_full_name [[$path_end target_clk_path] pin]] 1
        }
    }
    foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
        dict set port_registers [sta::get_full_name $pin] 1
    }
    set latencies [::clock_arrival::latencies $macro_cells]
    set skew_lines {}
    foreach clock $clocks {
        set count 0
        set widest {-1.0 ""}
        dict for {pin corners} [dict get $latencies $clock] {
            if {![dict exists $port_registers [sta::get_full_name $pin]]} continue
            incr count
            set distance [expr {abs([sta::time_sta_ui [lindex $corners 1]] - $mean($clock))}]
            if {$distance > [lindex $widest 0]} {
                set widest [list $distance [sta::get_full_name $pin]]
            }
        }
        if {!$count} {
            fail "no port register on $clock"
        }
        lappend skew_lines [format "%-9s %5.1f  %s, of %d port registers" $clock {*}$widest $count]
    }
}

# The grade set-up is read again with GRADE_AGING=0, which leaves out the aging derate and changes nothing else.
set ::env(GRADE_AGING) 0
source [file join [file dirname $sdc] grade.tcl]
foreach clock $clocks {
    set mean_without($clock) [mean_clock_arrival $clock]
    if {![string is double -strict $mean_without($clock)] || $mean_without($clock) <= 0.0} {
        fail "no mean arrival of $clock without the aging ($mean_without($clock))"
    }
}

lappend lines "" "insertion delay at $corner in ps"
foreach clock $clocks {
    set sram {- "no SRAM on this clock"}
    if {[llength $earliest_sram($clock)]} {
        set sram [list [ps [lindex $earliest_sram($clock) 0]] [lindex $earliest_sram($clock) 1]]
    }
    lappend lines $clock
    foreach {label value note} [list \
        "mean, grade set-up" [format %.1f $mean($clock)] "over $register_count($clock) register clock pins" \
        "mean without aging" [format %.1f $mean_without($clock)] "" \
        "earliest register, early" [ps [lindex $earliest($clock) 0]] [lindex $earliest($clock) 1] \
        "latest register, late" [ps [lindex $latest($clock) 0]] [lindex $latest($clock) 1] \
        "earliest SRAM clock pin, early" {*}$sram] {
        lappend lines [string trimright [format "  %-32s %6s  %s" $label $value $note]]
    }
}
if {$corner eq "SS"} {
    lappend lines "" "port registers at SS: largest distance of an arrival from the mean in ps"
    lappend lines {*}$skew_lines
}

file mkdir [file dirname $result_file]
set result [open $result_file w]
puts $result [join $lines "\n"]
close $result
puts [join $lines "\n"]
