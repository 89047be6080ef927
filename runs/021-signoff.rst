First sign-off of the current flow
==================================

The flow at commit e1a17e3 (grid of runs/017, hold cells of runs/016, ECO stage of runs/020) was built from
the synthesized netlist to GDS, and ``signoff run -j 8 signoff/range_partitioner.toml --record`` ran on its
final database with no sign-off row in the pending list. It wrote the first rows of ``runs/signoff.csv``.

::

    SIGNOFF FAIL range_partitioner (not signed off): 27 passed; failed: electrical; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 011 (first floorplan)
     - this run
   * - setup slack, SS, OCV and aging
     - -193.1 ps
     - +20.9 ps (``u_buffer_manager._211_/D``)
   * - hold slack, every mode and corner
     - -144.6 ps
     - +9.3 ps (``u_egress._1706_/D`` and ``u_noc_stage1._455_/SI`` at FF)
   * - port skew, clk_core / clk_noc (SS)
     - 149 ps / not listed
     - 27.7 ps / 38.0 ps (limits 50 and 45.5 ps)
   * - clock pin slew at TT
     - 89 ps
     - 37.0 ps (limit 60)
   * - data slew over 120 ps (SS)
     - 1,599 pins
     - 10 pins, worst 175.7 ps at ``u_egress._5636_/A2``
   * - static drop VDD / VSS, bump feeds
     - 3.84% / 3.53% (fed over every M9 strap)
     - 1.10% / 1.03%
   * - DRC, LVS, routing
     - pass
     - pass (0 router violations)
   * - power (workload)
     - not listed
     - 84.6 mW
   * - signal wire, vias
     - not listed
     - 540,870 um, 490,821

The failing slews are seven data pins at the egress and the ingress, whose nets the ECO stage's full reroute
laid longer than the routes that it had repaired, and the inputs of three clk_noc buffers
(``clkbuf_3_0_0_clk_noc``, ``clkbuf_3_1_0_clk_noc``, ``clkbuf_3_2_0_clk_noc``, 134 to 140 ps at SS). Those
three hang on one net of the clk_noc tree, driven by ``clkbuf_1_0_0_clk_noc`` at the middle of the west
half, which runs about 100 um south to the second bus stage's strip.

The project's own checks on the same database: SLVT 0% (pass), four-state simulation of the RTL and of the
final netlist (pass, 306 clk_core and 337 clk_noc cycles), scan shift through all 12 chains of the final
netlist (pass, 96 bits each), clock-pin slew against 70 ps (fail: 37 pins at SS, 7 at FF, among them the three
clk_noc buffers above, the SRAM clock buffers at 85 to 88 ps and the buffer manager's stage clock buffers at
71 to 86 ps), clock wire above the leaves below M6 (fail: 1,928 um, 1,603 um of it on M5; run 011 3,763 um).
The grade report reads setup +20.9 ps with aging and +51.1 ps without, hold +9.3 ps and +10.8 ps.
