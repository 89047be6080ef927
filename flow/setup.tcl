package require json

# design
set design_json_file design.json
if {[info exists ::env(DESIGN_JSON)]} {
    set design_json_file $::env(DESIGN_JSON)
}
set design_file [open $design_json_file]
set design_json [json::json2dict [read $design_file]]
close $design_file
set design [dict get $design_json top]
set rtl_files [dict get $design_json files]
set macro_names [dict get $design_json macros]
set sdc_func constraints/func.sdc
set sdc_shift constraints/shift.sdc
set build_dir build/$design
if {[info exists ::env(BUILD_DIR)]} {
    set build_dir $::env(BUILD_DIR)
}

# kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t

# threshold voltages; synthesis, flops, taps and ties take the first
set vt_list {LVT RVT SLVT}
set vt_primary [lindex $vt_list 0]
set slvt_cap_pct 28

# cell libraries
set cell_lefs {}
foreach vt $vt_list {
    set tag [string range $vt 0 end-2]
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set macro_lefs {}
foreach name $macro_names {
    lappend macro_lefs $platform_dir/lef/$name.lef
}

# Liberty by corner; the macros have a typical view only, which every corner reads
set corners {SS FF TT}
foreach corner $corners {
    set libs($corner) {}
    foreach vt $vt_list {
        lappend libs($corner) \
            $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach name $macro_names {
        lappend libs($corner) $lib_dir/$name.lib
    }
}

# Repairs use the first flavour only until timing asks for another.
set repair_dont_use {*_ASAP7_75t_R *_ASAP7_75t_SL}

# DFFHQx4 has no scan twin, so flops map to DFFHQN, which the placement step swaps to SDFH
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# cells
set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set scan_flop SDFHx1_ASAP7_75t_L
set buffer_cell {BUFx2_ASAP7_75t_L A Y}

# routing: signals and clocks stay on M2 to M7, the supply mesh takes M8 and M9
set signal_layer_min M2
set signal_layer_max M7
set clock_layer_min M4

# The M5 supply straps, one ground and one power strap every pitch, the ground strap first at the offset from
# the core's west edge. The pdn stage draws them and the floorplan aligns the bucket state macros to them.
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 2.7
set m5_strap_offset 0.3

set thread_count 8

# Read the Liberty of each named corner. OpenROAD only.
proc read_libraries {corner_list} {
    global libs platform_dir
    source $platform_dir/liberty_suppressions.tcl
    if {[llength $corner_list] > 1} {
        define_corners {*}[string tolower $corner_list]
        foreach corner $corner_list {
            foreach lib $libs($corner) {
                read_liberty -corner [string tolower $corner] $lib
            }
        }
    } else {
        foreach lib $libs([lindex $corner_list 0]) {
            read_liberty $lib
        }
    }
}

# Wire parasitics for estimates, from the platform's correlation, with resistance on M8 and M9 from the
# extraction rules, which the platform leaves at zero. OpenROAD only.
proc set_wire_parasitics {} {
    global platform_dir signal_layer_min signal_layer_max clock_layer_min
    source $platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-01
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-01
    set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
}

# A routed database opened for repairs: both corners, the functional constraints and the flow's routing layers.
# OpenROAD only.
proc open_repair_session {database} {
    global sdc_func dont_use repair_dont_use signal_layer_min signal_layer_max
    read_db $database
    read_libraries {SS FF}
    set ::clock_tree_built 1
    read_sdc $sdc_func
    set_wire_parasitics
    set_dont_use [concat $dont_use $repair_dont_use]
    set_propagated_clock [all_clocks]
    set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock M6-M7
    set_wire_rc -clock -layers {M6 M7}
    uplevel #0 source flow/route_layers.tcl
}

# Parasitics of a routed database, one extraction for both corners as the kit has one set of rules. It runs in
# a session of its own, because OpenRCX rewrites the wires that it reads: after it, the router found 709,403
# violations at 30% of its first pass on an unchanged database (runs/019). OpenROAD only.
proc read_routed_parasitics {database spef_file log_file} {
    global thread_count
    set ::env(DATABASE) $database
    set ::env(SPEF_OUT) $spef_file
    exec openroad -no_init -threads $thread_count -exit scripts/extract_parasitics.tcl > $log_file 2>@1
    read_spef -corner ss $spef_file
    read_spef -corner ff $spef_file
}

# Slew repair on a routed block's extracted wires, for the ECO and patch stages. The bus nets, kept from every
# earlier repair, are free for it, and the test inputs are free of their case analysis so that the shift paths
# are repaired too. A repair buffer on a net that crosses the macros or the bus band can be legalized tens of
# microns from where the repair put it (up to 48.6 um, runs/029), so that it drives a longer wire than the
# repair reckoned with: the four data pins over 120 ps at SS in runs/028 were all behind BUFx3 repair buffers
# driving 46 to 95 um.
# Buffers weaker than the bus repeater's BUFx6f are therefore left out of this repair. OpenROAD only.
proc repair_routed_slew {} {
    set bus_nets [lift_dont_touch [[ord::get_db_block] getNets]]
    set weak_buffers [get_lib_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L}]
    set_dont_use $weak_buffers
    set test_inputs [get_ports {scan_en scan_mode}]
    unset_case_analysis $test_inputs
    repair_design -slew_margin 10
    set_case_analysis 0 $test_inputs
    unset_dont_use $weak_buffers
    restore_dont_touch $bus_nets
}

# Pins that the slew repair leaves over the limit on the extracted wires. repair_design judges a net by its own
# wire estimate, which held 35 um of buffered_row[36] behind an AO21x2 within the limit where the extraction read
# 120.5 ps at the driver and 137.7 ps at its one load; three patch rounds left that net as it was (runs/030).
# Each such net whose driver is a cell weaker than BUFx6f gets a BUFx6f beside the driver, which then drives
# all the net's loads. A net that a stronger cell drives gets a BUFx12f halfway from the driver to the middle of
# its loads over the limit, which then drives those loads: three patch rounds left a BUFx6f's one load at
# 123.5 ps at SS (wire25685/A, runs/054) and a BUFx16f's 23 loads, 14 um away, up to 127.5 ps at FF on a wire of
# 3.3 kOhm (net27060, runs/055). A pin on a net that neither mends is listed. Given a slew limit in ps, pins are
# judged against it in place of the grade set-up's 120 ps, which is set again after. Returns the number of
# buffers. OpenROAD only.
proc buffer_slow_drivers {{slew_limit ""}} {
    set block [ord::get_db_block]
    if {$slew_limit ne ""} {
        set_max_transition $slew_limit [current_design]
    }
    utl::teeStringBegin
    report_check_types -max_slew -violators
    set report [utl::teeStringEnd]
    if {$slew_limit ne ""} {
        # the grade set-up's limit again
        set_max_transition 120 [current_design]
    }
    set nets {}
    set slow_pins [dict create]
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line match pin_name]} {
            continue
        }
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL"} {
            puts "slow driver: no pin $pin_name in the database"
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[lsearch -exact $nets $net] < 0} {
            lappend nets $net
        }
        if {[$iterm isInputSignal]} {
            dict lappend slow_pins [$net getName] $iterm
        }
    }
    set strong {BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
    set inserted 0
    foreach net $nets {
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads [iterm_pin_name $iterm]
            }
        }
        if {$driver eq "" || [[$driver getInst] isDoNotTouch] || [$net getSigType] eq "CLOCK"} {
            puts "slow driver: [$net getName] is not mended (no cell driver, or a clock or fixed cell)"
            continue
        }
        set master [[[$driver getInst] getMaster] getName]
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        lassign [[$driver getInst] getLocation] x y
        if {[lsearch -exact $strong [lindex [split $master _] 0]] < 0} {
            insert_buffer -load_pins [get_pins $loads] -buffer_cell BUFx6f_ASAP7_75t_L -buffer_name slow_driver \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            puts "slow driver: BUFx6f beside [[$driver getInst] getName] ($master) for [llength $loads] loads of [$net getName]"
        } elseif {[dict exists $slow_pins [$net getName]]} {
            set far [dict get $slow_pins [$net getName]]
            set far_x 0.0
            set far_y 0.0
            foreach iterm $far {
                lassign [$iterm getAvgXY] found pin_x pin_y
                set far_x [expr {$far_x + $pin_x}]
                set far_y [expr {$far_y + $pin_y}]
            }
            set mid_x [expr {($x + $far_x / [llength $far]) / 2}]
            set mid_y [expr {($y + $far_y / [llength $far]) / 2}]
            insert_buffer -load_pins [get_pins [lmap iterm $far {iterm_pin_name $iterm}]] -buffer_cell BUFx12f_ASAP7_75t_L \
                -buffer_name slow_driver -location [list [ord::dbu_to_microns [expr {round($mid_x)}]] \
                [ord::dbu_to_microns [expr {round($mid_y)}]]]
            puts "slow driver: BUFx12f halfway from [[$driver getInst] getName] ($master) for [llength $far] of\
                [llength $loads] loads of [$net getName]"
        } else {
            $net setDoNotTouch $kept
            puts "slow driver: [$net getName] is not mended ($master drives it, no load over the limit)"
            continue
        }
        $net setDoNotTouch $kept
        incr inserted
    }
    return $inserted
}

