source flow/setup.tcl
set side $::env(SIDE)
set result_dir $::env(RESULT_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
file mkdir $result_dir

# one port in and one out of each interface, with its clock
set ports {
    s_row_tdata[0] input clk_core
    s_row_tvalid input clk_core
    s_row_tready output clk_core
    s_page_data[0] input clk_core
    s_page_ready output clk_core
    m_desc_ready input clk_core
    m_desc_data[0] output clk_core
    m_wr_ready input clk_core
    m_wr_valid output clk_core
    m_wr_data[0] output clk_core
    noc_rd_in[0] input clk_noc
    noc_rd_out[0] output clk_noc
}

# The times of a port against the rising edge at its clock port: setup and hold at an input, the latest and the
# earliest clock-to-output at an output. They are taken from the worst path, less the external delay at its
# start, so the flat block and the model are compared whatever delays their constraints set.
proc path_times {path_end} {
    set points [get_property $path_end points]
    return [list [get_property $path_end slack] [get_property [lindex $points 0] arrival] \
        [get_property [lindex $points end] arrival]]
}
proc port_times {port direction clock} {
    set period [get_property [get_clocks $clock] period]
    set times {}
    foreach delay {max min} {
        if {$direction eq "input"} {
            set path_ends [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 1]
        } else {
            set path_ends [find_timing_paths -to [get_ports $port] -path_delay $delay -group_path_count 1]
        }
        if {[llength $path_ends] != 1} {
            error "no $delay path [expr {$direction eq "input" ? "from" : "to"}] $port"
        }
        lassign [path_times [lindex $path_ends 0]] slack start_arrival end_arrival
        if {$direction eq "output"} {
            lappend times $end_arrival
        } elseif {$delay eq "max"} {
            lappend times [expr {$period - $slack - $start_arrival}]
        } else {
            lappend times [expr {$start_arrival - $slack}]
        }
    }
    return $times
}

# flat: the routed block as the model was written, without the SDC's driving cells
if {$side eq "flat"} {
    source scripts/timing_session.tcl
    source scripts/model_session.tcl
    open_model_session $database $corner $parasitics

    # GRADE_DERATE=0 times the block as write_timing_model sees it, which sets every derate aside.
    if {[info exists ::env(GRADE_DERATE)] && !$::env(GRADE_DERATE)} {
        unset_timing_derate
    }
    set file [open $result_dir/flat_$corner.txt w]
    foreach {port direction clock} $ports {
        puts $file [list $port {*}[port_times $port $direction $clock]]
    }
    close $file
    puts "flat times of [expr {[llength $ports] / 3}] ports written to $result_dir/flat_$corner.txt"
    exit
}

# model: the Liberty view as an instance in a wrapper with the block's ports
set netlist_file [open $build_dir/final/$design.v]
set header [read $netlist_file 100000]
close $netlist_file
set header [string range $header 0 [string first "\n wire" $header]]
set port_names {}
set declarations {}
foreach {declaration name} [regexp -all -inline -line {^ (?:input|output) (?:\[\d+:\d+\] )?(\w+);$} $header] {
    lappend port_names $name
    lappend declarations $declaration
}
set wrapper [open $result_dir/view_top.v w]
puts $wrapper "module view_top ([join $port_names {, }]);"
puts $wrapper [join $declarations \n]
puts $wrapper " $design u_block ([join [lmap name $port_names {string cat .$name ( $name )}] {, }]);"
puts $wrapper "endmodule"
close $wrapper

read_liberty $::env(MODEL)
read_verilog $result_dir/view_top.v
link_design view_top

# clocks, uncertainty and loads of the functional constraints; the derates are in the model
set_units -time ps -capacitance fF
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_noc -period 909.1 [get_ports clk_noc]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_noc]
set_clock_uncertainty -hold 10 [all_clocks]
set_propagated_clock [all_clocks]
set_load 5 [all_outputs]
foreach {port direction clock} $ports {
    if {$direction eq "input"} {
        set_input_delay 0 -clock $clock [get_ports $port]
    } else {
        set_output_delay 0 -clock $clock [get_ports $port]
    }
}

# The bound is the 4% aging derate on the shortest compared path (about 250 ps of cells), so a model without the
# grade set-up fails. A model with it differs only by table interpolation and rounding, well under 1 ps.
set bound 10.0
set flat_file $result_dir/flat_$corner.txt
if {![file exists $flat_file]} {
    puts "FAIL  no flat times $flat_file"
    exit 1
}
set file [open $flat_file]
set flat [dict create]
foreach line [split [string trim [read $file]] \n] {
    dict set flat [lindex $line 0] [lrange $line 1 end]
}
close $file
set failures 0
set table [open $result_dir/compare_$corner.txt w]
foreach {port direction clock} $ports {
    if {![dict exists $flat $port]} {
        puts "FAIL  $port missing from $flat_file"
        incr failures
        continue
    }
    set names [expr {$direction eq "input" ? {setup hold} : {clock-to-output earliest-output}}]
    foreach name $names flat_time [dict get $flat $port] model_time [port_times $port $direction $clock] {
        set difference [expr {$model_time - $flat_time}]
        set verdict [expr {abs($difference) <= $bound ? "pass" : "FAIL"}]
        # The model has one clock-to-output arc, the latest, which also stands for the earliest.
        if {$name eq "earliest-output"} {
            set verdict note
        } elseif {$verdict eq "FAIL"} {
            incr failures
        }
        set line [format "%-4s  %-16s %-24s flat %8.1f  model %8.1f  difference %7.1f ps" $verdict $port $name $flat_time $model_time $difference]
        puts $line
        puts $table $line
    }
}
close $table
puts "check_view_model: $failures failed, bound $bound ps"
exit [expr {$failures > 0}]
