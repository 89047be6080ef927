source flow/setup.tcl
source scripts/timing_session.tcl
set aging [expr {[info exists ::env(GRADE_AGING)] ? $::env(GRADE_AGING) : 1}]
set grade_dir [expr {[info exists ::env(GRADE_DIR)] ? $::env(GRADE_DIR) : "$build_dir/grade"}]
set result_file $grade_dir/${mode}_${corner}_aging$aging.txt
file delete $result_file
open_timing_session

set data_slew_limit 120.0
set clock_slew_limit 70.0

# setup at the slow corner, hold at the fast one
set path_delay [expr {$corner eq "FF" ? "min" : "max"}]
set result [dict create mode $mode corner $corner aging $aging check [expr {$path_delay eq "max" ? "setup" : "hold"}] \
    database $database parasitics $parasitics]
dict set result worst_slack [sta::worst_slack -$path_delay]
dict set result total_negative_slack [sta::total_negative_slack -$path_delay]
set clock_slacks [dict create]
foreach path_end [find_timing_paths -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1] {
    # paths that only a set_max_delay constrains have no capturing clock
    set capture [get_property $path_end endpoint_clock]
    set clock [expr {$capture eq "NULL" ? "set_max_delay" : [get_name $capture]}]
    dict set clock_slacks $clock [list [get_property $path_end slack] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
dict set result clocks $clock_slacks

# worst transition on the clock network and on everything else
lassign [clock_network] clock_pins clock_nets
set clock_names [dict create]
foreach pin $clock_pins {
    dict set clock_names [get_full_name $pin] 1
}
set worst [dict create data {0.0 -} clock {0.0 -}]
set over [dict create data 0 clock 0]
foreach pin [concat [get_ports *] [get_pins */*]] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} continue
    set kind [expr {[dict exists $clock_names [get_full_name $pin]] ? "clock" : "data"}]
    if {$slew > [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $slew [get_full_name $pin]]
    }
    if {$slew > [expr {$kind eq "clock" ? $clock_slew_limit : $data_slew_limit}]} {
        dict incr over $kind
    }
}
dict set result data_slew [dict get $worst data]
dict set result clock_slew [dict get $worst clock]
dict set result data_slew_over [dict get $over data]
dict set result clock_slew_over [dict get $over clock]

file mkdir $grade_dir
set file [open $result_file w]
dict for {key value} $result {
    puts $file [list $key $value]
}
close $file
puts "grade timing $mode $corner aging $aging: [dict get $result check] worst slack [format %.1f [dict get $result worst_slack]] ps, written to $result_file"
