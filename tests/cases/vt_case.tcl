source flow/setup.tcl
set case_dir $::env(CASE_DIR)
file mkdir $case_dir

source $platform_dir/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $libs(SS) {
    read_liberty $lib
}
read_verilog tests/cases/vt_slvt_heavy.v
link_design vt_case
initialize_floorplan -site $site -die_area {0 0 20 20} -core_area {2 2 18 18}

# taps are placed but left out of the share
tapcell -distance 15 -tapcell_master TAPCELL_ASAP7_75t_L
write_db $case_dir/vt_case.odb
