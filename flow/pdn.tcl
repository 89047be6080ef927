source flow/setup.tcl
set stage_dir $build_dir/pdn
file mkdir $stage_dir
set_thread_count $thread_count
read_db $build_dir/floorplan/$design.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails on M1 and M2, straps on M5 to M7, mesh on M8 and M9 with the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Straps on M5 every 2.7 um and an M8 and M9 mesh at 4.0 um keep the static drop at the bus stages' strips,
# the densest load, within its limit when the grid is fed only at the bumps. At 5.4 um and 10.8 um the strips
# dropped 2.5% in an estimate (runs/017).
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch \
    -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# The M7 straps also cross the bus band, whose pins take every other track, so that the bus stages in their
# strips are fed from M8 directly. With the band left free of M7 the stages drew their current through the M6
# straps alone (3.8% of drop).
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 4.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 4.0 -offset 2.0

# Vias above M6 are spread to the deck's cut spacing (45 nm on V6 and V7, 57 nm on V8), which pdngen's
# default arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The macros' M4 rails join the M5 straps that cross them.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_names -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Resistance on M8 and M9, which the platform leaves at zero and the drop analysis needs.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-01

# every supply pin on its net, and each net one connected grid
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected} {
    error "$unconnected supply pins on no net"
}
# M4 to M5 vias on each macro's rails, the macro's tie to the grid (see the floorplan's state macros)
set report [open $stage_dir/macro_vias.rpt w]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set line [format "%-40s" [$inst getName]]
    foreach net_name {VDD VSS} {
        set count 0
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} {
                    continue
                }
                set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                if {[[$via getBottomLayer] getName] ne "M4"} {
                    continue
                }
                set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
                set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
                if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                    incr count
                }
            }
        }
        append line [format " %s %4d" $net_name $count]
    }
    puts $report $line
}
close $report
check_power_grid -net VDD -error_file $stage_dir/VDD.rpt
check_power_grid -net VSS -error_file $stage_dir/VSS.rpt

write_db $stage_dir/$design.odb
