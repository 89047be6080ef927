# arc time on the flat block, as check_view_model.tcl takes it
proc flat_arc_time {pin related timing_type sense transition} {
    switch $timing_type {
        setup_rising - hold_rising {
            set delay [expr {$timing_type eq "setup_rising" ? "max" : "min"}]
            set path_ends [find_timing_paths -${transition}_from [get_ports $pin] -path_delay $delay \
                -group_path_count 1]
            foreach path_end $path_ends {
                if {[get_name [get_property $path_end endpoint_clock]] ne $related} continue
                set period [get_property [get_clocks $related] period]
                set slack [get_property $path_end slack]
                set start_arrival [get_property [lindex [get_property $path_end points] 0] arrival]
                if {$delay eq "max"} {
                    return [expr {$period - $slack - $start_arrival}]
                }
                return [expr {$start_arrival - $slack}]
            }
            error "no [lindex [split $timing_type _] 0] path from $pin $transition to $related"
        }
        rising_edge {
            set path_ends [find_timing_paths -${transition}_to [get_ports $pin] -path_delay max -group_path_count 1]
            foreach path_end $path_ends {
                if {[get_name [get_property $path_end startpoint_clock]] ne $related} continue
                return [get_property [lindex [get_property $path_end points] end] arrival]
            }
            error "no path from $related to $pin $transition"
        }
        min_clock_tree_path - max_clock_tree_path {
            set clocks {}
            foreach clock [all_clocks] {
                if {$pin in [lmap source [get_property $clock sources] {get_full_name $source}]} {
                    lappend clocks $clock
                }
            }
            if {[llength $clocks] != 1} {
                error "clock port $pin has [llength $clocks] clocks"
            }
            set clock_transition [expr {$sense eq "negative_unate" ? ($transition eq "rise" ? "fall" : "rise") : $transition}]
            sta::redirect_string_begin
            report_clock_latency -clock $clocks -include_internal_latency -digits 5
            set report [sta::redirect_string_end]
            if {![regexp "$clock_transition -> $transition\\n.*?\\n\\s*(\[-0-9.\]+)\\s+(\[-0-9.\]+) latency\\n" \
                $report -> minimum maximum]} {
                error "no $clock_transition -> $transition latency of [get_name $clocks]"
            }
            return [expr {$timing_type eq "min_clock_tree_path" ? $minimum : $maximum}]
        }
    }
    error "timing type $timing_type of $pin is not handled"
}

# shifted tables by timing type, each with the transition that it belongs to
set derated_tables {
    setup_rising {rise_constraint rise fall_constraint fall}
    hold_rising {rise_constraint rise fall_constraint fall}
    rising_edge {cell_rise rise cell_fall fall}
    min_clock_tree_path {cell_rise rise cell_fall fall}
    max_clock_tree_path {cell_rise rise cell_fall fall}
}
set unshifted_tables {rise_transition fall_transition}

# timing groups of the model, with the tables to shift
proc model_arcs {lines} {
    global derated_tables unshifted_tables
    set arcs {}
    set pin ""
    set group -1
    foreach line $lines {
        if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> pin]} {
            set group -1
        } elseif {[regexp {^      timing\(\) \{$} $line]} {
            lappend arcs [dict create pin $pin related "" type "" sense "" tables {}]
            set group [expr {[llength $arcs] - 1}]
        } elseif {$group >= 0 && [regexp {^\s+related_pin : "([^"]+)";$} $line -> related]} {
            lset arcs $group [dict replace [lindex $arcs $group] related $related]
        } elseif {$group >= 0 && [regexp {^\s+timing_type : (\w+);$} $line -> timing_type]} {
            if {![dict exists $derated_tables $timing_type]} {
                error "timing type $timing_type of $pin is not handled"
            }
            lset arcs $group [dict replace [lindex $arcs $group] type $timing_type]
        } elseif {$group >= 0 && [regexp {^\s+timing_sense : (\w+);$} $line -> sense]} {
            lset arcs $group [dict replace [lindex $arcs $group] sense $sense]
        } elseif {$group >= 0 && [regexp {^\s+(\w+)\((\w+)\) \{$} $line -> table]} {
            set arc [lindex $arcs $group]
            set tables [dict get $derated_tables [dict get $arc type]]
            if {[dict exists $tables $table]} {
                dict lappend arc tables $table
                lset arcs $group $arc
            } elseif {$table ni $unshifted_tables} {
                error "table $table of $pin is not handled"
            }
        }
    }
    return $arcs
}

