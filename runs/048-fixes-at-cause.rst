Release 1.0's worse figures fixed at their causes: sign-off run of c76a63e
========================================================================

runs/046 was worse than release 1.0 in five figures. Commit c76a63e changes the flow at each cause that its
records show, and this run is one ``make signoff`` of c76a63e in a fresh clone beside the lock folder, with
``build/`` a link to an empty folder under /var/cache, from the synthesis to the sign-off without a stop, at the
flow's 8 threads. Two other flow runs shared the machine for most of it (2 h 39 min in all).

Result: **SIGNOFF PASS**, 29 checks pass, ``lock`` among them (not applicable: frozen, antenna, rebuilt, levels,
faults). Every own check passes but the clock wire below M6, 65.3 um. Against release 1.0 it is better in setup,
in hold at every corner, in port skew, in the static drop on both rails and in the worst data transition; it is
worse in the worst clock-tree pin (69.9 ps against 57.9 ps at SS, within the 70 ps limit by 0.1 ps), in setup at
TT and FF (+139.2 and +199.6 ps against +149.9 and +207.3 ps) and in the workload's power (85.32 against
85.26 mW). It is not released. runs/046 was worse in setup at TT and FF as well (+127.0 and +190.7 ps), which its
record did not list among its worse figures.

Machine: AMD EPYC (AVX2, no AVX-512), 15 cores, 47 GB; OpenROAD 26Q2, Yosys 0.69+post, KLayout 0.30.8,
signoff 1.6d.

The changes, each at its cause
------------------------------

