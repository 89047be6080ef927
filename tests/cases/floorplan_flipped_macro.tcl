set block [ord::get_db_block]
set macro [$block findInst u_row_buffer.u_even_hi.u_macro]
set box [$macro getBBox]
set x [$box xMin]
set y [$box yMin]

# east column macro turned back to R0 in its own outline, so its pins face west into the row buffer
$macro setPlacementStatus PLACED
$macro setOrient R0
lassign [$macro getLocation] origin_x origin_y
$macro setLocation [expr {$origin_x + $x - [[$macro getBBox] xMin]}] [expr {$origin_y + $y - [[$macro getBBox] yMin]}]
$macro setPlacementStatus FIRM

write_db $::env(OUTPUT)
