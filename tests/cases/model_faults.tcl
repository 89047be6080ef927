lassign $argv model_file underated_file output_dir
file mkdir $output_dir
set file [open $model_file]
set text [read $file]
close $file

# every setup value 20 ps later, as a model whose data paths are slower than the block's
set shifted {}
set in_setup 0
foreach line [split $text \n] {
    if {[regexp {timing_type : (\w+);} $line -> timing_type]} {
        set in_setup [expr {$timing_type eq "setup_rising"}]
    }
    if {$in_setup && [regexp {^(\s+values\(")([-0-9.]+)("\);)$} $line -> lead value tail]} {
        set line "$lead[format %.5f [expr {$value + 20.0}]]$tail"
    }
    lappend shifted $line
}
set file [open $output_dir/setup_late.lib w]
puts -nonewline $file [join $shifted \n]
close $file

# a hold arc from m_desc_ready to clk_noc, which no path of the block has, so the derating session cannot
# measure it
set file [open $underated_file]
set text [read $file]
close $file
set arc {      timing() {
        related_pin : "clk_noc";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("20.00000");
        }
      }
}
set anchor "    pin(\"m_desc_ready\") \{\n      direction : input;\n      capacitance : "
set start [string first $anchor $text]
if {$start < 0} {
    error "no m_desc_ready pin in $underated_file"
}
set start [expr {[string first \n $text [expr {$start + [string length $anchor]}]] + 1}]
set file [open $output_dir/hold_unmeasurable.lib w]
puts -nonewline $file [string range $text 0 [expr {$start - 1}]]$arc[string range $text $start end]
close $file
