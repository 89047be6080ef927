ECO routing on the routed database
==================================

The ECO stage's first run on the routed database of runs/018 stopped with 1,551,156 router violations in
iteration 0. Three trials on a copy of that database, each on 4 threads and stopped within iteration 0, found
the cause:

.. list-table::
   :header-rows: 1

   * - before ``detailed_route``
     - violations at 30% of iteration 0
   * - nothing (fillers taken out)
     - 0 (0 at 50%)
   * - incremental global route, start and end, with no change
     - 0 (0 at 40%)
   * - ``extract_parasitics`` in the same session
     - 709,403

OpenRCX rewrites the wires that it reads, so the router then sees them as new. The ECO stage now extracts in
a session of its own (``scripts/extract_parasitics.tcl``) and reads the SPEF. Run so, the same repairs (102
buffers for 79 slew violations, one hold buffer, 185 nets taken up) routed with 474 violations at 30% of
iteration 0, 1,334 after it and 69 after iteration 1.

The router then stopped with DRT-1231 (``Pin u_noc_stage1._268_/SE does not have access point``), in the north
bus stage's strip, on a scan enable pin of a register that the repairs had not changed. With that net's wires
taken off too, the second attempt ended after 60 iterations with 44 violations (10 M2 shorts, 14 cut spacing
markers on V3 to V6, the rest shorts and end-of-line keep-outs on M2 to M5), spread over the ingress and the
repeater channel. The same happened on the routed database of the new power grid (runs/017): DRT-1231 at
``u_noc_stage1._462_/SE`` after iteration 1.

The ECO stage now takes every wire out after the repairs and routes the block again on the guides, as the
route stage does, with a 10% slew margin and a 10 ps hold margin for the change of route. The retry for a
pin that loses its access point (its net's wires taken off, up to four attempts) stays in the stage.
