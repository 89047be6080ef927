Two clean sign-off runs: SIGNOFF PASS, clock wire below M6 6.1 and 17.8 um
==========================================================================

Two ``make signoff`` runs side by side, of commits 3d23fa0 (/work/rel25) and 0cc6d5b (a branch, /work/rel26),
each in a fresh clone beside the lock folder, ``build/`` a link to an empty folder under /var/cache, from the
synthesis to the own checks without a stop, at the flow's 8 threads (1 h 58 min each, own checks included). 0cc6d5b differs from
3d23fa0 only in letting the rounds that route the counted clock nets again take the nets on the trunk rule.
Both give SIGNOFF PASS. Main's flow is 0cc6d5b's (846c2aa), with the clock stage's script written into two procs
for repeated blocks (71fbd22); on these runs' placement that script gives the same clock-stage database (sha256
b4dc60887e290e29), and the later stages do not read it.

Their flow is runs/054's (close clock pins taken apart, wider clock guides, clock cells held in the route
stage) with:

- the free registers' tree top net at the default width (runs/055);
- the east half's net below the clk_core root (``clknet_1_0__leaf_clk_core``) on the trunk rule, for its far leaf
  86 um from its BUFx24 (runs/056: 74.4 ps at SS at the default width);
- in 3d23fa0, the rounds that route the counted clock nets again leaving the rule's nets alone (runs/057); in
  0cc6d5b, the rounds taking them;
- a BUFx12f halfway to the loads over the limit of a slow net behind a strong driver;
- setup repaired to 15 ps in the ECO stage and to 14 ps in each patch round, hold buffers not taking setup under
  12 ps;
- row inputs aimed 15 ps ahead in the clock stage (the same 9-cell delay line as 25 and 30 ps), and the ECO stage's
  swap of that line's cells for RVT while the row inputs stand more than 35 ps ahead of the routed mean.

Machine: AMD EPYC (AVX2, no AVX-512), 15 cores, 47 GB; OpenROAD 26Q2, Yosys 0.69+post, KLayout 0.30.8,
signoff 1.6d.

Result
------

