source flow/setup.tcl
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/final/$design.odb"}]
set lef_file $::env(LEF)
source scripts/check_result.tcl

# The abstract is read beside the block, as a master of its own library.
read_db $database
if {![file exists $lef_file]} {
    puts "FAIL  no abstract $lef_file"
    exit 1
}
read_lef $lef_file
set block [ord::get_db_block]
set master NULL
foreach library [[ord::get_db] getLibs] {
    if {[$library findMaster $design] ne "NULL"} {
        set master [$library findMaster $design]
    }
}
if {$master eq "NULL"} {
    puts "FAIL  $lef_file has no macro $design"
    exit 1
}

# The edge of a pin is the side of the outline that one of its shapes touches, "inside" where none does.
proc pin_edge {boxes x0 y0 x1 y1} {
    set edges {}
    foreach box $boxes {
        if {[$box xMin] == $x0} { lappend edges west }
        if {[$box xMax] == $x1} { lappend edges east }
        if {[$box yMin] == $y0} { lappend edges south }
        if {[$box yMax] == $y1} { lappend edges north }
    }
    return [expr {[llength $edges] ? [lsort -unique $edges] : "inside"}]
}
proc box_layers {boxes} {
    return [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
}

# pins of the final database
set die [$block getDieArea]
set block_pins [dict create]
foreach bterm [$block getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    dict set block_pins [$bterm getName] [list [pin_edge $boxes [$die xMin] [$die yMin] [$die xMax] [$die yMax]] [box_layers $boxes]]
}

# pins of the abstract
set lef_pins [dict create]
foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
    }
    dict set lef_pins [$mterm getName] [list [pin_edge $boxes 0 0 [$master getWidth] [$master getHeight]] [box_layers $boxes]]
}

check [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] \
    "abstract size [$master getWidth] x [$master getHeight], die [$die dx] x [$die dy] (database units)"

set missing {}
set extra {}
set wrong_edge {}
set wrong_layer {}
dict for {name placement} $block_pins {
    if {![dict exists $lef_pins $name]} {
        lappend missing $name
        continue
    }
    lassign $placement edge layers
    lassign [dict get $lef_pins $name] lef_edge lef_layers
    if {$lef_edge ne $edge} {
        lappend wrong_edge "$name $lef_edge, placed $edge"
    }
    if {$lef_layers ne $layers} {
        lappend wrong_layer "$name $lef_layers, placed $layers"
    }
}
dict for {name placement} $lef_pins {
    if {![dict exists $block_pins $name]} {
        lappend extra $name
    }
}
check [expr {![llength $missing]}] "[llength $missing] of [dict size $block_pins] pins missing from the abstract [lrange $missing 0 4]"
check [expr {![llength $extra]}] "[llength $extra] pins of the abstract not in the database [lrange $extra 0 4]"
check [expr {![llength $wrong_edge]}] "[llength $wrong_edge] pins on another edge than placed [lrange $wrong_edge 0 4]"
check [expr {![llength $wrong_layer]}] "[llength $wrong_layer] pins on another layer than placed [lrange $wrong_layer 0 4]"

# The block uses its signal layers and every layer of its supply wiring, and each needs an obstruction.
set tech [[ord::get_db] getTech]
set used_layers {}
for {set level [[$tech findLayer $signal_layer_min] getRoutingLevel]} {$level <= [[$tech findLayer $signal_layer_max] getRoutingLevel]} {incr level} {
    lappend used_layers [[$tech findRoutingLayer $level] getName]
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL"} {
                lappend used_layers [[$box getTechLayer] getName]
            }
        }
    }
}
set used_layers [lsort -unique $used_layers]
set obstructed [box_layers [$master getObstructions]]
set unobstructed [lmap layer $used_layers {expr {$layer in $obstructed ? [continue] : $layer}}]
check [expr {![llength $unobstructed]}] "obstructions on [join $obstructed {, }], the block uses [join $used_layers {, }]"

puts "check_view_lef: $failures failed"
exit [expr {$failures > 0}]
