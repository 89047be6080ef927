source flow/setup.tcl
source scripts/timing_session.tcl
set parasitics none
set result_file [expr {[info exists ::env(RESULT)] ? $::env(RESULT) : "$scratch_dir/clock_layers.txt"}]
set nets_file [expr {[info exists ::env(NETS_RESULT)] ? $::env(NETS_RESULT) : "$scratch_dir/clock_nets_above_leaves.txt"}]
open_timing_session

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set lowest_clock_level [[$tech findLayer M6] getRoutingLevel]

# A segment below M6 is pin access when it touches one of the net's pins and is at most 2 um long. Any other
# segment up to 1 um is part of a via stack or a jog between vias. Both are allowed, and the rest is counted.
set pin_access_um 2.0
set stub_um 1.0

proc touches {box pin_boxes} {
    foreach pin $pin_boxes {
        lassign $pin x0 y0 x1 y1
        if {[$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0} {
            return 1
        }
    }
    return 0
}

# nets above the leaves: those that drive clock buffers, inverters or gates
lassign [clock_network] pins nets
set upper_nets {}
dict for {name loads} $nets {
    if {[lindex $loads 0] > 0} {
        lappend upper_nets $name
    }
}

set counted [dict create]
set allowed [dict create]
for {set level 1} {$level < $lowest_clock_level} {incr level} {
    set layer_name [[$tech findRoutingLayer $level] getName]
    dict set counted $layer_name 0.0
    dict set allowed $layer_name 0.0
}
set net_lengths {}
set database_names {}
set unrouted {}
set unfound {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
# The timer and the database write brackets inside hierarchical names with and without escapes.
foreach name $upper_nets {
    set net [$block findNet $name]
    foreach spelling [list [string map {\\ {}} $name] [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]] {
        if {$net eq "NULL"} {
            set net [$block findNet $spelling]
        }
    }
    if {$net eq "NULL"} {
        lappend unfound $name
        continue
    }
    lappend database_names [$net getName]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend unrouted $name
        continue
    }
    set pin_boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set net_length 0.0
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set layer [$shape getTechLayer]
            if {[$shape isVia] || $layer eq "NULL" || [$layer getRoutingLevel] >= $lowest_clock_level} continue
            set length [expr {[$shape getLength] / double($dbu)}]
            if {$length <= $stub_um || ($length <= $pin_access_um && [touches $shape $pin_boxes])} {
                dict set allowed [$layer getName] [expr {[dict get $allowed [$layer getName]] + $length}]
            } else {
                dict set counted [$layer getName] [expr {[dict get $counted [$layer getName]] + $length}]
                set net_length [expr {$net_length + $length}]
            }
        }
    }
    if {$net_length > 0} {
        lappend net_lengths [list $name $net_length]
    }
}
set total [tcl::mathop::+ {*}[dict values $counted]]

puts "[llength $upper_nets] clock nets above the leaves, of [dict size $nets] clock nets"
puts [format "%-6s %12s %16s" layer counted_um "pin access, vias"]
dict for {layer_name length} $counted {
    puts [format "%-6s %12.3f %16.3f" $layer_name $length [dict get $allowed $layer_name]]
}
puts [format "%-6s %12.3f" total $total]
foreach item [lrange [lsort -real -decreasing -index 1 $net_lengths] 0 19] {
    puts [format "net   %-50s %10.3f um below M6" {*}$item]
}

file mkdir [file dirname $result_file]
set result [open $result_file w]
dict for {layer_name length} $counted {
    puts $result [format "%s %.3f" $layer_name $length]
}
puts $result [format "total %.3f" $total]
close $result

# net names as the database writes them, for the picture of these nets
set names [open $nets_file w]
foreach name [lsort $database_names] {
    puts $names $name
}
close $names

set failures 0
if {![llength $upper_nets]} {
    puts "FAIL  no clock net above the leaves was found from the clocks of $sdc"
    incr failures
}
if {[llength $unfound]} {
    puts "FAIL  [llength $unfound] clock nets of the timer are not in the database, among them [lrange $unfound 0 4]"
    incr failures
}
if {[llength $unrouted]} {
    puts "FAIL  [llength $unrouted] clock nets above the leaves have no routed wire, among them [lrange $unrouted 0 4]"
    incr failures
}
if {$total > 0} {
    puts "FAIL  [format %.3f $total] um of clock wire above the leaves lies below M6"
    incr failures
}
if {$failures} {
    exit 1
}
puts "pass  no clock wire above the leaves below M6, apart from pin access and via stacks"