# A pin's name for get_pins, with a bus bit's brackets escaped. OpenROAD only.
proc iterm_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[string map {[ \\[ ] \\]} [[$iterm getMTerm] getName]]"
}

# New and resized cells of a repair on a routed block are legalized around the cells that it left alone, which
# stay locked so that their routed wires stay on their pins: a trial on the routed database of run 011 moved
# 26,335 nets without the locks. Cells placed FIRM keep that status. New buffers on nets that cross the bus band
# or the macros can start tens of microns from the nearest free site, so the displacement is left unbounded: the
# placer reads the bound in microns (DPL-0005: 27,777 sites and 370 rows), which is more than the die. OpenROAD
# only.
proc legalize_around {kept} {
    set locked {}
    foreach inst $kept {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -global -left 1 -right 1
    detailed_placement -max_displacement {1500 100}
    set_placement_padding -global -left 0 -right 0
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Mirroring of the placed cells, in an OpenROAD process of its own that reads the database afresh. The mirroring
# breaks ties between nets of equal length in the order of their memory addresses, which changed from run to
# run within one session: two runs of the clock stage on the same placement mirrored one register differently
# and gave two databases (runs/044). A freshly read database gave one result in 40 of 40 runs.
# OpenROAD only.
proc mirror_in_child {stage_dir} {
    set block [ord::get_db_block]
    write_db $stage_dir/mirror_input.odb
    puts [exec env MIRROR_INPUT=$stage_dir/mirror_input.odb MIRROR_OUTPUT=$stage_dir/mirror_orients.txt \
        openroad -no_init -threads 1 -exit flow/mirror.tcl 2>@1]
    set orients [open $stage_dir/mirror_orients.txt]
    while {[gets $orients line] >= 0} {
        lassign $line name orient
        set inst [$block findInst $name]
        if {[$inst getOrient] ne $orient} {
            $inst setLocationOrient $orient
        }
    }
    close $orients
    file delete $stage_dir/mirror_input.odb $stage_dir/mirror_orients.txt
}

# Detailed route of a repaired block. The router can stop on a pin that it finds without an access point
# (DRT-1231), also on a net that the repairs left alone (runs/019). That net's wires are taken off as well and
# the route is run again. OpenROAD only.
proc route_repaired {stage_dir attempts} {
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $stage_dir/drc.rpt -drc_report_iter_step 5 -verbose 1} message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
        if {$attempt == $attempts || $pins eq ""} {
            error $message
        }
        foreach {match pin_name} $pins {
            set iterm [[ord::get_db_block] findITerm $pin_name]
            if {$iterm eq "NULL"} {
                error "$message: no pin $pin_name"
            }
            set net [$iterm getNet]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            puts "wires of [$net getName] taken off for $pin_name"
        }
    }
}

