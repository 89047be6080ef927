source flow/setup.tcl
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set_thread_count $thread_count
read_db $build_dir/place/$design.odb
read_libraries SS
set failures 0

# every object that the SDC names exists
tee -quiet -variable messages "read_sdc constraints/$mode.sdc"
set unmatched [lsearch -all -inline -regexp [split $messages \n] {WARNING STA-|ERROR}]
if {[llength $unmatched]} {
    puts "CHECK FAIL: $mode SDC: [llength $unmatched] warnings while reading"
    puts [join $unmatched \n]
    incr failures
} else {
    puts "CHECK PASS: $mode SDC read without warnings"
}

# Every endpoint constrained and every register clocked, judged in the functional mode. OpenSTA passes no
# edge through a clock gate whose test enable is held at 1, so in shift it reads the gated registers as
# unclocked, which sign-off does not.
if {$mode ne "func"} {
    exit $failures
}
set_wire_parasitics
estimate_parasitics -placement
tee -quiet -variable messages {check_setup -verbose}
set findings [lsearch -all -inline -not -regexp [split [string trim $messages] \n] {^\s*$}]
if {[llength $findings]} {
    puts "CHECK FAIL: $mode check_setup: [llength $findings] lines"
    puts [join [lrange $findings 0 40] \n]
    incr failures
} else {
    puts "CHECK PASS: $mode check_setup clean"
}
tee -quiet -variable messages {report_checks -unconstrained -format end -group_path_count 1}
if {[regexp {unconstrained} $messages]} {
    puts "CHECK FAIL: $mode unconstrained paths"
    puts $messages
    incr failures
}

if {$failures} {
    exit 1
}
