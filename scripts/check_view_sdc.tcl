source flow/setup.tcl
set sdc_file $::env(SDC)
set netlist $::env(NETLIST)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
source scripts/check_result.tcl

foreach file [list $sdc_file $netlist] {
    if {![file exists $file]} {
        puts "FAIL  no file $file"
        exit 1
    }
}

# A view must read on its own, so it may not source or read another file.
set file [open $sdc_file]
set text [read $file]
close $file
set file_commands [regexp -all -inline -line {^\s*(?:source|read_\w+|include)\s.*$} $text]
check [expr {![llength $file_commands]}] "$sdc_file reads [llength $file_commands] other files [lrange $file_commands 0 2]"

# fresh session: netlist and Liberty only
foreach lib $libs($corner) {
    read_liberty $lib
}
read_verilog $netlist
link_design $design

# Every port that these commands name is recorded, so that the check sees the ports as the tool matched them.
set named [dict create]
foreach command {create_clock set_input_delay set_output_delay set_case_analysis} {
    rename $command ${command}_of_sdc
    proc $command {args} [string map [list COMMAND $command] {
        foreach object [lindex $args end] {
            dict lappend ::named [get_full_name $object] COMMAND
        }
        uplevel 1 [list COMMAND_of_sdc {*}$args]
    }]
}

sta::redirect_string_begin
set read_failed [catch {read_sdc $sdc_file} message]
set output [string trim [sta::redirect_string_end]]
check [expr {!$read_failed}] "$sdc_file reads without error $message"
set messages [split $output \n]
check [expr {$output eq ""}] "[expr {$output eq "" ? 0 : [llength $messages]}] warnings or messages while reading [lrange $messages 0 2]"

# An input must be a clock source or have an input delay or a case value, an output an output delay.
set unnamed {}
set port_count 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    set commands [expr {[dict exists $named $name] ? [dict get $named $name] : {}}]
    if {[get_property $port direction] eq "input"} {
        set wanted {create_clock set_input_delay set_case_analysis}
    } else {
        set wanted {set_output_delay}
    }
    incr port_count
    if {![llength [lmap command $commands {expr {$command in $wanted ? $command : [continue]}}]]} {
        lappend unnamed $name
    }
}
check [expr {$port_count > 0 && ![llength $unnamed]}] "[llength $unnamed] of $port_count ports neither a clock nor delayed nor held by a case value [lrange $unnamed 0 4]"

puts "check_view_sdc: $failures failed"
exit [expr {$failures > 0}]