# Clock nets above the leaves with wire below M6 that the project's check counts: a piece longer than 1 um, or
# longer than 2 um where it touches one of the net's pins. Returns each net with its counted length in um.
# OpenROAD only.
proc clock_nets_below_clock_layers {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set lowest_clock_level [[[ord::get_db_tech] findLayer M6] getRoutingLevel]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
            continue
        }
        set drives_tree 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|ICG)} [[[$iterm getInst] getMaster] getName]]} {
                set drives_tree 1
            }
        }
        if {!$drives_tree} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [$iterm getBBox]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getBBox]
        }
        set counted 0.0
        set iterator [odb::dbWirePathItr]
        $iterator begin [$net getWire]
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                set layer [$shape getTechLayer]
                if {[$shape isVia] || $layer eq "NULL" || [$layer getRoutingLevel] >= $lowest_clock_level} {
                    continue
                }
                set length [expr {[$shape getLength] / double($dbu)}]
                if {$length <= 1.0} {
                    continue
                }
                set touches 0
                foreach pin $pins {
                    if {[$shape xMin] <= [$pin xMax] && [$shape xMax] >= [$pin xMin] && [$shape yMin] <= [$pin yMax]
                        && [$shape yMax] >= [$pin yMin]} {
                        set touches 1
                    }
                }
                if {!$touches || $length > 2.0} {
                    set counted [expr {$counted + $length}]
                }
            }
        }
        if {$counted > 0} {
            lappend found [list $net $counted]
        }
    }
    return $found
}

