source flow/setup.tcl
set stage_dir $build_dir/floorplan
file mkdir $stage_dir
set_thread_count $thread_count
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_libraries SS
read_verilog $build_dir/synth/$design.v
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell and macro area, with every flop at the size of its scan twin
set scan_master [[ord::get_db] findMaster $scan_flop]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match DFFHQN* [$master getName]]} {
        set cell_area [expr {$cell_area + $scan_area}]
        incr flop_count
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# outline: 52% starting utilization, 1.6 times taller than wide
proc snap {value pitch} {
    return [format %.3f [expr {round($value / $pitch) * $pitch}]]
}
set utilization 0.52
set aspect 1.6
set site_width 0.054
set row_height 0.27
set core_width [snap [expr {sqrt(($cell_area + $macro_area) / $utilization / $aspect)}] $site_width]
set core_height [snap [expr {$aspect * $core_width}] $row_height]
set margin_x [expr {40 * $site_width}]
set margin_y [snap [expr {$aspect * $margin_x}] $row_height]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Macros are found by master and instance name. Their signal pins sit on M4 along one edge, so the lower edge
# is kept on the M4 pitch to put every pin on a track.
proc find_macro {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master_name matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}
proc place_macro_at {inst x y orientation} {
    global dbu
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}
set center_x [expr {$margin_x + $core_width / 2}]
set center_y [expr {$margin_y + $core_height / 2}]
set macro_pitch_y 0.048

# Stacked macros stand 0.96 um apart, because wires to the pins at the edge of one broke the M4 spacing to the
# next where they abutted.
set macro_gap 0.96

# The crossing bus has a repeater for each bit between the row buffer's upper and lower halves, in a channel
# of about eight rows inside the macros' halos. Unbuffered, a bit ran 197 um on M5 and M3 (340 ps of slew).
set repeater_channel 6.24

# row buffer: two columns of two in the middle, the low half facing the ingress to the west and the high half
# mirrored to face the egress to the east
set even_lo [find_macro fakeram7_64x256 u_row_buffer.u_even_lo.*]
set odd_lo [find_macro fakeram7_64x256 u_row_buffer.u_odd_lo.*]
set even_hi [find_macro fakeram7_64x256 u_row_buffer.u_even_hi.*]
set odd_hi [find_macro fakeram7_64x256 u_row_buffer.u_odd_hi.*]
set buffer_width [expr {[[$even_lo getMaster] getWidth] / double($dbu)}]
set buffer_height [expr {[[$even_lo getMaster] getHeight] / double($dbu)}]
set buffer_west [snap [expr {$center_x - $buffer_width}] $site_width]
set buffer_east [expr {ceil(($buffer_west + $buffer_width) / $site_width) * $site_width}]
set buffer_middle [snap $center_y $macro_pitch_y]
set upper_y [expr {$buffer_middle + $repeater_channel / 2}]
set lower_y [expr {$buffer_middle - $repeater_channel / 2 - $buffer_height}]
place_macro_at $even_lo $buffer_west $upper_y R0
place_macro_at $odd_lo $buffer_west $lower_y R0
place_macro_at $even_hi $buffer_east $upper_y MY
place_macro_at $odd_hi $buffer_east $lower_y MY
set buffer_top [expr {$upper_y + $buffer_height + $macro_gap}]
set buffer_bottom [expr {$lower_y - $macro_gap}]

# Tree levels 5 to 7 sit on the north side of the row buffer, west to east in the order the key visits them,
# each with its pins facing a channel that holds its compare and the next address.
set level_channel 12.0
set level_width [expr {[[[find_macro fakeram7_128x64 u_level5.*] getMaster] getWidth] / double($dbu)}]
set level_x [expr {$center_x - (3 * $level_width + 2 * $level_channel) / 2}]
foreach level {5 6 7} {
    place_macro_at [find_macro fakeram7_128x64 u_level$level.u_sram.*] [snap $level_x $site_width] $buffer_top R0
    set level_x [expr {$level_x + $level_width + $level_channel}]
}

# bucket state on the south side, each macro with the buffer manager's logic to its west
set state_channel 12.0
set state_even [find_macro fakeregfile_128x64 u_buffer_manager.u_state_even.*]
set state_odd [find_macro fakeregfile_128x64 u_buffer_manager.u_state_odd.*]
set state_width [expr {[[$state_even getMaster] getWidth] / double($dbu)}]
set state_height [expr {[[$state_even getMaster] getHeight] / double($dbu)}]

# The macros' M4 supply rails take their current from the M5 straps that cross them. The state macros hold the
# block's worst static drop, at their VDD pins, and one site of move decides whether three or four VDD straps
# are tied to an 8.36 um macro: the die one site narrower moved both macros 54 nm west, the odd macro lost one
# VDD strap (132 against 176 M4 to M5 vias) and the drop rose from 1.10% to 1.21% (runs/046 against runs/042).
# A strap that only partly covers the end of a rail got its vias in some places and not in others (a trial of
# this stage), so each state macro takes the site within half a strap pitch of its place that puts the most VDD
# straps wholly on its rails, then the most VSS straps, then the nearest. The pdn stage reports the vias.
proc rail_span {master} {
    set lo ""
    set hi ""
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne "M4"} {
                    continue
                }
                set lo [expr {$lo eq "" ? [$shape xMin] : min($lo, [$shape xMin])}]
                set hi [expr {$hi eq "" ? [$shape xMax] : max($hi, [$shape xMax])}]
            }
        }
    }
    if {$lo eq ""} {
        error "[$master getName] has no M4 supply rail"
    }
    return [list [expr {$lo / double($::dbu)}] [expr {$hi / double($::dbu)}]]
}
proc straps_across {lo hi first} {
    global m5_strap_pitch m5_strap_width
    set count 0
    set start [expr {$first + ceil(($lo - $first) / $m5_strap_pitch - 1e-9) * $m5_strap_pitch}]
    while {$start + $m5_strap_width <= $hi + 1e-9} {
        incr count
        set start [expr {$start + $m5_strap_pitch}]
    }
    return $count
}
proc strap_aligned_x {x master} {
    global site_width margin_x m5_strap_pitch m5_strap_width m5_strap_spacing m5_strap_offset
    lassign [rail_span $master] rail_lo rail_hi
    set ground_first [expr {$margin_x + $m5_strap_offset - $m5_strap_width / 2}]
    set power_first [expr {$ground_first + $m5_strap_width + $m5_strap_spacing}]
    set reach [expr {int(floor($m5_strap_pitch / 2 / $site_width))}]
    set best {}
    for {set step -$reach} {$step <= $reach} {incr step} {
        set candidate [snap [expr {$x + $step * $site_width}] $site_width]
        set lo [expr {$candidate + $rail_lo}]
        set hi [expr {$candidate + $rail_hi}]
        set score [list [straps_across $lo $hi $power_first] [straps_across $lo $hi $ground_first] [expr {-abs($step)}]]
        if {$best eq "" || [lindex $score 0] > [lindex $best 1 0] \
            || ([lindex $score 0] == [lindex $best 1 0] && [lindex $score 1] > [lindex $best 1 1]) \
            || ([lindex $score 0] == [lindex $best 1 0] && [lindex $score 1] == [lindex $best 1 1] \
                && [lindex $score 2] > [lindex $best 1 2])} {
            set best [list $candidate $score]
        }
    }
    puts [format "state macro at %.3f um: %d VDD and %d VSS straps wholly on its rails, %.3f um from its place" \
        [lindex $best 0] [lindex $best 1 0] [lindex $best 1 1] [expr {[lindex $best 0] - $x}]]
    return [lindex $best 0]
}
place_macro_at $state_even [strap_aligned_x [snap [expr {$center_x - $state_channel / 2 - $state_width}] $site_width] \
    [$state_even getMaster]] \
    [expr {$buffer_bottom - $state_height}] R0
