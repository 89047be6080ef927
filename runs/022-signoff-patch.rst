Sign-off with the patch stage
=============================

The slews that runs/021 left came from the ECO stage's full reroute: it repairs on the routed wires and then
lays every net again, so a few repaired nets came out longer. The patch stage, between the ECO stage and the
final stage, extracts the ECO database in a session of its own, repairs slew to a 10% margin with the bus nets
free, repairs hold, and routes only the nets of new and resized cells. On the database of runs/021 it found
28 slew violations (28 buffers in 27 nets, one cell resized) and one hold endpoint (one buffer), took up 56
nets, and routed them in iteration 0 with 553 violations and 0 after iteration 5, with no DRT-1231. The stage
took 18 min 34 s.

The full sign-off run (``signoff run -j 6 signoff/range_partitioner.toml --record``, flow of commit 0ab66f4,
with the electrical row of runs/021 in the pending list):

::

    SIGNOFF OPEN range_partitioner (not signed off): 27 passed; open: electrical; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - runs/021
     - this run
   * - setup slack, SS, OCV and aging
     - +20.9 ps
     - +20.7 ps
   * - hold slack, every mode and corner
     - +9.3 ps
     - +9.3 ps
   * - pins over 120 ps, SS / TT / FF
     - 10 / 5 / 5
     - 6 / 3 / 3
   * - static drop VDD / VSS
     - 1.10% / 1.03%
     - 1.10% / 1.03%
   * - port skew clk_core / clk_noc (SS)
     - 27.7 / 38.0 ps
     - 27.2 / 37.8 ps
   * - clock pin slew at TT
     - 37.0 ps
     - 37.0 ps
   * - power, workload
     - 84.6 mW
     - 84.6 mW

The six pins over the limit at SS:

::

    u_noc_stage2._1091_/A     0.151156 ns
    clkbuf_3_2_0_clk_noc/A    0.139114 ns
    clkbuf_3_0_0_clk_noc/A    0.135097 ns
    clkbuf_3_1_0_clk_noc/A    0.133500 ns
    wire25554/Y               0.130114 ns
    wire25401/A               0.128913 ns

The three clk_noc buffers hang on ``clknet_1_0_0_clk_noc``, which ``clkbuf_1_0_0_clk_noc`` at (28.4, 102.9) um
drives about 100 um south to the second bus stage. The global route gave this net M6 and M7 guides apart from
its pins' via stacks. The flow's repairs leave clock nets to the tree builder, so neither the ECO nor the patch
stage touched it; a buffer on the southern branch would add to the clk_noc port skew, which is 38 ps against
45.5 ps. In a what-if on the final database at SS (own extraction), BUFx16f and BUFx24 in place of the
BUFx12f driver brought the worst of the three inputs from 139.1 ps to 134.2 ps and 130.5 ps, while the load
beside the driver fell from 53.7 ps to 39.9 ps: the slew comes from the wire, not the driver. The three data pins are on two nets of repair buffers that legalization placed far from their loads:
``wire25554`` (BUFx3) stands at (39.0, 101.3) um in the repeater channel and drives ``u_noc_stage2._1091_`` at
(60.3, 9.2) um, and ``wire25402`` at (9.8, 111.2) um drives ``wire25401`` at (14.6, 80.7) um. The ECO and patch
stages let new cells move up to 1,500 sites, which such a buffer used; the patch stage runs one round. None of
the 1,152 bus halves is over the limit.

The own checks on this database: SLVT 0% (pass), four-state simulation of RTL and final netlist (pass),
scan shift through 12 chains (pass), clock-tree pin slew against 70 ps (fail: 37 pins at SS, 7 at FF, worst
139.9 ps at ``clkbuf_3_2_0_clk_noc/A``; the SRAM clock buffers' outputs read 85 to 88 ps, the buffer manager's
level-4 stage clock buffers' inputs 71 to 86 ps and the clock ports 76 ps and 83 ps), clock wire above the
leaves below M6 (fail: 1,928 um, 1,603 um of it on M5; ``clknet_1_1_0_clk_noc`` has M5 and M6 guides and no
M7, and why the global router gave such nets M5 has not been found). The grade report reads setup +20.7 ps
with aging and +51.2 ps without, hold +9.3 ps and +10.1 ps at FF.

The flow's own final report, functional mode at SS on its extraction, reads -10.3 ps of hold from
``scan_in[4]`` to ``u_tree_flops._1714_`` (a scan input); sign-off times the scan ports as inserted ports held
by the shift mode, and its hold passes in every mode.

Worst paths
-----------

Setup, functional mode at SS, from sign-off's ``timing/func/SS/setup.rpt`` (data path only, in ns). The
descriptor ready input has a 350 ps budget from the mean clock arrival:

::

    Startpoint: m_desc_ready (input port clocked by clk_core)
    Endpoint: u_buffer_manager._211_ (rising edge-triggered flip-flop clocked by clk_core)
                              0.3500    0.7333 v input external delay
         1    6.0791    0.0233    0.0097    0.7430 v m_desc_ready (in)
         4    8.5239    0.0207    0.0245    0.7939 v wire20444/Y (BUFx6f_ASAP7_75t_L)
        28   26.8444    0.0529    0.0539    0.8478 v u_buffer_manager._1401_/Y (AND2x6_ASAP7_75t_L)
        25   18.4875    0.0682    0.0597    1.0203 ^ u_buffer_manager._1066_/Y (AND3x4_ASAP7_75t_L)
        15    9.8104    0.0582    0.0386    1.1365 v u_buffer_manager._1058_/Y (NOR2x2_ASAP7_75t_L)
         1    0.5813    0.0160    0.0552    1.2469 v u_buffer_manager._1019_/Y (AO221x1_ASAP7_75t_L)
                                            1.2470   data arrival time
                                            1.2677   data required time
                                            0.0207   slack (MET)

Hold, functional mode at FF, from ``timing/func/FF/hold.rpt``: the worst endpoints are register to register
inside the egress and the buffer manager.

::

    u_buffer_manager._454_  ->  u_egress._1706_           0.0095 slack (MET)
    u_egress._988_          ->  u_egress._993_            0.0098 slack (MET)
    u_buffer_manager._398_  ->  u_buffer_manager._100_    0.0100 slack (MET)

Global route of this flow's route stage, before its repairs, from ``route/route.log`` (no overflow):

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              537029        133278           24.82%             0 /  0 /  0
    M3              665263        250166           37.60%             0 /  0 /  0
    M4              528289         78155           14.79%             0 /  0 /  0
    M5              581803        212305           36.49%             0 /  0 /  0
    M6              486700         86680           17.81%             0 /  0 /  0
    M7              492457        146360           29.72%             0 /  0 /  0