# The detailed router charges a step off the guides only in its first passes. A clock net that a later pass takes
# up to clear a violation nearby is routed again without that charge, and between two pins a few microns apart a
# run on M3 or M4 then costs less than the vias up to M6 and back (2.2 um of M4 between two clock delay buffers
# under their M6 guide). Such nets are taken off and routed again on their guides, for up to the given number of
# rounds. Nets on the trunk rule are routed again too. Left out, a clk_noc trunk net kept a step of 1.1 or 1.2 um
# (runs/056), and the east half's net below the clk_core root kept its steps to its loads' pins: of two clean runs
# of one flow, the one whose rounds left the rule's nets alone ended with 17.8 um below M6, the one whose rounds
# took them with 6.1 um (runs/058). A round that took up the west half's net, then on the rule too, with the
# trunk, saw the router tear up the clk_noc north run and lay 89.1 um of it on M5 (runs/057); that net is no
# longer on the rule. OpenROAD only.
proc reroute_low_clock_nets {stage_dir rounds} {
    for {set round 1} {$round <= $rounds} {incr round} {
        set found [clock_nets_below_clock_layers]
        if {![llength $found]} {
            break
        }
        puts [format "clock wire below M6 before round %d: %.1f um on %d nets, routed again" $round \
            [tcl::mathop::+ {*}[lmap item $found {lindex $item 1}]] [llength $found]]
        foreach item $found {
            odb::dbWire_destroy [[lindex $item 0] getWire]
        }
        route_repaired $stage_dir 4
    }
    set found [clock_nets_below_clock_layers]
    puts [format "clock wire below M6 after the rounds: %.1f um on %d nets" \
        [tcl::mathop::+ 0.0 {*}[lmap item $found {lindex $item 1}]] [llength $found]]
}

# Every cell's supply pins on VDD and VSS. global_connect skips a cell marked dont_touch (ODB-0383), and the
# clk_noc trunk's 13 buffers, so marked in the clock stage, reached sign-off with their supply pins on no net
# (runs/027): the mark is lifted for the call. OpenROAD only.
proc connect_supplies {} {
    set marked [lift_dont_touch [[ord::get_db_block] getInsts]]
    global_connect
    restore_dont_touch $marked
}

