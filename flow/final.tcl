source flow/setup.tcl
set stage_dir $build_dir/final
file mkdir $stage_dir
set_thread_count $thread_count
read_db $build_dir/patch3/$design.odb
read_libraries SS
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# The database and the DEF are written before extraction, which drops the router's patches.
write_db $stage_dir/$design.odb
write_def $stage_dir/$design.def
write_verilog $stage_dir/$design.v

# The GDS is streamed with the kit's technology file, whose LEF paths count from the DEF's folder, and the cell
# layouts of every flavour merged in. The SRAM and register file macros have no layout.
set layer_tech $stage_dir/$design.lyt
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform_dir/KLayout/asap7.lyt \
    --output $layer_tech --lef-files $tech_lef {*}$cell_lefs {*}$macro_lefs --reference-dir $stage_dir
set cell_layouts {}
foreach vt $vt_list {
    lappend cell_layouts $platform_dir/gds/asap7sc7p5t_28_[string range $vt 0 end-2]_220121a.gds
}
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=$design -rd in_def=$stage_dir/$design.def -rd in_files=[join $cell_layouts] \
    -rd seal_file= -rd out_file=$stage_dir/$design.gds -rd tech_file=$layer_tech -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# layout picture, drawn without the filler and decap cells, which would cover every free site
remove_fillers
write_def $stage_dir/picture.def
exec klayout -zz -r flow/layout_image.py -rd design=$stage_dir/picture.def \
    -rd lefs=[join [concat $tech_lef $cell_lefs $macro_lefs]] -rd png=$stage_dir/$design.png

# timing at SS on extracted parasitics, functional mode
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max > $stage_dir/summary.rpt
report_worst_slack -min >> $stage_dir/summary.rpt
report_tns >> $stage_dir/summary.rpt
report_clock_skew -setup >> $stage_dir/summary.rpt
tee -quiet -append -file $stage_dir/summary.rpt {report_design_area}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $stage_dir/summary.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $stage_dir/paths.rpt
