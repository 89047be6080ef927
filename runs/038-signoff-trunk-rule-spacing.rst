Sign-off run of c591c9a: the trunk rule at 104 nm spacing, the clk_core top net on the rule
==========================================================================================

``make signoff`` from a fresh clone of commit c591c9a, with ``build/`` an empty link under /var/cache, run end to
end with nothing changed in the clone (3 h 56 min wall time with the sign-off and own checks, 13.0 GB peak). It is the first end-to-end
run of the changes after runs/034: the ECO stage keeping the trunk's wires as routed (commit 85ecafa), the trunk
rule's spacing at the table's spacing plus half the difference of width, 104 nm (runs/037), and the clk_core
tree's top net on that rule.

Result: SIGNOFF FAIL, 28 checks pass; only ``electrical`` fails (4 data pins over 120 ps at SS). ``routing``,
``drc`` and ``lvs`` pass, each of which failed in runs/034. Of the own checks, the clock-tree pin slew now passes
at every corner and mode; the clock wire below M6 fails on 140.6 um.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak memory
     - notes
   * - synth, floorplan, pdn, place, cts
     - 42, 12, 67, 195, 202 s
     - 1.8 GB
     - clock stage: trunk rule width 96 nm, spacing 104 nm on M6 and M7; worst clock pin 89.2 ps in the placement estimate, 3 pins over 70 ps (as in runs/034)
   * - route
     - 4,573 s
     - 12.4 GB
     - global route without overflow; 0 violations after 10 iterations; trunk runs on M7 (root 89.8, north 89.6, south 95.2 um), feeds on M6 (53.4, 53.0 um); ``clknet_0_clk_core`` M6 75.3, M7 64.3, M5 9.0 um
   * - eco
     - 2,951 s
     - 13.0 GB
     - 5 clock leaves split, 629 nets touched, the 6 nets on the trunk rule kept; 0 violations after 10 iterations; the kept nets' wires unchanged
   * - patch, patch2, patch3
     - 1,231, 981, 1,607 s
     - 12.9 GB
     - 97, 5 and 5 cells new or resized; 0 router violations each
   * - final
     - 134 s
     - 0.8 GB
     -

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - runs/034 (6e2993e)
     - runs/038 (c591c9a)
   * - electrical (120 ps, SS, TT, FF)
     - 0 pins; worst 114.7 ps at SS
     - **4 pins at SS in both modes**: ``slow_driver26435/A`` 139.2 ps, ``hold21463/Y`` 138.8 ps, ``wire26434/A`` 123.9 ps, ``hold20962/Y`` 123.6 ps
   * - setup, SS with aging
     - +19.1 ps
     - +12.6 ps (+32.1 ps without aging)
   * - hold, FF / SS
     - +7.0 / +7.1 ps
     - +6.5 / +7.1 ps
   * - port skew, func SS
     - 16.7 ps clk_core, 4.1 ps clk_noc
     - 32.8 ps clk_core (``u_ingress._576_/CLK``), 4.3 ps clk_noc; limits 50 and 45.5 ps
   * - clock pin slew at TT (sign-off, 60 ps)
     - 39.1 ps
     - 44.5 ps
   * - static drop
     - 1.10%
     - 1.10%
   * - routing
     - 101 markers
     - pass
   * - lvs, drc
     - 59 missing wires, 7 V1.M2.EN.2 markers
     - pass, pass

Figures: 85.3 mW, 550,171 um of wire, 44,998 placed cells, cell area 6,379.5 um2, die 26,159 um2.

The electrical misses
---------------------

The four pins are two nets, each from a row input's hold buffer beside its west-edge pin to a BUFx6f that the
patch rounds put in for it: ``hold21463`` (HB4xp67 at x 2.4 um, ``s_row_tdata[206]``) drives 20 um east to
``slow_driver26435`` at x 22.4 um, placed by the third round as a buffer "beside" the slow hold buffer, and
``hold20962`` (x 5.2 um, ``s_row_tdata[153]``) drives 18 um to ``wire26434`` at x 23.5 um. Legalization found no
room for the new buffers nearer than about 20 um from the edge, where the hold buffers of the row inputs fill
the rows. runs/034 had none over the limit with the same stages; this run's ECO touched 629 nets against 329.
A fourth patch round on this run's final patch database, as a trial at 4 threads in a build folder of its own
(``flow/patch.tcl`` with the fourth round reading the third's database; 1,680 s, 12.0 GB; 3 slew violations on
its extraction, 6 buffers in 3 nets, router violations 67, 16, 12, 0), then the final stage and ``signoff run
--only electrical``: still 4 pins over at SS, worse, ``wire26439/A`` 144.0 ps and ``hold21463/Y`` 143.7 ps. Its
new buffers also landed away from the west edge, so more rounds of the same repair do not close it. The
cause, the band of hold buffers along the west edge, is not removed.

Own checks
----------

- Clock-tree pin slew: pass at SS and FF in both modes; worst 56.0 ps at SS
  (``clkbuf_2_3_0_u_tree_flops.splitter_node[25].load_clock/A``) and 47.1 ps at FF. runs/034's one miss,
  ``clkbuf_1_1__f_clk_core/A`` at 74.2 ps, is gone with the clk_core top net kept on the rule.
- Clock wire above the leaves below M6: 140.6 um (runs/034: 121.9 um): M5 63.2, M4 51.1, M3 24.2, M2 2.1 um; the
  largest nets are a splitter clock net (12.3 um) and ``clknet_0_clk_core`` (7.4 um), the rest pieces of at most
  6.2 um near clock buffers' pins.
- SLVT share: pass (0%). Four-state simulation of RTL and netlist: pass (306 clk_core and 337 clk_noc cycles
  after reset). Scan shift: pass, 12 chains.
- Grade report: runs/038-grade-report.rst; the routed and clock-net pictures in doc/images are from this run.

No ``--record`` or ``--release`` run was made, since the run is not signed off, and the views were not built
on this database.
