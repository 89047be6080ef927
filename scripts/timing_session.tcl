set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/final/$design.odb"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$mode.sdc"}]
set parasitics [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "extract"}]
set scratch_dir [expr {[info exists ::env(SCRATCH_DIR)] ? $::env(SCRATCH_DIR) : "build/checks"}]
set spef_out [expr {[info exists ::env(SPEF_OUT)] ? $::env(SPEF_OUT) : "$scratch_dir/parasitics_${mode}_$corner.spef"}]

# extraction from the routed database, with the kit's rules
proc write_extracted_spef {file_name} {
    global platform_dir
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            incr routed
        }
    }
    if {$routed == 0} {
        error "the database has no routed net to extract"
    }
    file mkdir [file dirname $file_name]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $file_name
}

# Parasitics are a SPEF file, "extract" from the routed database, "estimate" from placement, or "none".
proc read_parasitics {} {
    global parasitics platform_dir spef_out
    switch $parasitics {
        none {
        }
        estimate {
            source $platform_dir/setRC.tcl
            estimate_parasitics -placement
        }
        extract {
            write_extracted_spef $spef_out
            set parasitics $spef_out
            read_spef $parasitics
        }
        default {
            read_spef $parasitics
        }
    }
}

# One corner and one mode, read as sign-off reads them. The SPEF is read again after the SDC, because a load that
# the SDC sets after the parasitics is timed wrongly until then. Estimated parasitics come after the SDC only, since
# OpenROAD crashes on set_load for a port whose net already has them.
proc open_timing_session {} {
    global database corner sdc libs platform_dir parasitics
    read_db $database
    source $platform_dir/liberty_suppressions.tcl
    foreach lib $libs($corner) {
        read_liberty $lib
    }
    if {$parasitics ne "estimate"} {
        read_parasitics
    }
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    if {$parasitics ne "none"} {
        read_parasitics
    }
}

# The clock network: from each clock's source, through every cell that passes the clock on a combinational arc
# (buffers, inverters, clock gates, muxes), to the pins where it ends (clock pins of flops and macros, and the
# tree builder's dummy loads, whose outputs drive nothing). It is traced by structure, so a clock gate held open by
# case analysis does not end it. Returns the pins, and for each net the number of loads that pass the clock on and
# that end it.
proc clock_network {} {
    set queue {}
    foreach clock [all_clocks] {
        lappend queue {*}[get_property $clock sources]
    }
    set pins {}
    set nets [dict create]
    set seen [dict create]
    while {[llength $queue]} {
        set driver [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [get_full_name $driver]]} continue
        dict set seen [get_full_name $driver] 1
        lappend pins $driver
        if {[get_property $driver is_port]} {
            set bterm [[ord::get_db_block] findBTerm [get_full_name $driver]]
            set net [expr {[$bterm getNet] eq "NULL" ? "" : [get_nets [[$bterm getNet] getName]]}]
        } else {
            set net [get_nets -quiet -of_objects $driver]
        }
        if {$net eq "" || $net eq "NULL"} continue
        set tree_loads 0
        set sink_loads 0
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            lappend pins $load
            set onward {}
            foreach edge [get_timing_edges -from $load] {
                if {[regexp { -> \S+ combinational} [get_full_name $edge]]} {
                    set to_pin [get_property $edge to_pin]
                    set to_net [get_nets -quiet -of_objects $to_pin]
                    if {[get_property $to_pin direction] eq "output" && $to_net ne "" && $to_net ne "NULL"
                        && [llength [get_pins -quiet -of_objects $to_net -filter "direction == input"]]} {
                        lappend onward $to_pin
                    }
                }
            }
            if {[llength $onward]} {
                incr tree_loads
                lappend queue {*}$onward
            } else {
                incr sink_loads
            }
        }
        dict set nets [get_full_name $net] [list $tree_loads $sink_loads]
    }
    return [list $pins $nets]
}
