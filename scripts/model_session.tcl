# The routed block as the timing models see it: one corner, the functional SDC without its driving cells, and
# the extracted parasitics. write_timing_model counts an input's driving cell into each of its arcs, and the
# integrating level sets its own drivers. OpenROAD only.
proc open_model_session {database corner parasitics} {
    global sdc_func
    read_db $database
    read_libraries $corner
    set ::clock_tree_built 1
    rename set_driving_cell set_driving_cell_of_sdc
    proc ::set_driving_cell {args} {}
    read_sdc $sdc_func
    rename ::set_driving_cell {}
    rename set_driving_cell_of_sdc set_driving_cell
    set_propagated_clock [all_clocks]
    read_spef $parasitics
}
