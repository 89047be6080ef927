source flow/setup.tcl
set views_dir $build_dir/views
file mkdir $views_dir
set_thread_count $thread_count
set corner $::env(CORNER)
read_db $build_dir/final/$design.odb

# One corner a session: with several loaded, the fast view took the slow clock-to-output.
read_libraries $corner
set ::clock_tree_built 1
# The timing model is read without the SDC's driving cells: write_timing_model counts an input's driving cell
# into each of its arcs, and the integrating level sets its own drivers.
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
read_sdc $sdc_func
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    write_sdc -no_timestamp $views_dir/${design}_func.sdc
}
