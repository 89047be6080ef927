source flow/setup.tcl
source scripts/timing_session.tcl
set views_dir $build_dir/views
file mkdir $views_dir
set_thread_count 4
set view $::env(VIEW)

# abstract: pins as placed, obstructions on every layer that the block uses
if {$view eq "abstract"} {
    read_db $database
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    exit
}

# Each mode's SDC is read as sign-off reads it and written out flat, with the port budgets as numbers against
# the reference registers, so that it reads without the files it sourced.
if {$view eq "sdc"} {
    open_timing_session
    write_sdc -no_timestamp $views_dir/${design}_$mode.sdc
    exit
}

# One corner a session: with several loaded, the fast view took the slow clock-to-output.
source scripts/model_session.tcl
open_model_session $database $corner $parasitics

# The model is written without the derates and then shifted arc by arc to the derated flat times. VIEW=derate
# shifts a model that is already written, for the self-test.
source scripts/derate_timing_model.tcl
set derate_dir $build_dir/model_derates
file mkdir $derate_dir
set underated_model [expr {[info exists ::env(UNDERATED_MODEL)] ? $::env(UNDERATED_MODEL) : "$derate_dir/${design}_$corner.lib"}]
set derated_model [expr {[info exists ::env(DERATED_MODEL)] ? $::env(DERATED_MODEL) : "$views_dir/${design}_$corner.lib"}]
if {$view eq "model"} {
    write_timing_model -library_name ${design}_$corner $underated_model
}
if {[catch {derate_timing_model $underated_model $derated_model $derate_dir/[file rootname [file tail $derated_model]]_shifts.txt} message]} {
    file delete $derated_model
    puts "FAIL  $message"
    exit 1
}
