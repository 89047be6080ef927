# Writes the [power] sources of the sign-off configuration: the bumps of the specification's power grid
# section, each a 16 um pad, feed the M9 straps of their net that lie under the pad at points 2.5 um apart
# along the strap.
source flow/setup.tcl
read_db $build_dir/pdn/$design.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set bump_columns {23.9 63.9 103.9}
set bump_rows {22.3 62.3 102.3 142.3 182.3}
set pad_half 8.0
set point_offsets {-7.5 -5.0 -2.5 0.0 2.5 5.0 7.5}

# M9 straps of each net, as x centre and y extent
foreach net_name {VDD VSS} {
    set straps($net_name) {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            set half_width [expr {([$box xMax] - [$box xMin]) / 2.0 / $dbu}]
            lappend straps($net_name) [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] $half_width \
                [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
    }
}

set result [open $build_dir/pdn/bump_sources.toml w]
foreach net_name {VDD VSS} {
    set points {}
    for {set row 0} {$row < [llength $bump_rows]} {incr row} {
        for {set column 0} {$column < [llength $bump_columns]} {incr column} {
            set bump_net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
            if {$bump_net ne $net_name} {
                continue
            }
            set bump_x [lindex $bump_columns $column]
            set bump_y [lindex $bump_rows $row]
            foreach strap [lsort -real -index 0 -unique $straps($net_name)] {
                lassign $strap x half_width y_min y_max
                if {abs($x - $bump_x) + $half_width > $pad_half} {
                    continue
                }
                set strap_points {}
                foreach offset $point_offsets {
                    set y [expr {$bump_y + $offset}]
                    if {$y > $y_min && $y < $y_max} {
                        lappend strap_points [format {["M9", %.2f, %.2f]} $x $y]
                    }
                }
                lappend points [join $strap_points {, }]
            }
        }
    }
    puts $result "sources.$net_name = \[\n    [join $points ",\n    "]\n\]"
}
close $result
