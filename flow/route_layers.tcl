# Global route keeps 15% of each layer in reserve, less than the platform's 25%, at which the vertical tracks
# over the ingress west of the row buffer overflowed (runs/006).
set_global_routing_layer_adjustment $signal_layer_min-$signal_layer_max 0.15

# The crossing bus is laid out for M7, yet the global router put 50 to 60 um of each 98 um run on M5, which has
# 1.5 times the resistance of M7, and the routed runs reached 108 to 120 ps at SS (runs/025). Over the row
# buffer's macros M5 carries little else than its straps, so most of its capacity is taken away there.
set row_buffer_box {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_row_buffer.* [$inst getName]]} {
        set box [$inst getBBox]
        set edges [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
        if {$row_buffer_box eq ""} {
            set row_buffer_box $edges
        } else {
            lassign $row_buffer_box x0 y0 x1 y1
            lassign $edges a0 b0 a1 b1
            set row_buffer_box [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
        }
    }
}
set_global_routing_region_adjustment $row_buffer_box -layer M5 -adjustment 0.9
