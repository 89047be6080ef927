yosys -import
source flow/setup.tcl
set synth_dir $build_dir/synth
file mkdir $synth_dir

# cells and macros as black boxes
set map_libs {}
foreach lib $libs(SS) {
    if {[string match *_${vt_primary}_* $lib] || [lsearch -exact $macro_names [file rootname [file tail $lib]]] >= 0} {
        lappend map_libs $lib
    }
}
foreach lib $map_libs {
    read_liberty -lib $lib
}

# elaborate
read_slang --top $design --keep-hierarchy --ignore-assertions {*}$rtl_files
hierarchy -check -top $design

# Units keep their hierarchy through mapping, so that their cells can be counted and keep the unit's name
# as a prefix after the final flatten. Wrappers and small helpers are flattened into their unit.
set unit_modules [tee -q -s result.string select -list-mod $design/c:* %M]
setattr -mod -set keep_hierarchy 1 {*}$unit_modules
synth -top $design -flatten -noabc -run :fine -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
select -assert-none t:\$dlatch t:\$adlatch t:\$_DLATCH_*
synth -top $design -noabc -run fine:check

# flops
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_${vt_primary}_SS_nldm_220123.lib {*}[concat {*}[lmap cell $dont_use {list -dont_use $cell}]]
opt
setundef -zero

# Combinational logic is mapped by the delay-oriented script of the kit's flow (its "area" script), with no
# adder map, which closed ASAP7 blocks of this size at a shorter period than the speed script. Driver and
# load are the kit flow's (four BUFx1 inputs).
set abc_constraints [open $synth_dir/abc.constr w]
puts $abc_constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $abc_constraints "set_load 3.898"
close $abc_constraints
abc -script $::env(FLOW_HOME)/scripts/abc_area.script {*}[concat {*}[lmap lib $map_libs {list -liberty $lib}]] \
    {*}[concat {*}[lmap cell $dont_use {list -dont_use $cell}]] -constr $synth_dir/abc.constr
opt_clean -purge

# cell count by unit
tee -q -o $synth_dir/stat_units.log stat -json -top $design {*}[concat {*}[lmap lib $map_libs {list -liberty $lib}]]
# The log of stat also holds the Liberty reader's lines, so the JSON is taken from the first line that opens it.
set stat_file [open $synth_dir/stat_units.log]
set stat_text [read $stat_file]
close $stat_file
set stat [json::json2dict [string range $stat_text [string first "\n\{" $stat_text] end]]
set design_figures [dict get $stat design]
set count_file [open $synth_dir/cells_by_unit.txt w]
puts $count_file [format "%-20s %8s %8s %10s" instance cells flops area_um2]
set unit_area 0.0
dict for {module figures} [dict get $stat modules] {
    if {[string first . $module] < 0} {
        continue
    }
    set flops 0
    dict for {type count} [dict get $figures num_cells_by_type] {
        if {[string match DFF* $type]} {
            incr flops $count
        }
    }
    set unit_area [expr {$unit_area + [dict get $figures area]}]
    puts $count_file [format "%-20s %8d %8d %10.1f" [lindex [split $module .] end] [dict get $figures num_cells] $flops [dict get $figures area]]
}
set top_figures [dict get $stat modules \\$design]
puts $count_file [format "%-20s %8d %8s %10.1f" (top) [dict get $top_figures num_cells] "" [expr {[dict get $design_figures area] - $unit_area}]]
puts $count_file [format "%-20s %8d %8s %10.1f" total [dict get $design_figures num_cells] "" [dict get $design_figures area]]
close $count_file

# flatten and finish
setattr -mod -unset keep_hierarchy {*}$unit_modules
flatten
opt_clean -purge

# Cells keep their unit's instance name as a prefix, so that later stages can count and group them by unit.
foreach module $unit_modules {
    set unit [lindex [split $module .] end]
    yosys rename -enumerate -pattern "${unit}._%_" "c:\$flatten\\${unit}.*"
}
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell
splitnets
opt_clean -purge
check -assert -mapped
tee -o $synth_dir/stat.txt stat {*}[concat {*}[lmap lib $map_libs {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec $synth_dir/$design.v