place_macro_at $state_odd [strap_aligned_x [snap [expr {$center_x + $state_channel / 2}] $site_width] \
    [$state_odd getMaster]] \
    [expr {$buffer_bottom - $state_height}] R0

# pins on tracks, by bit
proc track {offset pitch value} {
    return [format %.3f [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]]
}
proc place_pin_row {names side layer start step} {
    global die_width die_height
    set offset [dict get {M4 0.012 M5 0.012 M6 0.016 M7 0.016} $layer]
    set pitch [dict get {M4 0.048 M5 0.048 M6 0.064 M7 0.064} $layer]
    set width [dict get {M4 0.024 M5 0.024 M6 0.032 M7 0.032} $layer]
    set position [track $offset $pitch $start]
    foreach name $names {
        switch $side {
            west {set location [list 0 $position]; set size [list 0.5 $width]}
            east {set location [list $die_width $position]; set size [list 0.5 $width]}
            south {set location [list $position 0]; set size [list $width 0.5]}
            north {set location [list $position $die_height]; set size [list $width 0.5]}
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [format %.3f [expr {$position + $step}]]
    }
}
proc bus {name width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# rows and configuration in: west, middle band, with the clock and reset at its centre on M4
set row_pitch 0.128
set row_start [expr {$center_y - 256 * $row_pitch}]
place_pin_row [concat [bus s_row_tdata 512] s_row_tuser s_row_tvalid s_row_tready] west M6 $row_start $row_pitch
# The clock pins stay on M4 and M5, each with its root buffer beside it, so the port nets are a few microns long.
# On M6 and M7 the global placement of the same netlist ended 19% longer in HPWL and threw cells across the die
# in its last 20 iterations (runs/026).
place_pin_row {clk_core rst_core_n} west M4 $center_y 0.96

# scan: west edge, south end
place_pin_row [concat scan_en scan_mode [bus scan_in 12] [bus scan_out 12]] west M4 [expr {$margin_y + 4.0}] 0.48

# writes out: east, middle band; descriptors and free pages further south beside the buffer manager
place_pin_row [concat [bus m_wr_addr 40] [bus m_wr_data 512] m_wr_valid m_wr_ready] east M6 [expr {$row_start - 40 * $row_pitch}] $row_pitch
set queue_pins [concat [bus m_desc_data 40] m_desc_valid m_desc_ready [bus s_page_data 26] s_page_valid s_page_ready]
place_pin_row $queue_pins east M6 [expr {$buffer_bottom - 4.0 - [llength $queue_pins] * $row_pitch}] $row_pitch

# The crossing bus enters north and leaves south on M7, each bit on every other track, so that each bit runs
# straight down the middle band and the band keeps room for the M7 straps that feed the bus stages. At one
# track a bit the global router's reserve moved about 90 bits to M5 (503 ps of slew).
set bus_pitch 0.128
set bus_start [expr {$center_x - 288 * $bus_pitch}]
place_pin_row [bus noc_rd_in 576] north M7 $bus_start $bus_pitch
place_pin_row [bus noc_rd_out 576] south M7 $bus_start $bus_pitch
place_pin_row {clk_noc rst_noc_n} north M5 $center_x 0.96

foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        error "port [$bterm getName] has no pin"
    }
}

# Taps every 25 um in a checkerboard, end caps on every row, rows cut 2 um around each macro
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 2.0 -halo_width_y 2.0

# report
set report [open $stage_dir/floorplan.rpt w]
puts $report [format "cell area with scan flops %.1f um2 (%d flops), macro area %.1f um2" $cell_area $flop_count $macro_area]
puts $report [format "core %.3f x %.3f um, die %.3f x %.3f um, aspect %.3f" $core_width $core_height $die_width $die_height [expr {$core_height / $core_width}]]
puts $report [format "starting utilization %.1f%%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $report [format "%-40s %-20s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
close $report

write_db $stage_dir/$design.odb