proc measure_arcs {arcs} {
    global derated_tables
    set times [dict create]
    foreach arc $arcs {
        dict with arc {
            if {$type ne "min_clock_tree_path" && $type ne "max_clock_tree_path" && $related eq ""} {
                error "$type arc of $pin has no related pin"
            }
            foreach table $tables {
                set transition [dict get $derated_tables $type $table]
                dict set times [list $pin $related $type $transition] \
                    [flat_arc_time $pin $related $type $sense $transition]
            }
        }
    }
    return $times
}

# write_timing_model sets the SDC's derates aside while it builds the model. Each arc is therefore timed again on
# the flat block with the derates and without, at the condition of the model check (ideal input slew, the SDC's
# port loads), and its delay or constraint tables are shifted by the difference. Slew and load dependence stay as
# written, and transition tables are left alone because the derates do not scale slews.
proc derate_timing_model {underated_file derated_file shift_file} {
    global derated_tables
    set file [open $underated_file]
    set lines [split [read $file] \n]
    close $file
    set arcs [model_arcs $lines]
    if {![llength $arcs]} {
        error "no timing arc in $underated_file"
    }

    # derated first, as the SDC set them, then without
    set derated [measure_arcs $arcs]
    unset_timing_derate
    set underated [measure_arcs $arcs]

    set shifts [open $shift_file w]
    dict for {key derated_time} $derated {
        set underated_time [dict get $underated $key]
        puts $shifts [format "%-20s %-10s %-20s %-5s derated %9.3f  underated %9.3f  shift %8.3f" {*}$key \
            $derated_time $underated_time [expr {$derated_time - $underated_time}]]
    }
    close $shifts

    set output {}
    set pin ""
    set timing_type ""
    set key {}
    foreach line $lines {
        if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> pin]} {
        } elseif {[regexp {^      timing\(\) \{$} $line]} {
            set related ""
            set timing_type ""
        } elseif {[regexp {^\s+related_pin : "([^"]+)";$} $line -> related]} {
        } elseif {[regexp {^\s+timing_type : (\w+);$} $line -> timing_type]} {
        } elseif {[regexp {^\s+(\w+)\((\w+)\) \{$} $line -> table]} {
            set key {}
            if {$timing_type ne "" && [dict exists $derated_tables $timing_type $table]} {
                set key [list $pin $related $timing_type [dict get $derated_tables $timing_type $table]]
            }
        } elseif {[regexp {^\s+comment\s+: "";$} $line]} {
            set line "  comment                        : \"write_timing_model, grade derates added by derate_timing_model.tcl\";"
        } elseif {[llength $key] && [regexp {^(\s+values\(")([^"]+)("\);)$} $line -> lead values tail]} {
            set shift [expr {[dict get $derated $key] - [dict get $underated $key]}]
            set shifted [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $shift}]}]
            set line "$lead[join $shifted ,]$tail"
            set key {}
        } elseif {[llength $key] && [string match *values(* $line]} {
            error "values of [join $key { }] not on one line"
        }
        lappend output $line
    }
    set file [open $derated_file w]
    puts -nonewline $file [join $output \n]
    close $file
    puts "derate_timing_model: [dict size $derated] tables of [llength $arcs] arcs shifted, $derated_file"
}
