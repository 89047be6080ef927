source flow/setup.tcl
source scripts/timing_session.tcl
open_timing_session

# the specification's transition limit on clocks, in ps
set clock_slew_limit 70.0

lassign [clock_network] pins nets
set over {}
set untimed {}
set worst_slew 0.0
set worst_pin ""
foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew <= 0.0} {
        lappend untimed [get_full_name $pin]
        continue
    }
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > $clock_slew_limit} {
        lappend over [list [get_full_name $pin] $slew]
    }
}

set label "$mode $corner"
puts "$label: [llength $pins] clock pins on [dict size $nets] nets, worst slew [format %.1f $worst_slew] ps at $worst_pin"
foreach item [lsort -real -decreasing -index 1 $over] {
    puts [format "over  %-60s %7.1f ps" {*}$item]
}
set failures 0
if {[dict size $nets] == 0} {
    puts "FAIL  $label: no clock network found from the clocks of $sdc"
    incr failures
}
if {[llength $untimed]} {
    puts "FAIL  $label: [llength $untimed] clock pins have no slew, among them [lrange $untimed 0 4]"
    incr failures
}
if {[llength $over]} {
    puts "FAIL  $label: [llength $over] clock pins over $clock_slew_limit ps"
    incr failures
}
if {$failures} {
    exit 1
}
puts "pass  $label: every clock pin within $clock_slew_limit ps"
