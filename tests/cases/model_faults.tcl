lassign $argv model_file output_file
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
set file [open $output_file w]
puts -nonewline $file [join $shifted \n]
close $file
