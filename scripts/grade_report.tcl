set design range_partitioner
set grade_dir [expr {[info exists ::env(GRADE_DIR)] ? $::env(GRADE_DIR) : "build/$design/grade"}]
set layers_file [expr {[info exists ::env(LAYERS_RESULT)] ? $::env(LAYERS_RESULT) : "build/checks/clock_layers.txt"}]
set report_file $grade_dir/grade_report.rst
set modes {func shift}
set corners {SS FF}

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

set result_keys {check database parasitics total_negative_slack clocks data_slew clock_slew data_slew_over clock_slew_over}
foreach mode $modes {
    foreach corner $corners {
        foreach aging {1 0} {
            set results($mode,$corner,$aging) [read_result $grade_dir/${mode}_${corner}_aging$aging.txt $result_keys]
        }
    }
}
set layers [read_result $layers_file total]
set databases [lsort -unique [lmap key [array names results] {dict get $results($key) database}]]
set spefs [lsort -unique [lmap key [array names results] {dict get $results($key) parasitics}]]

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

set slack_rows {}
foreach mode $modes {
    foreach corner $corners {
        set with $results($mode,$corner,1)
        set without $results($mode,$corner,0)
        dict for {clock figures} [dict get $with clocks] {
            set clock_without [expr {[dict exists $without clocks $clock] ? [ps [lindex [dict get $without clocks $clock] 0]] : "none"}]
            lappend slack_rows [list $mode [dict get $with check] $corner $clock \
                [ps [lindex $figures 0]] $clock_without "``[lindex $figures 2]``"]
        }
        lappend slack_rows [list $mode [dict get $with check] $corner "total negative" \
            [ps [dict get $with total_negative_slack]] [ps [dict get $without total_negative_slack]] ""]
    }
}

set slew_rows {}
foreach mode $modes {
    foreach corner $corners {
        set with $results($mode,$corner,1)
        foreach {kind limit} {data 120 clock 70} {
            lassign [dict get $with ${kind}_slew] slew pin
            lappend slew_rows [list $mode $corner $kind [ps $slew] $limit [dict get $with ${kind}_slew_over] "``$pin``"]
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
puts $report "Written by scripts/grade_report.tcl. Setup is timed at SS and hold at FF, in each mode, with the grade set-up"
puts $report "of the constraints. Slack without aging leaves out only the 4% aging derate (GRADE_AGING=0). Times are in ps."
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
puts $report [table {mode corner pins "worst (ps)" "limit (ps)" "pins over" "worst pin"} $slew_rows]
puts $report "Clock wire above the leaves"
puts $report "---------------------------"
puts $report ""
puts $report "Wire of the clock nets that drive clock buffers or gates, on layers below M6, apart from pin access and via"
puts $report "stacks, in um. The specification's figure is zero."
puts $report ""
puts $report [table {layer "wire (um)"} $layer_rows]
close $report
puts "grade report written to $report_file"
