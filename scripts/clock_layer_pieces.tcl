# Where the clock wire that check_clock_layers.tcl counts below M6 lies: every counted piece with its layer,
# length, the nearest pin of its net and the supply straps beside it, in three classes:
#   pin_access   within 3 um of a pin of its net: the path from a buffer's pin up to M6 stepped sideways
#   under_strap  a vertical piece farther from every pin and within 0.3 um of an M7 supply strap, so that the
#                vertical run could not take M7 there
#   other        the rest
# It applies the check's own rule (below M6, longer than 1 um, or longer than 2 um where it touches a pin) and
# fails unless its total equals the check's result file. OpenROAD only.
source flow/setup.tcl

foreach name {DATABASE NETS_RESULT LAYERS_RESULT PIECES_RESULT} {
    if {![info exists ::env($name)]} {
        puts "FAIL  $name is not set"
        exit 1
    }
}
foreach name {DATABASE NETS_RESULT LAYERS_RESULT} {
    if {![file exists $::env($name)]} {
        puts "FAIL  $name $::env($name) does not exist"
        exit 1
    }
}
read_db $::env(DATABASE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set lowest_clock_level [[$tech findLayer M6] getRoutingLevel]
set pin_access_um 2.0
set stub_um 1.0
set near_pin_um 3.0
set strap_margin_um 0.3

# the check's total
set check_total ""
set result [open $::env(LAYERS_RESULT)]
foreach line [split [read $result] \n] {
    if {[lindex $line 0] eq "total"} {
        set check_total [lindex $line 1]
    }
}
close $result
if {$check_total eq ""} {
    puts "FAIL  $::env(LAYERS_RESULT) has no total line"
    exit 1
}

# M7 supply straps as x ranges with their y ranges
set straps {}
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M7"} continue
            lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
if {![llength $straps]} {
    puts "note  no M7 supply strap in $::env(DATABASE), so no piece is classed under_strap"
}

proc box_distance {x0 y0 x1 y1 box} {
    lassign $box bx0 by0 bx1 by1
    set dx [expr {max(0, max($bx0 - $x1, $x0 - $bx1))}]
    set dy [expr {max(0, max($by0 - $y1, $y0 - $by1))}]
    return [expr {hypot($dx, $dy)}]
}

set names_file [open $::env(NETS_RESULT)]
set names [split [string trim [read $names_file]] \n]
close $names_file

set pieces {}
set unfound {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        lappend unfound $name
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set pins {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend pins [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
            [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend pins [list [$bterm getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set layer [$shape getTechLayer]
            if {[$shape isVia] || $layer eq "NULL" || [$layer getRoutingLevel] >= $lowest_clock_level} continue
            set length [expr {[$shape getLength] / double($dbu)}]
            set x0 [$shape xMin]
            set y0 [$shape yMin]
            set x1 [$shape xMax]
            set y1 [$shape yMax]
            set nearest_um 1e9
            set nearest_pin ""
            foreach pin $pins {
                set distance [expr {[box_distance $x0 $y0 $x1 $y1 [lindex $pin 1]] / double($dbu)}]
                if {$distance < $nearest_um} {
                    set nearest_um $distance
                    set nearest_pin [lindex $pin 0]
                }
            }
            if {$length <= $stub_um || ($length <= $pin_access_um && $nearest_um == 0)} continue
            set strap_um 1e9
            foreach strap $straps {
                set strap_um [expr {min($strap_um, [box_distance $x0 $y0 $x1 $y1 $strap] / double($dbu))}]
            }
            if {$nearest_um <= $near_pin_um} {
                set class pin_access
            } elseif {$strap_um <= $strap_margin_um && $y1 - $y0 > $x1 - $x0} {
                set class under_strap
            } else {
                set class other
            }
            lappend pieces [list $class [$layer getName] $length $name $nearest_pin $nearest_um $strap_um \
                [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
        }
    }
}

set total 0.0
set by_class [dict create pin_access {0 0.0} under_strap {0 0.0} other {0 0.0}]
set by_layer [dict create]
foreach piece $pieces {
    lassign $piece class layer_name length
    set total [expr {$total + $length}]
    lassign [dict get $by_class $class] count sum
    dict set by_class $class [list [incr count] [expr {$sum + $length}]]
    dict set by_layer "$class $layer_name" [expr {([dict exists $by_layer "$class $layer_name"] ? [dict get $by_layer "$class $layer_name"] : 0.0) + $length}]
}

set out [open $::env(PIECES_RESULT) w]
puts $out "# clock wire above the leaves below M6, piece by piece (scripts/clock_layer_pieces.tcl)"
puts $out [format "%-12s %6s %10s" class pieces um]
dict for {class figures} $by_class {
    puts $out [format "%-12s %6d %10.3f" $class {*}$figures]
}
puts $out [format "%-12s %6d %10.3f" total [llength $pieces] $total]
puts $out ""
puts $out [format "%-12s %-6s %10s" class layer um]
foreach key [lsort [dict keys $by_layer]] {
    puts $out [format "%-12s %-6s %10.3f" {*}$key [dict get $by_layer $key]]
}
puts $out ""
puts $out [format "%-12s %-5s %7s %9s %9s  %-26s %s" class layer um pin_um strap_um "box (um)" "net, nearest pin"]
foreach piece [lsort -real -decreasing -index 2 $pieces] {
    lassign $piece class layer_name length name pin pin_um strap_um x0 y0 x1 y1
    puts $out [format "%-12s %-5s %7.3f %9.2f %9.2f  %-26s %s %s" $class $layer_name $length $pin_um $strap_um \
        [format "%.2f %.2f %.2f %.2f" $x0 $y0 $x1 $y1] $name $pin]
}
close $out

set failures 0
if {[llength $unfound]} {
    puts "FAIL  [llength $unfound] nets of $::env(NETS_RESULT) are not in the database, among them [lrange $unfound 0 4]"
    incr failures
}
if {abs($total - $check_total) > 0.01} {
    puts "FAIL  the pieces add up to [format %.3f $total] um, the check's result to $check_total um"
    incr failures
}
if {$failures} {
    exit 1
}
dict for {class figures} $by_class {
    puts [format "%-12s %6d pieces %10.3f um" $class {*}$figures]
}
puts "pieces written to $::env(PIECES_RESULT): [llength $pieces] pieces, [format %.3f $total] um as the check counts"
