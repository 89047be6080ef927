source flow/setup.tcl
source scripts/timing_session.tcl
open_timing_session

# the typical-only macros' 50 ps checks with the grade set-up, at every corner
set expected [dict create setup 57.2 hold 55.0]
set tolerance 0.05

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}

set label "$mode $corner"
set failures 0
if {![llength $macros]} {
    puts "FAIL  $label: no macro in $database"
    incr failures
}
foreach macro $macros {
    set pins [get_pins -quiet $macro/* -filter "direction == input"]
    foreach {check delay} {setup max hold min} {
        sta::redirect_string_begin
        report_checks -path_delay $delay -to $pins -format full -digits 2 -group_path_count 1
        set report [sta::redirect_string_end]
        if {![regexp -line "^\\s*(-?\[0-9.\]+)\\s+(-?\[0-9.\]+)\\s+library $check time\\s*$" $report -> time]} {
            puts "FAIL  $label: no $check check read at the inputs of $macro"
            incr failures
            continue
        }
        set time [expr {abs($time)}]
        set endpoint ""
        regexp {[v^] (\S+) \([^)]*\)\n\s+\S+\s+data arrival time} $report -> endpoint
        set figure [dict get $expected $check]
        if {abs($time - $figure) > $tolerance} {
            puts [format "FAIL  %s: %s time %.2f ps at %s, against %.1f ps" $label $check $time $endpoint $figure]
            incr failures
        } else {
            puts [format "%-6s %.2f ps at %s" $check $time $endpoint]
        }
    }
}
if {$failures} {
    exit 1
}
puts "pass  $label: setup [dict get $expected setup] ps and hold [dict get $expected hold] ps at the inputs of [llength $macros] macros"
