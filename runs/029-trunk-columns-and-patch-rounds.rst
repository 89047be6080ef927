clk_noc trunk columns and patch rounds
=======================================

Three pieces of work that decided the flow of commit 181caf9: trial rounds of the patch stage on the
databases of runs/028, a clean-clone run of commit 7670d6d stopped after its route stage, and the clock stage
of the trunk's new places. A clean-clone run of commit a4c9477 was started as well and stopped in its route
stage once the cause below was found; it has no figures of its own. All at 8 threads unless a figure says 6.

Patch rounds on runs/028's databases
------------------------------------

runs/028 ended with four data pins over 120 ps at SS, all behind BUFx3 repair buffers that drive 46 to 95 um
(``place14290/A`` 193.2 ps behind ``load_slew25876``, the bus runs behind ``wire25912``, ``wire25921`` and
``wire25929``). Commit 7670d6d leaves buffers weaker than BUFx6f out of the slew repair on routed wires (proc
``repair_routed_slew``) and runs the patch stage a second time on its own routed database. Trial rounds, each
in a build folder of its own, starting from runs/028's patch database; the figures after a round come from the
same extraction that the patch stage reads, which gave the same slews as sign-off's SS run of runs/028 to
0.01 ps (193.17, 156.47, 139.14 and 136.61 ps):

.. list-table::
   :header-rows: 1

   * - round
     - repair
     - route
     - after the round
   * - 2 (1,079 s, 12.3 GB)
     - 12 slew violations found, 10 buffers inserted (BUFx6f and up), 4 cells resized; largest move in
       legalization 48.6 um
     - 25 nets, 0 violations after 6 iterations
     - setup +3.7 ps, hold +7.2 ps; over 120 ps: ``wire25948/A`` 129.3 ps (a BUFx6f repair buffer of this round,
       legalized at x 99.9 um in the channel, 73 um east of its driver ``place14039``, a BUFx5) and the two
       clk_noc turn inputs (126.6 and 126.4 ps, the trunk of runs/028)
   * - 3 (1,238 s at 6 threads, 12.0 GB)
     - 2 slew violations found, 1 buffer inserted, largest move 25.5 um
     - 2 nets, 0 violations after 4 iterations
     - setup +4.7 ps, hold +7.2 ps; over 120 ps: only the two turn inputs
   * - 4
     - 1 violation found (a turn input, on a net kept from repair), nothing changed
     - none
     - as round 3

A round costs 18 to 21 minutes even for two nets, since the detailed router works over the whole block. The
legalization bound of ``detailed_placement -max_displacement {1500 100}`` is read in microns (DPL-0005:
27,777 sites, 370 rows), so it bounds nothing on this die; the earlier records' "1,500 sites" was wrong.

Commit a4c9477 adds the third round (``patch3``) and lets a round that changes no cell keep its wires.

Clean-clone run of 7670d6d, stopped after the route stage
---------------------------------------------------------

``make signoff`` from a fresh clone, ``build/`` an empty link. Synthesis to clock stage 48, 17, 67, 211 and
197 s; the clock stage placed the turn buffers and feeds 5.4 um west and east of the clk_noc pin (strips 210.7
and 209.2 ps). Route stage 3,022 s, 13.0 GB: setup +13.2 ps and hold +7.4 ps after the global route's
repairs; detailed route 0 violations after 10 iterations (17,165, 3,778, 3,403, 341, 95, 40, 5, 4, 4, 0). The
run was stopped in its ECO stage, because the routed trunk had failed again:

.. list-table::
   :header-rows: 1

   * - net (double width and spacing on M6, M7)
     - routed
   * - ``clk_noc_trunk``
     - M5 94.4 um at x 64.3 um at the default width, M6 in the channel; no M7
   * - ``clk_noc_north_run``
     - M5 88.6 um at x 58.2 um, directly under the VDD strap at 57.66 to 58.20 um; no M7
   * - ``clk_noc_south_run``
     - M7 94.0 um at x 67.2 um

The global route had given all three M7 guides. The M7 shapes within x 63.0 to 65.2 um and y 105 to 195 um
on the routed database: two bus bits at 63.23 and 63.30 um and one at 64.70 um, running the whole span, so
the column was free from the channel up to y 193.7 um. Above that, from the north edge's pins down to the
stage-1 registers' pins, the ``noc_rd_in`` wires stand on every other M7 track, five of them within 1.2 um
of the column (x 63.74, 64.06, 64.51, 64.64 and 64.90 um, ends between y 193.66 and 194.88 um). The root
stood at y 197.64 um, among those wires, so a run of double width and spacing could not reach it on M7, and
the router laid the whole run on M5. In runs/028 the root stood at the same place, with the same result.
The north run's column lay 0.3 um from a strap. The south run ended at y 6.3 um, above the south strip's
output wires.

Clock stage of 181caf9
----------------------

The root, the feeds and the branch buffers stand four rows inside each strip's registers, on the channel side
(y 193.32 and 7.29 um), below the lowest end of the north strip's input wires; the turn and feed columns lie
half way between the pin and the nearest M7 strap on each side, found by query: x 61.05 um (north run),
63.90 um (root's run at the pin) and 65.79 um (south run). Clock stage from the placement of this run (the
placement database was byte-identical with that of 7670d6d's trial folder): strips 203.8 and 203.5 ps,
setup +20.1 ps, hold +7.6 ps, 3,739 hold buffers; the clock pin slew on the placement estimate reads as
before (89.2 ps at ``u_pipeline_control._0_/CLK``, which the ECO stage's leaf split mends). The routed result
is runs/030.
