read_db $::env(MIRROR_INPUT)
optimize_mirroring
set orients [open $::env(MIRROR_OUTPUT) w]
foreach inst [[ord::get_db_block] getInsts] {
    puts $orients [list [$inst getName] [$inst getOrient]]
}
close $orients
