Detailed route of the first routed run
======================================

The route stage of this run reached its global-route checkpoint (no overflow, setup -110.3 ps and hold -89.8 ps
on global-route parasitics) and then stopped at the detailed router's call:

::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The layer limits were taken out of the call, which now follows ``set_routing_layers``. To save the 18 minutes
of global route and repair, the rest of the stage (antenna check, detailed route, fill) was run once from the
stage's checkpoint ``global_route.odb`` with the same commands, outside make. A clean ``make route`` with the
corrected script has not been run.

The router ended after 2 h 7 min (8 threads, 11.2 GB peak) with 4 violations. Its violations by iteration:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - violations
     - 25,709
     - 10,440
     - 10,532
     - 4,056
     - 2,812
     - 2,315
     - 2,021
     - 1,605
     - 1,221
     - 980

At iteration 5, 2,188 of the 2,315 markers lay in the south bus strip (x 40 to 100 um, y 0 to 20 um), where the
second bus stage's 576 flops, their reset gates and the 576 M7 pins of ``noc_rd_out`` share 17 rows, and 98 in the
north strip. By kind: end-of-line keep-out 1,023, shorts 627, end-of-line spacing 231, metal spacing 218, cut
spacing 180, on M2 to M5 mostly. Each iteration took about 5 minutes from the third to the twelfth. It reached 19
at iteration 14, 6 at iteration 21 and 4 at iteration 33, and ran on to iteration 53 without clearing them, so
about 35 of its 127 minutes changed nothing. The 4 left are M4 spacing between the row-buffer macros' edges and
wires at the abutting level-6 and level-7 SRAMs (y 149.16 um) and between the two east macros (y 102.36 um), which
the floorplan places edge to edge.

Also open from this run: the bus run between the stages is not repaired by design (its nets are held
untouched for a straight M7 wire), but at a 15% reserve the band has about 490 M7 tracks for 576 bits, so
global route put part of the bus on M5 and read up to 467 ps of slew at the second stage (190 pins over
120 ps). The M7 reserve in the bus band should be zero.
