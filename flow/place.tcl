source flow/setup.tcl
set stage_dir $build_dir/place
file mkdir $stage_dir
set_thread_count $thread_count
read_db $build_dir/pdn/$design.odb
read_libraries SS
read_sdc $sdc_func
set_wire_parasitics
set_dont_use [concat $dont_use $repair_dont_use]

set block [ord::get_db_block]

# Scan flops: each DFFHQN is replaced by the SDFH of the same drive, under the same name, with its enable on
# scan_en. The scan inputs are joined into chains after global placement.
set scan_enable [$block findNet scan_en]
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> drive flavour]} {
        lappend flops $inst [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    }
}
foreach {inst scan_master} $flops {
    set name [$inst getName]
    set nets [lmap pin {CLK D QN} {[$inst findITerm $pin] getNet}]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach pin {CLK D QN} net $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
}
global_connect
puts "scan flops: [expr {[llength $flops] / 2}]"

# The crossing bus registers are placed by bit before the rest, each stage in a strip of rows at its own edge
# of the bus band, bit i under its pin, so that the long run between the stages is a straight M7 wire and no
# bus cell sits in the middle band. 11 rows put neighbours in a row 11 pin pitches (1.408 um) apart, just over
# the flop's width of 1.35 um. The flops are fixed there; fences, the usual means, crashed the timing-driven placer.
proc find_register {net direction unit} {
    set nets [list $net]
    for {set level 0} {$level < 4} {incr level} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal] == ($direction eq "forward")} {
                    continue
                }
                if {[string match SDFH* [[$inst getMaster] getName]]} {
                    if {[string match $unit.* [$inst getName]]} {
                        return $inst
                    }
                    continue
                }
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] == ($direction eq "forward") && [$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} {
                        lappend next [$other getNet]
                    }
                }
            }
        }
        set nets $next
    }
    error "no register of $unit within reach of [[lindex $nets 0] getName]"
}
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set strip_rows 11
set strip_flops {}
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set box [$inst getBBox]
        lappend taps [list [$box xMin] [$box xMax] [$box yMin]]
    }
}
set taps [lsort -integer -index 0 $taps]
foreach {port_name unit direction edge} {noc_rd_in u_noc_stage1 forward north noc_rd_out u_noc_stage2 backward south} {
    set placements {}
    for {set bit 0} {$bit < 576} {incr bit} {
        set bterm [$block findBTerm "$port_name\[$bit\]"]
        set register [find_register [$bterm getNet] $direction $unit]
        set pin_box [[lindex [$bterm getBPins] 0] getBBox]
        set width [[$register getMaster] getWidth]
        set x [expr {[$core xMin] + (([$pin_box xCenter] - $width / 2 - [$core xMin]) / $site_width) * $site_width}]
        set row [expr {$bit % $strip_rows}]
        set y [expr {$edge eq "north" ? [$core yMax] - ($row + 1) * $row_height : [$core yMin] + $row * $row_height}]
        lappend placements [list $row $x $y $register]
    }
    # each row from west to east, stepping over taps
    foreach placement [lsort -integer -index 1 $placements] {
        lassign $placement row x y register
        set width [[$register getMaster] getWidth]
        if {[info exists row_end($edge,$row)]} {
            set x [expr {max($x, $row_end($edge,$row))}]
        }
        foreach tap $taps {
            lassign $tap tap_west tap_east tap_y
            if {$tap_y == $y && $tap_east > $x && $tap_west < $x + $width} {
                set x $tap_east
            }
        }
        foreach row_object [$block getRows] {
            if {[[$row_object getBBox] yMin] == $y} {
                $register setOrient [$row_object getOrient]
            }
        }
        $register setLocation $x $y
        $register setPlacementStatus FIRM
        lappend strip_flops $register
        set row_end($edge,$row) [expr {$x + $width}]
    }
}

# synthesis buffers go, for the repairs to buffer by distance
remove_buffers

# Each bit of the run between the stages gets a repeater under its pin in the channel between the row
# buffer's halves, fixed there like the stage flops, so that each half is a straight run of about 98 um
# on M5 or M7. The nets are left to the router and their drivers made strong.
set strong_drivers {INV INVx13 BUF BUFx12f}
set bus_nets {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match u_noc_stage1.* [[$driver getInst] getName]]} {
        continue
    }
    if {[llength [lsearch -all -inline [lmap iterm [$net getITerms] {[$iterm getInst] getName}] u_noc_stage2.*]]} {
        lappend bus_nets $net
        set master [[$driver getInst] getMaster]
        if {[regexp {^(INV|BUF)x[0-9]+[a-z]*_(ASAP7_75t_.*)$} [$master getName] -> family suffix]} {
            [$driver getInst] swapMaster [[ord::get_db] findMaster [dict get $strong_drivers $family]_$suffix]
        }
    }
}
if {[llength $bus_nets] != 576} {
    error "found [llength $bus_nets] nets between the bus stages, not 576"
}

