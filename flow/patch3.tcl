# Third round of the patch stage, on the second round's routed database (see flow/patch2.tcl). A round that
# finds nothing to repair leaves the database's wires as they are.
set patch_stage patch3
set patch_from patch2
source flow/patch.tcl
