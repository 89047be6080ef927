lassign $argv sdc_file output_dir
set file [open $sdc_file]
set text [read $file]
close $file
file mkdir $output_dir

proc write_case {name text} {
    global output_dir
    set file [open [file join $output_dir $name.sdc] w]
    puts -nonewline $file $text
    close $file
}

# s_page_ready taken out of every port list, so no output delay names it
set unnamed [regsub -all {(\{[^\}]*?)\ms_page_ready\M ?} $text {\1}]
if {$unnamed eq $text} {
    error "s_page_ready not in $sdc_file"
}
write_case port_unnamed $unnamed

# a load on a port that the block does not have
write_case unknown_port "$text\nset_load 5 \[get_ports no_such_port\]\n"

# the port budgets' helper sourced again
write_case sources_file "source /opt/signoff/sdc.tcl\n$text"
