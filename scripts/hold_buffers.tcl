source flow/setup.tcl
source scripts/timing_session.tcl
if {![info exists ::env(CORNER)]} {
    set corner FF
}
open_timing_session
set block [ord::get_db_block]

# the resizer names its hold buffers holdN, the ECO stage its reset synchronizer buffers reset_holdN
set hold_buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^(reset_)?hold[0-9]+$} [$inst getName]]} {
        lappend hold_buffers $inst
    }
}
if {[llength $hold_buffers] == 0} {
    puts "FAIL  no hold buffers in $database"
    exit 1
}

set west_edge [[$block getDieArea] xMin]
set west_band [expr {20 * [$block getDbUnitsPerMicron]}]

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Loads reached from a net through buffers of any kind, since later repairs put input and wire buffers
# between some hold buffers and their loads. Returns pin names, ports included.
proc loads_through_buffers {net} {
    set loads {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[is_buffer [$iterm getInst]]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            } else {
                lappend loads [pin_name $iterm]
            }
        }
        foreach bterm [$net getBTerms] {
            lappend loads [$bterm getName]
        }
    }
    return $loads
}

# driver of a net behind buffers: an iterm, or the name of a port
proc driver_through_buffers {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set bterms [$net getBTerms]
            return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : ""}]
        }
        if {![is_buffer [$driver getInst]]} {
            return $driver
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# clock group of a register: the clock gate it sits behind, or free
proc clock_group {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return free
        }
        set cell [$driver getInst]
        if {[string match ICG* [[$cell getMaster] getName]]} {
            return [$cell getName]
        }
        set input [$cell findITerm A]
        if {$input eq "NULL"} {
            return free
        }
        set net [$input getNet]
    }
}

proc port_class {port} {
    regsub {\[[0-9]+\]$} $port {} bus
    if {[string match s_row_* $bus]} {
        return "row input ports"
    }
    if {[string match s_page_* $bus]} {
        return "page input ports"
    }
    return "other input port $bus"
}

proc scan_class {launch capture} {
    set launch_group [clock_group $launch]
    set capture_group [clock_group $capture]
    if {$launch_group eq "free" && $capture_group eq "free"} {
        return "scan shift, free tree"
    }
    if {$launch_group eq $capture_group} {
        return "scan shift, same clock gate"
    }
    if {$launch_group eq "free" || $capture_group eq "free"} {
        return "scan shift, clock gate and free tree"
    }
    return "scan shift, different clock gates"
}

# Worst hold path through a load: to it where it is an endpoint, through it where it is not. The figures are
# copied out, because the timer frees its path ends at the next search.
proc hold_path {pin} {
    global block
    if {[$block findBTerm $pin] ne "NULL"} {
        set ends [find_timing_paths -path_delay min -to [get_ports $pin] -group_path_count 1]
    } else {
        set iterm [$block findITerm $pin]
        set endpoint [expr {[[$iterm getMTerm] getName] in {D SI} || [[[$iterm getInst] getMaster] isBlock]}]
        set ends [find_timing_paths -path_delay min [expr {$endpoint ? "-to" : "-through"}] [get_pins $pin] \
            -group_path_count 1]
    }
    if {[llength $ends] == 0} {
        return {}
    }
    set end [lindex $ends 0]
    return [dict create slack [$end slack] start [get_full_name [get_property $end startpoint]] \
        end [get_full_name [get_property $end endpoint]] capture [expr {[$end target_clk_delay] * 1e12}] \
        required [expr {[$end data_required_time] * 1e12}]]
}

# Each buffer is put into one class by the tightest hold path through its loads. A buffer on a path that the
# functional mode does not time (the reset ports) is placed by the port that drives it.
set classes [dict create]
set untimed {}
set unclassified {}
set shared 0
set path_cache [dict create]
foreach buffer $hold_buffers {
    set worst ""
    set reaches_scan_input 0
    foreach load [loads_through_buffers [[$buffer findITerm Y] getNet]] {
        if {![dict exists $path_cache $load]} {
            dict set path_cache $load [hold_path $load]
        }
        set path [dict get $path_cache $load]
        if {[dict size $path] && ($worst eq "" || [dict get $path slack] < [dict get $worst slack])} {
            set worst $path
        }
        if {[string match */SI $load]} {
            set reaches_scan_input 1
        }
    }
    if {$worst eq ""} {
        set driver [driver_through_buffers [[$buffer findITerm A] getNet]]
        if {$driver ne "" && [$block findBTerm $driver] ne "NULL"} {
            set class [port_class $driver]
            lappend untimed [$buffer getName]
        } else {
            lappend unclassified [$buffer getName]
            continue
        }
    } else {
        set start [dict get $worst start]
        set end_pin [dict get $worst end]
        if {[$block findBTerm $start] ne "NULL"} {
            set class [port_class $start]
        } elseif {[$block findBTerm $end_pin] ne "NULL"} {
            set class "register to output port"
        } else {
            set capture_iterm [$block findITerm $end_pin]
            set capture [$capture_iterm getInst]
            set launch [[$block findITerm $start] getInst]
            if {[[$capture getMaster] isBlock]} {
                set class "SRAM inputs"
            } elseif {[[$capture_iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$capture getMaster] getName]]} {
                set class [scan_class $launch $capture]
            } else {
                set class "register to register"
            }
        }
    }
    if {$reaches_scan_input && ![string match "scan shift*" $class]} {
        incr shared
    }
    set box [$buffer getBBox]
    set west [expr {([$box xMin] + [$box xMax]) / 2 - $west_edge < $west_band}]
    if {![dict exists $classes $class]} {
        dict set classes $class {0 0}
    }
    lassign [dict get $classes $class] count west_count
    dict set classes $class [list [incr count] [incr west_count $west]]
}

