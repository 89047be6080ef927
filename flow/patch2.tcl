# Second round of the patch stage, on the first round's routed database. On runs/028's databases the first
# round took the ECO stage's 39 pins over the slew limit (its own extraction) to 4 data pins over 120 ps at SS
# in sign-off, all on nets that the round itself had buffered and routed again; a second round left 1 and a
# third none, on the extraction that the patch stage reads, which matched sign-off's figures to 0.01 ps.
set patch_stage patch2
set patch_from patch
source flow/patch.tcl