.. list-table::
   :header-rows: 1

   * - figure, runs/046 against release 1.0
     - cause (runs/046)
     - change in c76a63e
   * - VDD drop 1.21% against 1.10%
     - the die one site narrower moved the state macros 54 nm west, and the odd macro lost one VDD strap on its
       rails (132 against 176 M4 to M5 vias; the worst drop is at its VDD pin)
     - each state macro takes the site within half a strap pitch that puts the most VDD straps wholly on its
       rails (even 1.080 um west, odd 0.162 um east; 4 VDD and 3 VSS straps, 176 VDD vias on each, in the pdn
       stage's ``macro_vias.rpt``)
   * - clock-tree pin slew 60.5 ps against 57.9 ps
     - ``clknet_0_clk_core_regs``, BUFx24 with eight delay lines across 91 um
     - that net on the clock trunk's wide rule
   * - data slew 115.9 ps against 107.9 ps
     - an AO21x2 driving 34 um to its one load (``buffered_row[120]``)
     - the patch stage mends weak drivers from 110 ps on
   * - hold at SS 5.9 ps against 6.1 ps
     - the patch stage's hold margin of 5 ps
     - a margin of 7 ps
   * - (weakness) port budgets in the ECO stage
     - the ECO stage read the SDC before its extracted wires
     - the SDC is read again on them, as in the patch stage

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (runs/042)
     - runs/046 and runs/047
     - this run
   * - setup at SS with aging
     - +11.7 ps
     - +18.5 ps
     - +13.1 ps, a path at an SRAM (estimate): ``u_buffer_manager._64_`` to the even state macro's
       ``wdata_in[52]``; clk_noc +22.0 ps (``scan_out[10]``)
   * - setup at TT / FF
     - +149.9 / +207.3 ps
     - +127.0 / +190.7 ps
     - **+139.2 / +199.6 ps**
   * - hold at FF / SS / TT
     - +4.5 / +6.1 / +5.4 ps
     - +5.3 / +5.9 / +9.1 ps
     - +7.1 / +22.8 / +14.6 ps
   * - port skew clk_core / clk_noc
     - 32.2 / 5.1 ps
     - 33.9 / 4.2 ps
     - 21.2 / 3.5 ps (``u_level6._34_``; the row input registers stand nearer the mean)
   * - static drop VDD / VSS
     - 1.103% / 1.029%
     - 1.206% / 0.929%
     - 1.058% / 1.025%, worst at the odd state macro
   * - worst data transition at SS
     - 107.9 ps
     - 115.9 ps
     - 107.8 ps (``wire26862/A``)
   * - worst clock-tree pin at SS / FF
     - 57.9 / 49.1 ps
     - 60.5 / 52.3 ps
     - **69.9 / 60.7 ps** (``clkbuf_leaf_13_clk_core/A``, ``clkbuf_leaf_0_clk_core/A``)
   * - clock pin slew at TT (sign-off)
     - 44.5 ps
     - 26.9 ps
     - 27.2 ps
   * - power, workload
     - 85.26 mW
     - 84.84 mW
     - **85.32 mW**
   * - wire, placed cells
     - 550,046 um, 44,905
     - 542,061 um, 44,645
     - 548,887 um, 45,373
   * - clock wire below M6
     - 119.7 um
     - 33.3 um
     - 65.3 um (below)

Hold buffers: 4,108 in the clock stage (runs/046: 3,836).

What moved
----------

The state macros' move changed the whole placement. At the route stage's first global route, the worst setup
fell from +22.17 ps (runs/046) to +1.19 ps and the worst hold from +5.40 to -0.76 ps; the worst paths are the
even state macro's write data from ``u_buffer_manager._64_``, whose clock arrives at 425 ps, among the latest.
The route stage's setup repair then turned 17 hold buffers into BUFx2 (1 in runs/046), and the stage ended at
-7.45 ps setup and -14.56 ps hold on its global route. Routed, before the ECO stage's repairs, it read +4.76 and
-9.74 ps (runs/046: +22.89 and -0.72 ps). The ECO and patch stages recovered both: +13.1 ps setup and +7.1 ps
hold at FF in sign-off. Commit bdfb358 had taken the strap alignment out on the route-stage figures alone,
before this run had ended; 430c6d8 puts it back.

A side trial of bdfb358 (the state macros at runs/046's places, every other change of c76a63e) from an empty
build gave runs/046's databases up to the placement by hash, and +18.05 ps setup and +1.44 ps hold after the
route stage's repairs on its global route (runs/046: +19.58 and +3.71 ps). It was stopped in the ECO stage
when the floorplan went back to c76a63e's.

The worst clock-tree pins
-------------------------

On the sign-off SPEF at SS, the pins over 60 ps are on three nets, all with large drivers: the tree builder's
``delaynet_20_clk_core`` (BUFx16f, 150 um across, 69.9 ps), ``clknet_1_0__leaf_clk_core`` (BUFx24, 140 um,
67.5 ps) and ``clknet_0_u_level5.stage_clock`` (BUFx24, eight loads over 64 um, 61.7 ps). The clock stage sizes
drivers on its placement estimate, which read every clock pin within 53.3 ps. ``clknet_0_clk_core_regs``, the
cause in runs/046, reads 40.7 ps on the wide rule.

Clock wire below M6
-------------------

65.3 um in 20 pieces beside pins (M5 36.7, M3 27.3, M4 1.3 um), of which 35.7 um is one net:
``clknet_1_0_0_u_tree_flops.splitter_node[28].load_clock`` runs 27.9 and 7.9 um vertically on M5 at x = 11.9 um,
near the west edge, from its driver's pin. The other 19 pieces, 29.6 um, are of runs/046's kind. The route
stage's round of routing the counted nets again raised them here (61.3 to 74.2 um); the ECO stage's lowered them
(77.8 to 65.3 um).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak memory
   * - synth, floorplan, pdn, place, cts
     - 31, 11, 65, 166, 177 s
     - 1.8 GB
   * - route
     - 3,138 s
     - 12.4 GB
   * - eco
     - 2,344 s
     - 13.9 GB
   * - patch, patch2, patch3
     - 1,089, 680, 615 s
     - 13.3 GB
   * - final
     - 49 s
     - 0.8 GB

Stage hashes (sha256, first 16 digits): synth netlist a0e50116a499a521 (as runs/046), floorplan
21e2113dca495b37, pdn ddf77a9c4fb63c09, place 190ffed30ba80d31, cts 7f37856b8b90049f, route 4511f9d78daadc47, eco
a26bcea3775cf878, patch3 and final bc680db5ae3fecd5, final netlist dccdfe6e13a20f14, GDS 7fdce6277e6298d3. From the
route stage on, a database's bytes and the GDS's date records change from run to run with the same layout
(runs/047), so a rebuild is compared by DEF, netlist and GDS without dates. A clean ``make signoff`` of a later
commit whose flow files up to the route stage equal c76a63e's (ef18882, which widened slow clock nets in its ECO
stage), stopped in its ECO stage, wrote the same route guides and the same global-route report as this run.

Checks: ``lock``, ``design``, ``bench``, ``coverage``, ``mutants``, ``gatesim``, ``size``, ``equiv``, ``rtl``,
``structure``, ``crossings``, ``placement``, ``macros``, ``grid``, ``routing``, ``power``, ``ir``, ``drc``, ``lvs``,
``corners``, ``parasitics``, ``slack``, ``clocks``, ``electrical``, ``sdc``, ``constrained``, ``exceptions``, ``goals``
and ``record`` pass. Own checks: SLVT share 0.00%, clock-tree pins within 70 ps at SS and FF in both modes (worst
69.9 ps), four-state simulations of RTL and netlist, scan shift through the 12 chains pass; the clock wire below
M6 fails (65.339 um).

The grade report of this run is runs/048-grade-report.rst (``make grade-report``), and its pictures are
``doc/images/runs048_routed.png`` (the final stage's picture) and ``doc/images/runs048_clock_nets.png`` (the clock
nets above the leaves; the red line near the west edge is the M5 run named above).