# The dont_touch mark of nets or cells is lifted for a repair or a connection and set again after it: the first
# returns the objects that had the mark. OpenROAD only.
proc lift_dont_touch {objects} {
    set lifted {}
    foreach object $objects {
        if {[$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend lifted $object
        }
    }
    return $lifted
}
proc restore_dont_touch {objects} {
    foreach object $objects {
        $object setDoNotTouch 1
    }
}

# Filler and decap cells close every row, which the n-well ties need, and the router's violations are counted.
# They carry no signal metal. OpenROAD only.
proc fill_and_count {stage_dir} {
    global vt_primary
    set flavour [string range $vt_primary 0 end-2]
    filler_placement [lmap cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {string cat $cell _ASAP7_75t_ $flavour}]
    connect_supplies
    check_placement -verbose
    set violations 0
    if {[file exists $stage_dir/drc.rpt]} {
        set violations [regexp -all -line {^violation type:} [exec cat $stage_dir/drc.rpt]]
    }
    puts "router violations: $violations"
    return $violations
}

# A clock net that drives only tree cells: buffers, inverters, hold buffers and clock gates. OpenROAD only.
proc clock_net_above_leaves {net} {
    if {[$net getSigType] ne "CLOCK"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|HB|ICG)} [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

# Global route of the whole block in which the clock nets above the leaves stay on the clock layers. The passes
# that remove overflow route the nets that they take up again on any layer, and left about 1,500 um of these
# nets on M2 to M5; a route without them had none (runs/025). Those nets keep the guides of such a first route.
# Nets that feed clock gates count among them: passed over here, their runs were left on M2 to M5 (13.0 um of
# clock wire below M6 in runs/043). OpenROAD only.
proc global_route_with_clock_layers {congestion_report} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    global_route -congestion_iterations 0 -allow_congestion
    set tree_nets {}
    foreach net [$block getNets] {
        if {![clock_net_above_leaves $net]} {
            continue
        }
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        lappend tree_nets [list $net $guides]
    }
    global_route -congestion_report_file $congestion_report -congestion_iterations 20 -allow_congestion

    # The guides on the clock layers are widened, and the cells in which a supply strap leaves no free track are
    # left out. The global router puts a run in a cell under a supply pair as readily as in any other, and the
    # detailed router then laid the run a layer pair lower, under the strap: vertical runs on M5 or M3 under the
    # M7 pairs (1.31 um), also with M7 guides two cells wider on each side (runs/031), and horizontal runs on M4
    # under the M6 pairs (0.67 um). An M7 guide spans two cells that the straps leave free on each side (at most
    # six cells) and one beyond each end, an M6 guide one cell on each side and six beyond each end, so that every
    # run and every turn between the two layers has cells with free tracks. Two cells on each side, counted with
    # the strap cells, left the trunk rule's clknet_0_clk_core 2.3 um of M7 columns beside a strap pair, full of
    # the gated trees' runs, and the router ran it 35.7 um on M5 under the strap; with two free cells it reached
    # the columns beyond the pair (clock nets routed alone, runs/052). The M6 guides reach as far along as the M7
    # guides reach across: the detailed router stops (DRT-0229) on an M7 guide column that no guide of its net on
    # M6 crosses. An M6 cell that holds one of the net's pin stacks stays, since the stack must reach
    # M6 there, and where it lies under an M6 strap, the stack's M5 cell grows by a cell up and down to reach the
    # rows beside it.
    set straps [dict create M6 {} M7 {}]
    foreach supply {VDD VSS} {
        foreach swire [[$block findNet $supply] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [dict exists $straps [[$box getTechLayer] getName]]} {
                    dict lappend straps [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    set tracks [dict create]
    foreach grid [$block getTrackGrids] {
        switch [[$grid getTechLayer] getName] {
            M6 {dict set tracks M6 [$grid getGridY]}
            M7 {dict set tracks M7 [$grid getGridX]}
        }
    }
    set cell [lindex [[$block getGCellGrid] getGridX] 1]
    set die [$block getDieArea]
    set lowest_clock_level [[$tech findLayer M6] getRoutingLevel]
    set stack_level [expr {$lowest_clock_level - 1}]
    set widened 0
    set left_out 0
    foreach item $tree_nets {
        lassign $item net guides
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }

        # A wire keeps the layer's spacing from a wide strap, a wire on the trunk rule the rule's spacing if that
        # is larger, and a cell counts as free with two such tracks, or one on the trunk rule.
        set top_layer [$tech findLayer M7]
        set half_width [expr {[$top_layer getWidth] / 2}]
        set spacing [$top_layer getSpacing [$top_layer getMaxWidth]]
        set needed 2
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL"} {
            set layer_rule [$rule getLayerRule $top_layer]
            set half_width [expr {[$layer_rule getWidth] / 2}]
            set spacing [expr {max($spacing, [$layer_rule getSpacing])}]
            set needed 1
        }
        set stacks {}
        foreach guide $guides {
            if {[[lindex $guide 0] getRoutingLevel] == $stack_level} {
                lappend stacks [lrange $guide 2 5]
            }
        }

        foreach guide $guides {
            lassign $guide layer via_layer x0 y0 x1 y1 congested jumper connected
            set boxes [list [list $x0 $y0 $x1 $y1]]
            if {[$layer getRoutingLevel] == $stack_level
                && [free_strap_tracks M6 $y0 $y1 $x0 $x1 $half_width $spacing $straps $tracks] < $needed} {
                set boxes [list [list $x0 [expr {max([$die yMin], $y0 - $cell)}] $x1 [expr {min([$die yMax], $y1 + $cell)}]]]
            }
            if {[$layer getRoutingLevel] >= $lowest_clock_level} {
                set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
                if {$vertical} {
                    set along_lo [expr {max([$die yMin], $y0 - $cell)}]
                    set along_hi [expr {min([$die yMax], $y1 + $cell)}]
                    set across_lo [strap_free_reach [$layer getName] $x0 [expr {-$cell}] [$die xMin] $along_lo $along_hi \
                        $half_width $spacing $straps $tracks $needed]
                    set across_hi [strap_free_reach [$layer getName] $x1 $cell [$die xMax] $along_lo $along_hi \
                        $half_width $spacing $straps $tracks $needed]
                } else {
                    set across_lo [expr {$y0 - $cell}]
                    set across_hi [expr {$y1 + $cell}]
                    set along_lo [expr {max([$die xMin], $x0 - 6 * $cell)}]
                    set along_hi [expr {min([$die xMax], $x1 + 6 * $cell)}]
                }
                set die_lo [expr {$vertical ? [$die xMin] : [$die yMin]}]
                set die_hi [expr {$vertical ? [$die xMax] : [$die yMax]}]
                set runs {}
                set stack_cells {}
                set run_start ""
                for {set lo $across_lo} {$lo < $across_hi} {incr lo $cell} {
                    set hi [expr {$lo + $cell}]
                    set free [expr {$lo >= $die_lo && $hi <= $die_hi
                        && [free_strap_tracks [$layer getName] $lo $hi $along_lo $along_hi $half_width $spacing $straps $tracks] >= $needed}]
                    if {!$vertical && !$free} {
                        foreach stack $stacks {
                            lassign $stack stack_x0 stack_y0 stack_x1 stack_y1
                            if {$stack_y0 < $hi && $stack_y1 > $lo && $stack_x0 < $along_hi && $stack_x1 > $along_lo} {
                                lappend stack_cells [list $stack_x0 $lo $stack_x1 $hi]
                            }
                        }
                    }
                    if {$free && $run_start eq ""} {
                        set run_start $lo
                    } elseif {!$free} {
                        incr left_out
                        if {$run_start ne ""} {
                            lappend runs [list $run_start $lo]
                            set run_start ""
                        }
                    }
                }
                if {$run_start ne ""} {
                    lappend runs [list $run_start $across_hi]
                }
                if {[llength $runs]} {
                    set boxes {}
                    foreach run $runs {
                        lassign $run lo hi
                        lappend boxes [expr {$vertical ? [list $lo $along_lo $hi $along_hi] : [list $along_lo $lo $along_hi $hi]}]
                    }
                }
                lappend boxes {*}$stack_cells
                incr widened
            }
            foreach box $boxes {
                set copy [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect {*}$box] $congested]
                $copy setIsJumper $jumper
                $copy setIsConnectedToTerm $connected
            }
        }
    }
    puts "global route: [llength $tree_nets] clock nets above the leaves keep the guides of the route without overflow passes; $widened of their guides on M6 and M7 widened, $left_out cells under supply straps left out"
}

# The edge of an M7 guide moved from edge by step, one column of global-routing cells at a time, until two
# columns that the straps leave free are passed, at most six columns and not past limit, the die's edge.
# OpenROAD only.
proc strap_free_reach {layer_name edge step limit along_lo along_hi half_width spacing straps tracks needed} {
    set free_cells 0
    for {set walked 0} {$walked < 6 && $free_cells < 2} {incr walked} {
        set next [expr {$edge + $step}]
        if {($step < 0 && $next < $limit) || ($step > 0 && $next > $limit)} {
            break
        }
        if {[free_strap_tracks $layer_name [expr {min($edge, $next)}] [expr {max($edge, $next)}] $along_lo $along_hi \
                $half_width $spacing $straps $tracks] >= $needed} {
            incr free_cells
        }
        set edge $next
    }
    return $edge
}

# Tracks of an M7 column or an M6 row of global-routing cells, from lo to hi across the layer, that keep the
# spacing from every strap of the layer beside the span from along_lo to along_hi. OpenROAD only.
proc free_strap_tracks {layer_name lo hi along_lo along_hi half_width spacing straps tracks} {
    set count 0
    foreach track [dict get $tracks $layer_name] {
        if {$track < $lo || $track >= $hi} {
            continue
        }
        set free 1
        foreach strap [dict get $straps $layer_name] {
            lassign $strap x0 y0 x1 y1
            if {$layer_name eq "M7"} {
                lassign [list $x0 $x1 $y0 $y1] strap_lo strap_hi strap_along_lo strap_along_hi
            } else {
                lassign [list $y0 $y1 $x0 $x1] strap_lo strap_hi strap_along_lo strap_along_hi
            }
            if {$strap_along_hi < $along_lo || $strap_along_lo > $along_hi} {
                continue
            }
            if {$track + $half_width + $spacing > $strap_lo && $track - $half_width - $spacing < $strap_hi} {
                set free 0
                break
            }
        }
        incr count $free
    }
    return $count
}

# Register clock pins of a leaf net, each as {pin x y}, or nothing if the net drives anything else.
# OpenROAD only.
proc leaf_register_pins {net} {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
        return {}
    }
    set sinks {}
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[$master isBlock] || [regexp {^(BUF|INV|HB|ICG)} [$master getName]]} {
            return {}
        }
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $x $y]
    }
    return $sinks
}

