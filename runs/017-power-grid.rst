Power grid for bump feeds
=========================

Run 011 read 3.84% of static drop on VDD with the grid fed over every M9 strap. Since then the sign-off
configuration feeds the grid only at the bumps of the specification (40 um checkerboard, 16 um pads), with one
point on each M9 strap under a pad. The drop was estimated on the global-route database of runs/014 with
OpenROAD's grid analysis, the sign-off resistances of each layer and via, and each instance's power from run
011's sign-off power analysis (34,410 of the database's instances found by name, hold buffers and repeaters
left out, so the figures are low).

.. list-table::
   :header-rows: 1

   * - feed and grid
     - VDD drop
   * - one point on each strap under a pad, grid of runs/014
     - 3.99% (average 14.3 mV)
   * - seven points 2.5 um apart along each strap under a pad, grid of runs/014
     - 2.48% (average 6.5 mV)
   * - the same, M8 and M9 resistance times 0.37
     - 1.80%
   * - the same and M5 with its vias times 0.5
     - 1.53%
   * - the same and M6, M7 with their vias times 0.5 (in place of M5)
     - 1.51%
   * - the same and M1, M2 times 0.5 (in place of M5)
     - 1.72%

A single point on a 1.6 um M9 strap of 0.4 ohm a square adds a spreading resistance that a 16 um pad does not
have, so the configuration now feeds each strap under a pad at seven points along it. The worst drop lay at
the north bus stage (``u_noc_stage1``, y 190 to 200 um, x 40 to 70 um), which is 40 um from the nearest VDD
bump, and over the row buffer's south half.

The grid now has M8 and M9 straps of 1.6 um at a 4.0 um pitch for each net (10.8 um before), which carry no
signal, and M5 straps at a 2.7 um pitch (5.4 um before). The sources are written from the power grid
database by ``scripts/bump_sources.tcl``: 224 points on VDD and 147 on VSS. On the placed database of the new
grid, with the same instance power (31,433 of 42,294 instances), the estimate is 1.13% on VDD and 1.07% on
VSS, 6 mV at the north bus stage. Placement came out the same to the report line. The sign-off figure needs
the final database.