# Scan hops, traced from every scan input back through buffers to the register that drives it. A hop is late
# where the capture clock follows the launch clock by more than the hold requirement as timed (library hold
# time and uncertainty, less the reconvergence credit).
set hop_kinds [dict create]
set requirements {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set scan_input [$inst findITerm SI]
    set net [$scan_input getNet]
    if {$net eq "NULL"} {
        continue
    }
    set driver [driver_through_buffers $net]
    if {$driver eq "" || [$block findBTerm $driver] ne "NULL" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set launch [$driver getInst]
    set kind [scan_class $launch $inst]

    set buffers 0
    set hop_driver [$net getFirstOutput]
    while {[is_buffer [$hop_driver getInst]]} {
        if {[regexp {^(reset_)?hold[0-9]+$} [[$hop_driver getInst] getName]]} {
            incr buffers
        }
        set hop_driver [[[[$hop_driver getInst] findITerm A] getNet] getFirstOutput]
    }

    set path [hold_path [pin_name $scan_input]]
    if {[dict size $path] == 0} {
        puts "FAIL  no hold path to [pin_name $scan_input]"
        exit 1
    }
    set capture_arrival [dict get $path capture]
    set launch_arrival [get_property [get_pins [$launch getName]/CLK] arrival_min_rise]
    set requirement [expr {[dict get $path required] - $capture_arrival}]
    lappend requirements $requirement
    set late [expr {$capture_arrival - $launch_arrival > $requirement}]
    if {![dict exists $hop_kinds $kind]} {
        dict set hop_kinds $kind {0 0 0 0 0}
    }
    lassign [dict get $hop_kinds $kind] hops buffered_hops hop_buffers late_hops late_buffers
    dict set hop_kinds $kind [list [incr hops] [incr buffered_hops [expr {$buffers > 0}]] \
        [incr hop_buffers $buffers] [incr late_hops $late] [incr late_buffers [expr {$late * $buffers}]]]
}

set class_order {
    "row input ports" "page input ports" "other input port *" "scan shift, different clock gates"
    "scan shift, clock gate and free tree" "scan shift, same clock gate" "scan shift, free tree" "SRAM inputs"
    "register to register" "register to output port"
}
set masters [dict create]
foreach buffer $hold_buffers {
    dict incr masters [[$buffer getMaster] getName]
}
puts "hold buffers: [llength $hold_buffers] in $database ([join [lmap {name count} $masters {list $count $name}] {, }]),\
    hold paths at $corner in $mode"
puts [format "%-40s %8s %11s" class buffers "west 20 um"]
set total 0
set total_west 0
foreach pattern $class_order {
    foreach class [lsort [dict keys $classes $pattern]] {
        lassign [dict get $classes $class] count west_count
        puts [format "%-40s %8d %11d" $class $count $west_count]
        incr total $count
        incr total_west $west_count
    }
}
puts [format "%-40s %8d %11d" total $total $total_west]
if {[llength $untimed]} {
    puts "note  [llength $untimed] buffers on paths without a hold check at $corner in $mode, placed by their port: $untimed"
}
if {$shared} {
    puts "note  $shared buffers also reach a scan input, but their tightest path is a functional one"
}

puts [format "%-40s %8s %9s %8s %10s %13s" "scan hop" hops buffered buffers "late hops" "late buffers"]
foreach pattern [lsearch -all -inline $class_order "scan shift*"] {
    if {[dict exists $hop_kinds $pattern]} {
        puts [format "%-40s %8d %9d %8d %10d %13d" $pattern {*}[dict get $hop_kinds $pattern]]
    }
}
if {[llength $requirements]} {
    puts [format "note  hold requirement %.1f to %.1f ps" [tcl::mathfunc::min {*}$requirements] \
        [tcl::mathfunc::max {*}$requirements]]
}

set failures 0
if {[llength $unclassified]} {
    puts "FAIL  [llength $unclassified] hold buffers on no timed path and behind no port: [lrange $unclassified 0 4]"
    incr failures
}
if {$total != [llength $hold_buffers]} {
    puts "FAIL  the classes hold $total of [llength $hold_buffers] hold buffers"
    incr failures
}
if {[dict size $hop_kinds] == 0} {
    puts "FAIL  no scan hop traced in $database"
    incr failures
}
if {$failures} {
    exit 1
}
puts "pass  [llength $hold_buffers] hold buffers classified, $total_west of them within 20 um of the west edge"
