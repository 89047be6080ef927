set design range_partitioner
set grade_dir [expr {[info exists ::env(GRADE_DIR)] ? $::env(GRADE_DIR) : "build/$design/grade"}]
set layers_file [expr {[info exists ::env(LAYERS_RESULT)] ? $::env(LAYERS_RESULT) : "build/checks/clock_layers.txt"}]
set report_file $grade_dir/grade_report.rst
set modes {func shift}

proc read_result {file_name keys} {
    if {![file readable $file_name]} {
        puts "FAIL  missing input $file_name"
        exit 1
    }
    set file [open $file_name]
    set text [read $file]
    close $file
    if {[catch {dict create {*}$text} result] || ![dict size $result]} {
        puts "FAIL  unreadable input $file_name"
        exit 1
    }
    foreach key $keys {
        if {![dict exists $result $key]} {
            puts "FAIL  input $file_name has no $key"
            exit 1
        }
    }
    return $result
}

# Setup is read at SS, hold at SS and FF, and transition at every corner. The derate changes no slew, so
# transition is taken with the aging in force only, and TT is run that way alone.
set sessions {SS 1 SS 0 FF 1 FF 0 TT 1}
set result_keys {database parasitics macro_count setup hold data_slew clock_slew data_slew_over clock_slew_over}
set check_keys {worst_slack total_negative_slack clocks macro_path}
foreach mode $modes {
    foreach {corner aging} $sessions {
        set file_name $grade_dir/${mode}_${corner}_aging$aging.txt
        set result [read_result $file_name $result_keys]
        foreach check {setup hold} {
            foreach key $check_keys {
                if {![dict exists $result $check $key]} {
                    puts "FAIL  input $file_name has no $check $key"
                    exit 1
                }
            }
            if {![dict size [dict get $result $check clocks]]} {
                puts "FAIL  input $file_name has no timed $check path"
                exit 1
            }
            if {[dict get $result macro_count] && ![llength [dict get $result $check macro_path]]} {
                puts "FAIL  input $file_name has no $check path at the macros"
                exit 1
            }
        }
        set results($mode,$corner,$aging) $result
    }
}
set layers [read_result $layers_file total]
set databases [lsort -unique [lmap key [array names results] {dict get $results($key) database}]]
set spefs [lsort -unique [lmap key [array names results] {dict get $results($key) parasitics}]]
set macro_count [dict get $results(func,SS,1) macro_count]

proc ps {value} {
    return [format %.1f $value]
}

proc table {columns rows} {
    set text ".. list-table::\n   :header-rows: 1\n\n"
    foreach row [linsert $rows 0 $columns] {
        set first 1
        foreach cell $row {
            append text [expr {$first ? "   * - " : "     - "}] $cell "\n"
            set first 0
        }
    }
    return $text
}

# a slack with the mark when its path starts or ends at a macro
proc slack {figures} {
    lassign $figures value start end estimate
    return [expr {$estimate ? "[ps $value] (estimate)" : [ps $value]}]
}

set slack_rows {}
foreach mode $modes {
    foreach {check corner} {setup SS hold SS hold FF} {
        set with [dict get $results($mode,$corner,1) $check]
        set without [dict get $results($mode,$corner,0) $check]
        dict for {clock figures} [dict get $with clocks] {
            set clock_without [expr {[dict exists $without clocks $clock] ? [slack [dict get $without clocks $clock]] : "none"}]
            lappend slack_rows [list $mode $check $corner $clock [slack $figures] $clock_without "``[lindex $figures 2]``"]
        }
        if {$macro_count} {
            set figures [dict get $with macro_path]
            lappend slack_rows [list $mode $check $corner "paths at the SRAM macros" [slack $figures] \
                [slack [dict get $without macro_path]] "``[lindex $figures 2]``"]
        }
        lappend slack_rows [list $mode $check $corner "total negative" \
            [ps [dict get $with total_negative_slack]] [ps [dict get $without total_negative_slack]] ""]
    }
}

set slew_rows {}
foreach mode $modes {
    foreach corner {SS TT FF} {
        set result $results($mode,$corner,1)
        foreach {kind limit} {data 120 clock 70} {
            lassign [dict get $result ${kind}_slew] value pin estimate
            set worst [expr {$estimate ? "[ps $value] (estimate)" : [ps $value]}]
            lappend slew_rows [list $mode $corner $kind $worst $limit [dict get $result ${kind}_slew_over] "``$pin``"]
        }
    }
}

set layer_rows {}
dict for {layer length} $layers {
    lappend layer_rows [list $layer [format %.3f $length]]
}

set report [open $report_file w]
puts $report "Grade report"
puts $report "============"
puts $report ""
puts $report "Written by scripts/grade_report.tcl (``make grade-report``) from the routed final database and its extracted"
puts $report "parasitics, with the grade set-up of the constraints, one corner in each timing session. Setup is timed at SS and"
puts $report "hold at SS and FF, in each mode. Slack without aging leaves out only the 4% aging derate (GRADE_AGING=0). Times"
puts $report "are in ps."
puts $report ""
puts $report "The SRAM macros have a typical Liberty view only, which every corner reads. A slack whose worst path starts or"
puts $report "ends at a macro, and a transition on a net with a macro pin, is therefore marked as an estimate, and so is every"
puts $report "row of paths at the macros."
puts $report ""
puts $report [table {input file} [list [list database "``[join $databases {, }]``"] [list parasitics "``[join $spefs {, }]``"]]]
puts $report ""
puts $report "Slack"
puts $report "-----"
puts $report ""
puts $report [table {mode check corner clock "with aging" "without aging" "worst endpoint"} $slack_rows]
puts $report "Transition"
puts $report "----------"
puts $report ""
puts $report "Transition is read at SS, TT and FF with the aging in force. Clock pins are those of the clock network, traced"
puts $report "from each clock's source through buffers, inverters, gates and muxes to the register and macro clock pins."
puts $report ""
puts $report [table {mode corner pins "worst (ps)" "limit (ps)" "pins over" "worst pin"} $slew_rows]
puts $report "Clock wire above the leaves"
puts $report "---------------------------"
puts $report ""
puts $report "Wire of the clock nets that drive clock buffers or gates, on layers below M6, apart from pin access and via"
puts $report "stacks, in um, from scripts/check_clock_layers.tcl. The specification's figure is zero. The picture of these nets,"
puts $report "coloured by routing layer, is written by scripts/clock_net_image.py (``make clock-picture``)."
puts $report ""
puts $report [table {layer "wire (um)"} $layer_rows]
close $report
puts "grade report written to $report_file"