Both: **SIGNOFF PASS**, 29 checks pass, ``lock`` among them (not applicable: frozen, antenna, rebuilt, levels,
faults). Own checks: the SLVT share (0.00%), the clock-tree pin slew at SS and FF in both modes, the four-state
simulations of RTL and netlist and the scan shift through the 12 chains pass; the clock wire below M6 fails, at
6.098 um in 4 pieces (0cc6d5b) and 17.849 um in 10 pieces (3d23fa0). ``make`` ends with status 2 on that check.
The pictures of 0cc6d5b's routed block and of its clock nets above the leaves are ``doc/images/runs058_routed.png``
(the final stage's picture) and ``doc/images/runs058_clock_nets.png`` (``make clock-picture``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (runs/042)
     - runs/048 (c76a63e)
     - 3d23fa0
     - 0cc6d5b (main's flow)
   * - setup at SS with aging
     - +11.7 ps
     - +13.1 ps
     - +21.2 ps (``m_wr_ready`` to ``u_egress._829_``)
     - +19.7 ps (``u_buffer_manager._64_`` to the even state macro, an SRAM view's estimate)
   * - setup at TT / FF
     - +149.9 / +207.3 ps
     - +139.2 / +199.6 ps
     - +157.4 / +221.9 ps
     - +163.9 / +218.7 ps
   * - hold at FF / SS / TT
     - +4.5 / +6.1 / +5.4 ps
     - +7.1 / +22.8 / +14.6 ps
     - +7.1 / +15.1 / +15.6 ps
     - +7.2 / +14.1 / +15.5 ps (FF: ``u_tree_flops._384_`` to ``u_level5._51_``)
   * - port skew clk_core / clk_noc, at SS
     - 32.2 / 5.1 ps
     - 21.2 / 3.5 ps
     - 46.4 / 7.4 ps
     - 45.6 / 6.5 ps (clk_core: ``u_tree_flops._667_`` 45.6 ps after the mean)
   * - worst data transition at SS / TT / FF
     - 107.9 / 101.9 / 100.3 ps
     - 107.8 / 101.5 / 102.3 ps
     - 109.9 / 105.4 / 104.9 ps
     - 109.1 / 102.4 / 103.3 ps
   * - worst clock-tree pin at SS / FF
     - 57.9 / 49.1 ps
     - 69.9 / 60.7 ps
     - 64.4 / 61.0 ps
     - 63.9 / 61.6 ps
   * - clock pin slew at TT (sign-off)
     - 44.5 ps
     - 27.2 ps
     - 31.2 ps
     - 28.1 ps
   * - static drop VDD / VSS
     - 1.103% / 1.029%
     - 1.058% / 1.025%
     - 1.058% / 1.025%
     - 1.058% / 1.025%
   * - power, workload
     - 85.26 mW
     - 85.32 mW
     - 85.81 mW
     - 85.84 mW
   * - wire, placed cells, cell area
     - 550,046 um, 44,905, 6,366.9 um2
     - 548,887 um, 45,373, 6,408.2 um2
     - 557,651 um, 45,870, 6,462.9 um2
     - 558,597 um, 45,896, 6,466.5 um2
   * - hold buffers in the clock stage
     - 3,739
     - 4,108
     - 4,614
     - 4,614
   * - clock wire below M6
     - 119.7 um
     - 65.3 um
     - 17.8 um in 10 pieces
     - **6.1 um** in 4 pieces

Against release 1.0, 0cc6d5b's run is better in setup at every corner, in hold at every corner, in the clock pin
slew at TT and in the drop, and worse in port skew (45.6 against 32.2 ps, inside the 50 ps limit), in the worst
data transition (109.1 against 107.9 ps), in the worst clock-tree pin (63.9 against 57.9 ps, inside 70 ps) and in
power (85.84 against 85.26 mW). Its clock wire below M6, 6.1 um, is the lowest of any run that passes sign-off
(runs/046 and runs/047: 33.3 um) and not zero, so no release 1.1 is made, and no ``--record`` or ``--release`` run,
views or integration figures were made for it.

In both runs the row input registers stood 28.6 and 29.3 ps ahead of the mean on the ECO stage's extraction, so
the ECO stage swapped no delay cell; the port skew's worst register is a late one in the tree flops. Putting the
east half's net on the rule moved the mean earlier: runs/056, with the same delay line, had the row inputs 52.6 ps
ahead on its route database.

0cc6d5b's clock wire below M6 (``make clock-layer-pieces``)::

    class        layer      um    pin_um  strap_um  box (um)                   net, nearest pin
    pin_access   M4      2.271      0.55      1.74  16.74 80.78 19.03 80.81    net20928 clock_delay20942/Y
    pin_access   M4      1.671      0.87      0.00  12.78 80.50 14.47 80.52    clknet_2_1__leaf_u_ingress.input_clock clkbuf_leaf_40_u_ingress.input_clock/A
    pin_access   M5      1.132      0.44      0.03  24.43 159.62 24.46 160.78  u_tree_flops.splitter_node\[25\].load_clock u_tree_flops.splitter_node\[25\].u_gate.u_cell/GCLK
    other        M5      1.024      3.24      3.43  104.83 82.69 104.86 83.74  clknet_1_0__leaf_clk_core delaybuf_21_clk_core/A

By stage (the flow's own count): route stage 16.2 um on 7 nets before its round, 22.5 um on 5 nets after it; ECO
stage 32.0 um on 11 nets before its round, 6.1 um on 4 nets after it; the patch rounds (82, 24 and 0 cells
changed) left it. All four pieces lie beside clock pins, 1.0 to 2.3 um long, on M4 and M5.

3d23fa0's clock wire below M6
-----------------------------

The flow's own count after each stage: route stage 13.0 um on 6 nets before its round (3.2 um on the east half's
net, kept) and 23.0 um on 5 nets after it; ECO stage 39.2 um on 6 nets before its round and 7.2 um on 3 nets after
it (``u_tree_flops.splitter_node[25].load_clock`` 1.13, ``clknet_1_0__leaf_clk_core`` 3.20, ``net20928`` 2.88 um).
The first patch round's route of its 126 touched nets then took up two clock nets that it had not been given and
laid them again: the east half's net rose from 3.20 to 10.05 um and ``net20753`` (the row buffer slot gate's feed)
came to 3.79 um. The second and third rounds left them. Final pieces (``make clock-layer-pieces``)::

    class        layer      um    pin_um  strap_um  box (um)                   net, nearest pin
    pin_access   M4      4.356      0.00      0.00  108.64 82.70 113.03 82.73  clknet_1_0__leaf_clk_core clkbuf_leaf_11_clk_core/A
    pin_access   M5      2.444      1.24      4.50  106.37 81.80 106.39 84.26  net20753 u_row_buffer.u_slot_gate.u_cell/CLK
    other        M5      2.176     11.48      0.56  99.50 47.94 99.53 50.14    clknet_1_0__leaf_clk_core clkbuf_leaf_15_clk_core/A
    pin_access   M4      1.875      0.92      2.13  17.13 80.78 19.03 80.81    net20928 clock_delay20942/Y
    pin_access   M4      1.341      0.07      3.15  106.37 84.24 107.73 84.26  net20753 u_row_buffer.u_slot_gate.u_cell/CLK
    pin_access   M4      1.296      2.64      0.70  15.70 84.29 17.02 84.31    clknet_1_0__leaf_clk_core clkbuf_leaf_0_clk_core/A
    pin_access   M4      1.200      1.80      1.61  103.01 82.32 104.23 82.34  clknet_1_0__leaf_clk_core delaybuf_21_clk_core/A
    pin_access   M5      1.132      0.44      0.03  24.43 159.62 24.46 160.78  u_tree_flops.splitter_node\[25\].load_clock u_tree_flops.splitter_node\[25\].u_gate.u_cell/GCLK
    pin_access   M5      1.024      2.61      2.81  104.21 82.69 104.23 83.74  clknet_1_0__leaf_clk_core delaybuf_21_clk_core/A
    pin_access   M4      1.005      0.72      4.01  19.01 80.88 20.04 80.90    net20928 clock_delay20998/A

10.05 um of the 17.8 um lie on the east half's net, the one net above the leaves that this flow newly put on the
rule: the rule's wide M6 reaches its loads' pins through steps on M4 and M5, as the free tree's top net did on
the rule (runs/054), and the rounds leave it alone.

Setup through the patch rounds (3d23fa0)
----------------------------------------

The ECO stage's repair took 63 endpoints under 15 ps to +16.2 ps on its extraction. Read after its route of the
block, setup was -6.1 ps; after the first patch round's slew repair its setup repair found no endpoint under 14 ps
on its estimate, and the round's route
left -19.9 ps (a row buffer macro's ``ce_in``); the second round repaired it (one cell resized, +21.4 ps on its
estimate), and its route left -26.5 ps; the third round swapped two HB4xp67 on slow nets for BUFx4, after which the
repair found nothing under 14 ps, and the sign-off read +21.2 ps. The rounds do not converge by construction: each
one's route can leave a path that only the next one sees. In 0cc6d5b's run the first round's route left
-177.5 ps, behind an HB4xp67 that drove 18.5 fF into a repair buffer at 357 ps of slew, and the second round
repaired it (+19.7 ps before the third).

Stages and hashes
-----------------

0cc6d5b: synth 17 s, floorplan 6 s, pdn 38 s, place 98 s, cts 128 s, route 2,124 s (12.5 GB), eco 2,001 s
(15.6 GB), patch 702 s (13.6 GB), patch2 748 s, patch3 102 s, final 40 s. Stage hashes (sha256, first 16 digits):
synth netlist a0e50116a499a521, floorplan 21e2113dca495b37, pdn ddf77a9c4fb63c09, place 190ffed30ba80d31 (all four
as runs/048 and runs/054), cts b4dc60887e290e29, route 9cb66eddb03dc41b, eco 956ec149feacca32, patch3 and final
06e040d05a62bc8f, final netlist cac72e85caf0d012, GDS e3729617b877ea6e.

3d23fa0: synth 17 s, floorplan 7 s, pdn 39 s, place 98 s, cts 127 s, route 2,128 s (12.5 GB), eco 1,738 s
(14.2 GB), patch 620 s (15.1 GB), patch2 589 s, patch3 506 s, final 40 s. Stage hashes: the same up to the clock
stage, route 2b714dafdcfe8f48, eco 801b894578552d5e, patch3 and final 09cc0caa121e3149, final netlist
e6a231d7104e111f, GDS 4cf58500e6b1a5de.

The two runs shared the machine, 16 threads on 15 cores.

Trials on 0cc6d5b's final database: routing the last counted nets again
-----------------------------------------------------------------------

Two scratch scripts, not in the flow, on the final database (patch3) of 0cc6d5b's run, at 4 threads each, side by
side; the count is the flow's own (``clock_nets_below_clock_layers``), which read 6.1 um on 4 nets there.

- The four nets routed again together with the 39 signal nets that have a wire on the same layer within 0.2 um of
  a counted piece, in one detailed route: 0 violations, 4.26 um left on 3 nets (``net20928`` cleared,
  ``clknet_2_1__leaf_u_ingress.input_clock`` 1.02 um, ``u_tree_flops.splitter_node[25].load_clock`` 1.00 um,
  ``clknet_1_0__leaf_clk_core`` grew to 2.24 um).
- Each of the four nets routed again alone, one detailed route each (about 6 minutes a route):
  ``clknet_2_1__leaf_u_ingress.input_clock`` 1.67 to 0 um, ``u_tree_flops.splitter_node[25].load_clock`` 1.13 to
  0 um, ``clknet_1_0__leaf_clk_core`` (on the rule) 1.02 um unchanged, ``net20928`` 2.27 to 2.59 um; 3.62 um
  left on 2 nets.

The flow's rounds route all counted nets in one detailed route; routing them one at a time is a lead for the
rounds, not tried in a full run.
