# GRADE_AGING=0 leaves out the 4% aging derate and nothing else, for the grade report's slack without it.
set aging [expr {[info exists ::env(GRADE_AGING)] ? $::env(GRADE_AGING) : 1}]
set aging_late [expr {$aging ? 1.04 : 1.0}]

# on-chip variation and aging
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay [format %.3f [expr {1.05 * $aging_late}]]
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# kit views by family and corner
proc grade_family {name} {
    return [regsub {_(SS|FF|TT)_nldm_.*} $name {}]
}
set liberty_folders {}
if {[info exists ::env(FLOW_HOME)]} {
    lappend liberty_folders [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
}
foreach library [get_libs *] {
    lappend liberty_folders [file dirname [get_property $library filename]]
}
set corner_views {}
foreach folder [lsort -unique $liberty_folders] {
    foreach file [glob -nocomplain -directory $folder *.lib *.lib.gz] {
        if {[regexp {_(SS|FF)_nldm_} [file tail $file]]} {
            dict set corner_views [grade_family [file tail $file]] 1
        }
    }
}

# A family with no slow or fast view (the fakeram and fakeregfile macros) is timed by its typical view at every
# corner, so its cells get 10% early and late on their arcs, with the aging on top, and their setup and hold
# checks get 10% more, with the aging on top of the setup: 57.2 ps of setup and 55.0 ps of hold for the
# macros' 50 ps. A -cell_delay derate scales arcs only; the checks need -cell_check.
set typical_cells {}
foreach library [get_libs *] {
    if {![dict exists $corner_views [grade_family [get_property $library name]]]} {
        lappend typical_cells {*}[get_lib_cells [get_property $library name]/*]
    }
}
if {[llength $typical_cells]} {
    set_timing_derate -early -cell_delay 0.90 $typical_cells
    set_timing_derate -late -cell_delay [format %.3f [expr {1.10 * $aging_late}]] $typical_cells
    set_timing_derate -early -cell_check 1.10 $typical_cells
    set_timing_derate -late -cell_check [format %.3f [expr {1.10 * $aging_late}]] $typical_cells
}

# transition limits
set_max_transition 120 [current_design]
set_max_transition -clock_path 70 [all_clocks]
