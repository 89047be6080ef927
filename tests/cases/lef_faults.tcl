lassign $argv lef_file output_dir
set file [open $lef_file]
set lines [split [read $file] \n]
close $file
file mkdir $output_dir

proc write_case {name lines} {
    global output_dir
    set file [open [file join $output_dir $name.lef] w]
    puts -nonewline $file [join $lines \n]
    close $file
}

# lines of one pin, from PIN to its END
proc pin_range {lines pin} {
    set first [lsearch -exact $lines "  PIN $pin"]
    set last [lsearch -exact $lines "  END $pin"]
    if {$first < 0 || $last < 0} {
        error "pin $pin not in the abstract"
    }
    return [list $first $last]
}

# pin missing
lassign [pin_range $lines {s_row_tdata[5]}] first last
write_case pin_missing [lreplace $lines $first $last]

# east pin moved to the west edge
lassign [pin_range $lines {m_wr_data[0]}] first last
regexp {SIZE (\S+) BY} [join $lines \n] -> width
set moved $lines
for {set index $first} {$index <= $last} {incr index} {
    set line [lindex $moved $index]
    if {[regexp {^(\s+RECT\s+)(\S+) (\S+) (\S+) (\S+)} $line -> lead x0 y0 x1 y1]} {
        lset moved $index "$lead[expr {$width - $x1}] $y0 [expr {$width - $x0}] $y1 ;"
    }
}
write_case pin_wrong_edge $moved

# bus pin on M5 instead of M7
lassign [pin_range $lines {noc_rd_in[0]}] first last
set relayered $lines
for {set index $first} {$index <= $last} {incr index} {
    lset relayered $index [string map {"LAYER M7 ;" "LAYER M5 ;"} [lindex $relayered $index]]
}
write_case pin_wrong_layer $relayered

# no obstruction on M5
set obstruction [lsearch -exact $lines "  OBS"]
set first [lsearch -exact -start $obstruction $lines "    LAYER M5 ;"]
set last [lsearch -regexp -start [expr {$first + 1}] $lines {^    (LAYER|END)}]
write_case obstruction_missing [lreplace $lines $first [expr {$last - 1}]]
