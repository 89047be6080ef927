Clock trunk, clock layers and bus slew
======================================

Runs/022 ended SIGNOFF OPEN on six slew pins, and two of the project's checks failed: 37 clock pins over 70 ps
at SS and 1,928 um of clock wire above the leaves below M6. This record covers the trials, run stage by stage
in scratch build folders on the databases of runs/022 and on a new placement from the scripts under test, and
the changes they led to (commit c497bca).

clk_noc
-------

The tree builder placed the clk_noc root at the middle of the core, 100 um from the pin, and joined both bus
strips through level-1 nets that reached north and south at once. ``clknet_1_0_0_clk_noc`` had 165 um of wire
(M6 49 um, M7 116 um) to four loads, 31.3 fF and 2.67 kOhm in the extraction, and its pins read 133 to 139 ps.
The clock stage now removes the tree builder's 16 buffers above the 97 leaf buffers and builds the trunk that
the specification describes: root at the pin, two turn buffers in the repeater channel, a feed and four
branches per strip.

.. list-table::
   :header-rows: 1

   * - clock stage, placement estimate at SS
     - runs/022 flow
     - trunk
   * - clk_noc registers, mean arrival north / south
     - 234.1 / 236.9 ps
     - 203.6 / 202.6 ps
   * - clk_noc registers, earliest to latest
     - 206.0 to 267.3 ps
     - 201.5 to 206.2 ps
   * - worst clock pin slew, both clocks
     - not reported
     - 69.1 ps, no pin over 70 ps

Each clock pin has a BUFx16f root beside it. The pins were also moved to the clock layers (clk_core on M6,
clk_noc on M7) and moved back after runs/026, whose global placement diverged with them.
A sizing pass moves each clock buffer up one size while its loads see more than 50 ps (36 buffers in the
trial). The SRAM clock buffers became BUFx8 and their pins read 37 ps in the estimate, against 64 ps behind
BUFx4.

Hold buffers at the clock stage rose from 3,371 to 4,311 in the first trial. By the endpoint each chain
serves, 365 more sat on the row inputs (``u_ingress`` D pins): the row input gate stood 14 ps ahead of the
target instead of the intended 45, because the balance only delays. Fed from the clk_core root beside the
pin, the gate is now delayed to its offset, and the row inputs take 14 hold buffers (28 in runs/022). The
remaining rise, to 4,077, is on register-to-register paths in the egress (+220) and the tree (+87 on scan
inputs), where the balance at SS leaves group arrivals that differ at FF. Two variants were timed at the
clock stage and left out: no sizing pass (4,056 hold buffers, 3 clock pins over 70 ps in the estimate) and a
sizing target of 60 ps (4,050). A pass that delays the SRAM clock buffers to 100 ps ahead of the target
inserted nothing on this tree and was dropped.

Clock wire below M6
-------------------

The global router was run alone on the clock stage's database of runs/022 and the guides of the 481 nets above
the leaves were measured, counting segments longer than 1.2 um on M2 to M5.

.. list-table::
   :header-rows: 1

   * - global route
     - M5
     - M4
     - M3
     - M2
     - nets
   * - route stage of runs/022 (full route, then two incremental rounds)
     - 1,563 um
     - 226 um
     - 24 um
     - 4 um
     - 51
   * - one full route, 20 passes to remove overflow
     - 1,219 um
     - 265 um
     - 22 um
     - 0
     - 41
   * - one full route, no overflow passes (4,128 overflow left)
     - 0
     - 0
     - 0
     - 0
     - 0

Two causes show. The incremental global route gives the nets that it routes again the signal layers:
``clknet_1_1_0_clk_noc`` had its 95 um run on M7 in a full route and on M5 after one incremental round in which
two of its buffers moved by 0.54 um. And the passes that remove overflow route again, on any layer, the nets
that they take up, which in the dense north-west took the gated trees' first nets (``clknet_0`` of
``u_tree_flops.splitter_node[4]``: 103 um) to M4 and M5. M6 and M7 were not short there: their mean demand was
one net a tile against about seven tracks.

The route and ECO stages now route the whole block after each repair instead of incrementally, and the clock
nets above the leaves keep the guides of a first route without overflow passes, while every other net takes
the guides of the full route. On the clock stage's database of runs/022 that left 416 clock nets with no guide
segment below M6, and the routed check is the measure.

Bus slew
--------

The bus runs behind the repeaters read up to 108 ps at SS in runs/022 (worst ``u_noc_stage2._1661_/A``), the
runs ahead of them up to 120 ps (``bus_repeater_150/A``), and in the route stage every run had 48 to 61 um of
its 98 um off M7 on average. A what-if on the final database of runs/022 with sign-off's SS parasitics:

.. list-table::
   :header-rows: 1

   * - repeater
     - worst slew behind the repeaters
     - pins over 100 ps
   * - BUFx6f
     - 107.9 ps
     - 14
   * - BUFx10
     - 97.3 ps
     - 0
   * - BUFx12
     - 95.7 ps
     - 0
   * - BUFx12f
     - 93.8 ps
     - 0

The runs are dominated by their wire and its coupling. BUFx10 in six rows, the largest that fits the 0.768 um
per bit, was tried and given up in runs/026: the two rows left free could not hold the route stage's repair
buffers. The repeaters stay BUFx6f in five rows. Over the row buffer M5 gives 90% of its capacity to the
straps, so the bus takes M7 (global route of the trial: M5 demand 163k against 212k, M7 191k against 146k, no overflow). Keeping
the bus nets out of the ECO and patch repairs, and taking out the patch stage's slew buffers that
legalization moved more than 10 um, were tried and given up in runs/026. The three data pins of runs/022 were checked in a plain timing session on its final
database: the same 151.2, 130.1 and 128.9 ps with and without the grade set-up, so the extraction and not the
derate decides them.

Not checked here
----------------

The trials stopped before detailed routing. The routed clock layers, slews, hold and the ECO and patch stages
of the new scripts are measured in the sign-off run that follows (runs/026).
