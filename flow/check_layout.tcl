source flow/setup.tcl
set_thread_count $thread_count
read_db $build_dir/place/$design.odb
set block [ord::get_db_block]
set failures 0
proc check {passed message} {
    global failures
    if {$passed} {
        puts "CHECK PASS: $message"
    } else {
        puts "CHECK FAIL: $message"
        incr failures
    }
}

# legal placement
check [expr {![catch {check_placement -verbose} error]}] "check_placement"

# Macros lie inside the core on the placement grid (site width across, M4 pitch up), fixed, and apart.
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    check [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] "$name inside the core"
    check [expr {[$box xMin] % $site_width == 0 && [$box yMin] % 48 == 0}] "$name on the placement grid"
    check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed"
    check [expr {[[$inst getMaster] getName] in $macro_names}] "$name of a listed macro"
}
set overlaps 0
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin]) && min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])} {
            incr overlaps
        }
    }
}
check [expr {$overlaps == 0}] "no two macros overlap"

# every supply pin on its net, each net a connected grid with block pins
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
            incr unconnected
        }
    }
}
check [expr {$unconnected == 0}] "every supply pin connected ($unconnected open)"
foreach net {VDD VSS} {
    check [expr {![catch {check_power_grid -net $net} error]}] "check_power_grid $net"
    set pins 0
    foreach bterm [[$block findNet $net] getBTerms] {
        incr pins [llength [$bterm getBPins]]
    }
    check [expr {$pins > 0}] "$net has block pins"
}

if {$failures} {
    exit 1
}
