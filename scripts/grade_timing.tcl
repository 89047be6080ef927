source flow/setup.tcl
source scripts/timing_session.tcl
set aging [expr {[info exists ::env(GRADE_AGING)] ? $::env(GRADE_AGING) : 1}]
set grade_dir [expr {[info exists ::env(GRADE_DIR)] ? $::env(GRADE_DIR) : "$build_dir/grade"}]
set result_file $grade_dir/${mode}_${corner}_aging$aging.txt
file delete $result_file
open_timing_session

set data_slew_limit 120.0
set clock_slew_limit 70.0

# The macros have a typical view only, which every corner reads, so a figure that rests on one is an estimate.
set macro_cells {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $macro_names [[$inst getMaster] getName]] >= 0} {
        lappend macro_cells [get_cells [$inst getName]]
    }
}

proc on_macro {pin} {
    if {[get_property $pin is_port]} {
        return 0
    }
    set cell [get_cells -quiet -of_objects $pin]
    return [expr {[lsearch -exact $::macro_names [get_property $cell ref_name]] >= 0}]
}

proc path_figures {path_end} {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    return [list [get_property $path_end slack] [get_full_name $start] [get_full_name $end] \
        [expr {[on_macro $start] || [on_macro $end]}]]
}

# worst path of each clock, and the worst path that starts or ends at a macro
proc check_figures {path_delay} {
    set figures [dict create worst_slack [sta::worst_slack -$path_delay] \
        total_negative_slack [sta::total_negative_slack -$path_delay]]
    set clock_paths [dict create]
    foreach path_end [find_timing_paths -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1] {
        # paths that only a set_max_delay constrains have no capturing clock
        set capture [get_property $path_end endpoint_clock]
        set clock [expr {$capture eq "NULL" ? "set_max_delay" : [get_name $capture]}]
        dict set clock_paths $clock [path_figures $path_end]
    }
    dict set figures clocks $clock_paths
    set macro_path {}
    if {[llength $::macro_cells]} {
        foreach direction {-from -to} {
            foreach path_end [find_timing_paths -path_delay $path_delay $direction $::macro_cells \
                -group_path_count 1 -endpoint_path_count 1] {
                set path [path_figures $path_end]
                if {![llength $macro_path] || [lindex $path 0] < [lindex $macro_path 0]} {
                    set macro_path $path
                }
            }
        }
    }
    dict set figures macro_path $macro_path
    return $figures
}

set result [dict create mode $mode corner $corner aging $aging database $database parasitics $parasitics \
    macro_count [llength $macro_cells]]
dict set result setup [check_figures max]
dict set result hold [check_figures min]

# worst transition on the clock network and on everything else
lassign [clock_network] clock_pins clock_nets
set clock_pin_set [dict create]
foreach pin $clock_pins {
    dict set clock_pin_set $pin 1
}
set worst [dict create data {0.0 -} clock {0.0 -}]
set over [dict create data 0 clock 0]
# A port object gives another slew than its pin, which is what the clock network and the clock-slew check read.
set pins {}
foreach port [get_ports *] {
    lappend pins [[sta::top_instance] find_pin [get_full_name $port]]
}
lappend pins {*}[get_pins */*]
foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} continue
    set kind [expr {[dict exists $clock_pin_set $pin] ? "clock" : "data"}]
    if {$slew > [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $slew $pin]
    }
    if {$slew > [expr {$kind eq "clock" ? $clock_slew_limit : $data_slew_limit}]} {
        dict incr over $kind
    }
}

# A slew rests on a macro's view when a macro pin drives or loads the pin's net.
foreach kind {data clock} {
    lassign [dict get $worst $kind] slew pin
    set estimate 0
    set name -
    if {$pin ne "-"} {
        set name [get_full_name $pin]
        set net_pins [list $pin]
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && $net ne "NULL" && ![get_property $pin is_port]} {
            lappend net_pins {*}[get_pins -quiet -of_objects $net]
        }
        foreach net_pin $net_pins {
            if {[on_macro $net_pin]} {
                set estimate 1
            }
        }
    }
    dict set result ${kind}_slew [list $slew $name $estimate]
    dict set result ${kind}_slew_over [dict get $over $kind]
}

file mkdir $grade_dir
set file [open $result_file w]
dict for {key value} $result {
    puts $file [list $key $value]
}
close $file
puts [format "grade timing %s %s aging %s: setup %.1f ps, hold %.1f ps, written to %s" $mode $corner $aging \
    [dict get $result setup worst_slack] [dict get $result hold worst_slack] $result_file]