# Sinks grouped so that each lies within reach (dbu, Manhattan) of its group's first sink.
proc group_by_reach {sinks reach} {
    set groups {}
    foreach sink [lsort -integer -index 1 [lsort -integer -index 2 $sinks]] {
        lassign $sink pin_name x y
        set joined 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [lindex $groups $index 0] first_pin first_x first_y
            if {abs($x - $first_x) + abs($y - $first_y) <= $reach} {
                lset groups $index [concat [lindex $groups $index] [list $sink]]
                set joined 1
                break
            }
        }
        if {!$joined} {
            lappend groups [list $sink]
        }
    }
    return $groups
}

# Each group of registers gets a BUFx4 of its own at its centre, fed from the net that clocked them. That net
# then drives buffers only, so the global router keeps it on the clock layers. Returns the new buffers.
# OpenROAD only.
proc buffer_leaf_groups {groups buffer_name} {
    set block [ord::get_db_block]
    set buffers {}
    foreach group $groups {
        insert_buffer -load_pins [get_pins [lmap sink $group {lindex $sink 0}]] -buffer_cell BUFx4_ASAP7_75t_L \
            -buffer_name $buffer_name
        set buffer [[[[$block findITerm [lindex $group 0 0]] getNet] getFirstOutput] getInst]
        $buffer setLocation [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}] \
            [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
        [[$buffer findITerm A] getNet] setSigType CLOCK
        [[$buffer findITerm Y] getNet] setSigType CLOCK
        lappend buffers [list $buffer [lmap sink $group {lindex $sink 0}]]
    }
    return $buffers
}

# Leaf nets with a clock pin over the slew limit in the current parasitics are split: their registers are grouped
# within group_distance um of the group's first, and each group gets a leaf buffer. Every register moved onto a
# new leaf is listed. Returns the new buffers. OpenROAD only.
proc split_slow_clock_leaves {slew_limit group_distance buffer_name} {
    set block [ord::get_db_block]
    set reach [expr {$group_distance * [$block getDbUnitsPerMicron]}]
    set groups {}
    foreach net [$block getNets] {
        set sinks [leaf_register_pins $net]
        set slow 0
        foreach sink $sinks {
            if {[get_property [get_pins [lindex $sink 0]] slew_max] > $slew_limit} {
                set slow 1
            }
        }
        if {!$slow} {
            continue
        }
        set net_groups [group_by_reach $sinks $reach]
        lappend groups {*}$net_groups
        puts "[$net getName] split into [llength $net_groups] groups"
    }
    set buffers [buffer_leaf_groups $groups $buffer_name]
    foreach item $buffers {
        lassign $item buffer pins
        puts "new leaf [$buffer getName]: [join $pins { }]"
    }
    return $buffers
}