set channel_south {}
set channel_north {}
foreach inst [$block getInsts] {
    if {[string match u_row_buffer.u_odd_* [$inst getName]] && [[$inst getMaster] isBlock]} {
        set channel_south [expr {$channel_south eq "" ? [[$inst getBBox] yMax] : max($channel_south, [[$inst getBBox] yMax])}]
    }
    if {[string match u_row_buffer.u_even_* [$inst getName]] && [[$inst getMaster] isBlock]} {
        set channel_north [expr {$channel_north eq "" ? [[$inst getBBox] yMin] : min($channel_north, [[$inst getBBox] yMin])}]
    }
}
set channel_rows {}
foreach row_object [$block getRows] {
    set box [$row_object getBBox]
    if {[$box yMin] >= $channel_south && [$box yMax] <= $channel_north} {
        lappend channel_rows [list [$box yMin] [$row_object getOrient]]
    }
}
set channel_rows [lsort -integer -index 0 $channel_rows]
# Five rows leave each bit 0.64 um, room for BUFx6f, and three rows free for the trunk and for repair buffers
# on the nets that cross the row buffer. With six rows of BUFx10 (97 ps against 108 ps behind the repeaters in a
# what-if) those buffers no longer fitted, and legalization failed in the route stage (DPL-0036, runs/026).
set repeater_rows 5
if {[llength $channel_rows] < $repeater_rows} {
    error "the repeater channel has [llength $channel_rows] rows, fewer than $repeater_rows"
}
set channel_rows [lrange $channel_rows [expr {([llength $channel_rows] - $repeater_rows) / 2}] end]
set repeater_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set placements {}
foreach net $bus_nets {
    if {![regexp {\[([0-9]+)\]$} [string map {\\ {}} [$net getName]] -> bit]} {
        error "no bit number in bus net [$net getName]"
    }
    set repeater [odb::dbInst_create $block $repeater_master "bus_repeater_$bit"]
    set repeated [odb::dbNet_create $block "bus_repeated_$bit"]
    foreach iterm [$net getITerms] {
        if {[string match u_noc_stage2.* [[$iterm getInst] getName]]} {
            $iterm disconnect
            $iterm connect $repeated
        }
    }
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $repeated
    $net setDoNotTouch 1
    $repeated setDoNotTouch 1
    set pin_box [[lindex [[$block findBTerm "noc_rd_in\[$bit\]"] getBPins] 0] getBBox]
    set x [expr {[$core xMin] + (([$pin_box xCenter] - [$repeater_master getWidth] / 2 - [$core xMin]) / $site_width) * $site_width}]
    lappend placements [list [expr {$bit % $repeater_rows}] $x $repeater]
}
foreach placement [lsort -integer -index 1 $placements] {
    lassign $placement row x repeater
    lassign [lindex $channel_rows $row] y orientation
    set width [$repeater_master getWidth]
    if {[info exists repeater_end($row)]} {
        set x [expr {max($x, $repeater_end($row))}]
    }
    foreach tap $taps {
        lassign $tap tap_west tap_east tap_y
        if {$tap_y == $y && $tap_east > $x && $tap_west < $x + $width} {
            set x $tap_east
        }
    }
    $repeater setOrient $orientation
    $repeater setLocation $x $y
    $repeater setPlacementStatus FIRM
    set repeater_end($row) [expr {$x + $width}]
}
global_connect

# global placement
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# Global placement spreads the bus stages' own gates along the band and buffers the distance, so each gate is
# put back on its flop for detailed placement to set beside it, and the buffers that placement put between
# them are taken out. Nets of the reset, the scan enable and the run between the stages are not followed.
# remove_buffers is not used for that, as it strips every buffer of the design when one name is unknown.
set stray_buffers {}
foreach flop $strip_flops {
    set unit [lindex [split [$flop getName] .] 0]
    set nets [list [[$flop findITerm D] getNet] [[$flop findITerm QN] getNet]]
    for {set level 0} {$level < 16 && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL" || [llength [$net getITerms]] > 4 || [$net isDoNotTouch]} {
                continue
            }
            foreach iterm [$net getITerms] {
                set gate [$iterm getInst]
                set own [string match $unit.* [$gate getName]]
                set added [expr {[string first . [$gate getName]] < 0 && [string match BUF* [[$gate getMaster] getName]]}]
                if {!($own || $added) || [string match SDFH* [[$gate getMaster] getName]] || [info exists visited($gate)]} {
                    continue
                }
                set visited($gate) 1
                $gate setLocation {*}[$flop getLocation]
                if {$added} {
                    lappend stray_buffers [$gate getName]
                }
                foreach other [$gate getITerms] {
                    if {[$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} {
                        lappend next [$other getNet]
                    }
                }
            }
        }
        set nets $next
    }
}
foreach name $stray_buffers {
    set buffer [$block findInst $name]
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            set input [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        }
    }
    if {[llength [$output getBTerms]] == 0} {
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $buffer} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
}

# Scan chains 0 to 9 take the clk_core flops and 10 and 11 the clk_noc flops, so that no chain crosses
# between clocks. Flops that share a clock net (one clock gate, or the free tree) follow each other in a chain,
# ordered along a serpentine through bands of 10 um, so that most shift paths start and end under one gate,
# whose common clock path takes the derates off their hold check. Gate groups follow each other by their
# centre from west to east. A chain may not end on a synchronizer's first stage, whose D comes from a port.
# The scan outputs leave their tie cells for the last flop of their chain.
proc clock_port {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {[llength [$net getBTerms]] == 0} {
        set net [[[[$net getFirstOutput] getInst] findITerm CLK] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}
proc remove_drivers {net} {
    while {$net ni {"" NULL} && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        set driver [[lindex [$net getITerms] 0] getInst]
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net [lindex $inputs 0]
    }
}
set band_height [expr {10 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        set band [expr {[$box yMin] / $band_height}]
        set key [expr {$band * 100000000 + ($band % 2 ? 100000000 - [$box xMin] : [$box xMin])}]
        set clock_net [[[$inst findITerm CLK] getNet] getName]
        lappend group_flops([clock_port $inst]) $clock_net
        lappend members_of($clock_net) [list $key [$box xMin] $inst]
    }
}
set chain 0
foreach {clock chain_count} {clk_core 10 clk_noc 2} {
    set groups {}
    foreach clock_net [lsort -unique $group_flops($clock)] {
        set flops $members_of($clock_net)
        set centre [expr {[tcl::mathop::+ {*}[lmap entry $flops {lindex $entry 1}]] / [llength $flops]}]
        lappend groups [list $centre $clock_net]
    }
    set ordered {}
    foreach group [lsort -integer -index 0 $groups] {
        foreach entry [lsort -integer -index 0 $members_of([lindex $group 1])] {
            lappend ordered [lindex $entry 2]
        }
    }
    set total [llength $ordered]
    for {set part 0} {$part < $chain_count} {incr part} {
        set first [expr {$part * $total / $chain_count}]
        set last [expr {($part + 1) * $total / $chain_count - 1}]
        set members [lrange $ordered $first $last]
        if {[llength [[[[lindex $members end] findITerm D] getNet] getBTerms]]} {
            set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
        }
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach flop $members {
            [$flop findITerm SI] connect $net
            set net [[$flop findITerm QN] getNet]
        }
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set tie_net [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $net
        remove_drivers $tie_net
        puts "scan chain $chain: $clock, [llength $members] flops"
        incr chain
    }
}
estimate_parasitics -placement

# Electrical repair, with a buffer at every port. The functional mode holds the test inputs at 0, which would
# leave the scan enable's 6,816 loads unbuffered, so this repair sees them free. Global placement and the
# setup repair keep the case analysis, so that they follow the functional paths.
set test_inputs [get_ports {scan_en scan_mode}]
unset_case_analysis $test_inputs
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 $test_inputs
global_connect
set_placement_padding -global -left 1 -right 1
detailed_placement

# setup repair of what placement left, mostly the key extraction's wide select
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
global_connect
detailed_placement
set_placement_padding -global -left 0 -right 0
mirror_in_child $stage_dir
check_placement -verbose
estimate_parasitics -placement

# timing at SS in the functional mode
set report [open $stage_dir/timing.rpt w]
foreach clock {clk_core clk_noc} {
    set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 100000 -endpoint_path_count 1]
    set wns [get_property [lindex $paths 0] slack]
    set tns 0.0
    set failing 0
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack < 0} {
            set tns [expr {$tns + $slack}]
            incr failing
        }
    }
    puts $report [format "%s: worst slack %.1f ps, TNS %.1f ps, %d of %d endpoints failing" $clock $wns $tns $failing [llength $paths]]
    foreach path [lrange $paths 0 9] {
        puts $report [format "  %8.1f ps  %s -> %s" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
close $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $stage_dir/paths.rpt
foreach clock {clk_core clk_noc} {
    report_checks -path_delay max -path_group $clock -digits 1 >> $stage_dir/paths.rpt
}
report_wns -digits 1 > $stage_dir/summary.rpt
report_tns -digits 1 >> $stage_dir/summary.rpt
tee -quiet -append -file $stage_dir/summary.rpt {report_design_area}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $stage_dir/summary.rpt

# placed cells by unit and by threshold voltage; the flow's own cells (buffers, ties, taps) have no unit
foreach inst [$block getInsts] {
    set unit [expr {[regexp {^(u_[a-z0-9_]+)\.} [$inst getName] -> unit] ? $unit : "(flow)"}]
    set master [[$inst getMaster] getName]
    set flavour [expr {[$inst isBlock] ? "macro" : [lindex [split $master _] end]}]
    incr unit_count($unit)
    incr flavour_count($flavour)
}
set report [open $stage_dir/cells.rpt w]
foreach unit [lsort [array names unit_count]] {
    puts $report [format "%-20s %8d" $unit $unit_count($unit)]
}
foreach flavour [lsort [array names flavour_count]] {
    puts $report [format "%-20s %8d" $flavour $flavour_count($flavour)]
}
close $report

write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
exec klayout -zz -r flow/layout_image.py -rd design=$stage_dir/$design.def \
    -rd lefs=[join [concat $tech_lef $cell_lefs $macro_lefs]] -rd png=$stage_dir/$design.png
