Sign-off run of 237651e: slow hold buffers swapped in place; SIGNOFF PASS
========================================================================

``make signoff`` of commit 237651e, whose flow is runs/038's (c591c9a) with one change in the patch stage: a
hold buffer on a net over the slew limit is swapped for the plain buffer of its width (0e4829b, runs/040).

Result: **SIGNOFF PASS**, 28 checks pass (not applicable: lock, since no lock folder stands beside the build
clone; frozen, antenna, rebuilt, levels, faults). Of the project's own checks every one passes but the clock
wire below M6 (140.6 um, pending).

How the run was made
--------------------

A fresh clone of 237651e under /var/cache, with ``build/`` a link to a folder of its own. That folder was given
copies of runs/038's synth, floorplan, pdn, place, cts, route and ECO stage folders. Their inputs (scripts,
constraints, RTL and the previous stage's database) are byte for byte those of 237651e, since the change is in
``flow/patch.tcl`` alone, so make's content stamps were unchanged and make rebuilt nothing up to the ECO
stage; it ran the three patch rounds, the final stage, the ``signoff`` command and the own checks. This is
therefore not one clean rebuild from an empty folder. A clean rebuild of 237651e at the same 8 threads, from
an empty folder beside it (``make eco``), reproduced runs/038's synth netlist and its floorplan, pdn, place and
cts databases byte for byte (sha256). Its route and ECO databases differ from runs/038's as files, but each
writes the same DEF byte for byte as runs/038's (OpenROAD ``write_def``), and the route stage's guides,
reports and log (times aside) are equal; its ECO stage took 3,222 s at 13.2 GB beside the other runs. That
rebuild was stopped after the ECO stage: the patch rounds, the final stage and the sign-off of a clean rebuild
were not run.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak memory
     - notes
   * - synth, floorplan, pdn, place, cts, route, eco
     - runs/038's: 42, 12, 67, 195, 202, 4,573, 2,951 s
     - 13.0 GB
     - reused by content (see above)
   * - patch
     - 1,157 s
     - 12.9 GB
     - no hold buffer on a slow net; 80 slew violations, 91 buffers in 77 nets, 97 cells new or resized, 180
       nets routed again, 0 router violations (as in runs/038)
   * - patch2
     - 1,347 s
     - 12.4 GB
     - ``hold21463`` HB4xp67 to BUFx4 (hold slack through it 87.9 to 43.9 ps), ``hold20962`` HB4xp67 to BUFx4
       (72.4 to 29.7 ps); 1 slew violation left, 1 buffer; 3 cells, 6 nets, 0 router violations
   * - patch3
     - 157 s
     - 2.3 GB
     - nothing over the limit on its extraction; wires left as they were
   * - final
     - 80 s
     - 0.8 GB
     -
   * - sign-off and own checks
     - in the same make: 5,528 s from the first patch round to the end, 12.9 GB peak
     -
     -

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - runs/038 (c591c9a)
     - runs/041 (237651e)
   * - electrical (120 ps, SS, TT, FF)
     - 4 pins at SS (139.2 ps)
     - **0 pins**; worst ``place15560/A`` 107.8 ps at SS, ``bus_repeater_321/A`` 101.9 ps at TT
   * - setup, SS with aging
     - +12.6 ps
     - +12.6 ps (``u_row_buffer._11_/QN`` to ``u_egress._1183_/D``; +31.9 ps without aging)
   * - hold, FF / SS / TT
     - +6.5 / +7.1 ps
     - +6.6 (``u_ingress._407_/QN`` to ``u_ingress._576_/D``) / +6.9 (``s_row_tdata[324]`` to
       ``u_ingress._74_/D``) / +8.9 ps
   * - port skew, func SS
     - 32.8 ps clk_core, 4.3 ps clk_noc
     - 32.8 ps clk_core, 4.3 ps clk_noc (limits 50 and 45.5 ps)
   * - clock pin slew at TT (60 ps)
     - 44.5 ps
     - 44.5 ps
   * - static drop
     - 1.10%
     - 1.10% VDD, 1.03% VSS
   * - routing, lvs, drc
     - pass
     - pass (0 of 47,470 signal nets open, 0 shorts, 0 rule violations)

Figures: 85.3 mW, 550,130 um of wire, 44,989 placed cells (macros aside, all LVT), cell area 6,378.2 um2, die
26,159 um2.

Own checks
----------

- Clock-tree pin slew: pass; worst 56.0 ps at SS (``clkbuf_2_3_0_u_tree_flops.splitter_node[25].load_clock/A``)
  and 47.1 ps at FF, both modes.
- Clock wire above the leaves below M6: **fail**, 140.631 um (M5 63.2, M4 51.1, M3 24.2, M2 2.1 um), as in
  runs/038: the patch rounds touched no clock net. Largest nets: a splitter clock net 12.3 um,
  ``clknet_0_clk_core`` 7.4 um, ``delaynet_6_clk_core`` 6.2 um. Pending after three attempts.
- SLVT share: pass, 0%. Four-state simulation: pass on RTL and netlist (306 clk_core and 337 clk_noc cycles
  after reset). Scan shift: pass, 12 chains, 6,816 flops.
- Grade report: runs/041-grade-report.rst. Pictures ``doc/images/routed.png`` and ``doc/images/clock_nets.png``
  from this run's final database (the clock-net picture is byte for byte runs/038's).

Worst paths
-----------

Timed in an own session on the final database and the own checks' extraction with the grade set-up (func,
aging derate on; ``report_checks``), as the grade report does. Worst setup at SS, clk_core::

    Startpoint: u_row_buffer._11_
                (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_egress._1183_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    Path Type: max
    
    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock clk_core (rise edge)
                            0.0    0.0   clock source latency
         1    8.0   31.8   13.5   13.5 ^ clk_core (in)
         3   18.2   24.1   31.3   44.9 ^ clk_core_root20592/Y (BUFx16f_ASAP7_75t_L)
         1    3.2    9.8   23.8   68.7 ^ delaybuf_21_clk_core/Y (BUFx12f_ASAP7_75t_L)
         1    3.7    9.7   18.9   87.6 ^ delaybuf_22_clk_core/Y (BUFx12f_ASAP7_75t_L)
         1    3.5    9.5   19.0  106.6 ^ delaybuf_23_clk_core/Y (BUFx12f_ASAP7_75t_L)
         1    3.9   10.0   19.1  125.7 ^ delaybuf_24_clk_core/Y (BUFx12f_ASAP7_75t_L)
         1    3.9    9.9   19.4  145.1 ^ delaybuf_25_clk_core/Y (BUFx12f_ASAP7_75t_L)
         1    3.8    9.8   19.2  164.3 ^ delaybuf_26_clk_core/Y (BUFx12f_ASAP7_75t_L)
         1    3.7    9.7   19.2  183.5 ^ delaybuf_27_clk_core/Y (BUFx12f_ASAP7_75t_L)
         1    3.6    9.5   19.0  202.5 ^ delaybuf_28_clk_core/Y (BUFx12f_ASAP7_75t_L)
         1    3.6    9.5   19.0  221.5 ^ delaybuf_29_clk_core/Y (BUFx12f_ASAP7_75t_L)
         1    2.6    8.5   18.4  239.8 ^ clkbuf_regs_0_clk_core/Y (BUFx12f_ASAP7_75t_L)
         4   28.7   33.3   24.9  264.7 ^ clkbuf_0_clk_core_regs/Y (BUFx16f_ASAP7_75t_L)
         1    0.8   12.3   44.7  309.4 ^ clock_delay20679/Y (BUFx2_ASAP7_75t_L)
         1    2.6   20.4   26.8  336.2 ^ clock_delay20766/Y (BUFx2_ASAP7_75t_L)
         3   28.2   28.7   33.8  370.0 ^ clkbuf_2_1_0_clk_core_regs/Y (BUFx24_ASAP7_75t_L)
         2    1.6   15.0   50.8  420.8 ^ clock_split26033/Y (BUFx4_ASAP7_75t_L)
                    15.0    0.1  420.9 ^ u_row_buffer._11_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.2   29.2   64.5  485.4 v u_row_buffer._11_/QN (SDFHx1_ASAP7_75t_L)
         4   15.7   41.3   43.1  528.6 v place15854/Y (BUFx5_ASAP7_75t_L)
        22   16.8   42.4   51.9  580.5 v place15853/Y (BUFx5_ASAP7_75t_L)
         3   15.0   38.9   56.6  637.1 v place15852/Y (BUFx5_ASAP7_75t_L)
         9   11.8   20.1   58.7  695.8 v wire26084/Y (BUFx12f_ASAP7_75t_L)
        10   18.7   36.3   41.0  736.8 v load_slew26083/Y (BUFx6f_ASAP7_75t_L)
        19   16.6   34.7   53.7  790.5 v place15850/Y (BUFx6f_ASAP7_75t_L)
        44   26.2   57.9   77.5  868.0 v place15849/Y (BUFx5_ASAP7_75t_L)
         1    0.6   12.1   43.2  911.2 v u_row_buffer._295_/Y (AND2x2_ASAP7_75t_L)
         1    2.6   21.4   35.8  947.0 v u_row_buffer._294_/Y (AO21x2_ASAP7_75t_L)
         1    4.9   22.2   31.8  978.8 v wire24720/Y (BUFx3_ASAP7_75t_L)
         1    4.9   22.1   35.4 1014.2 v wire24719/Y (BUFx3_ASAP7_75t_L)
         1    4.6   20.9   34.7 1049.0 v wire24718/Y (BUFx3_ASAP7_75t_L)
         1    5.7   24.2   34.8 1083.7 v place13010/Y (BUFx3_ASAP7_75t_L)
         1    6.6   22.2   36.7 1120.4 v wire24658/Y (BUFx4f_ASAP7_75t_L)
         1    6.5   21.7   36.3 1156.7 v wire24657/Y (BUFx4f_ASAP7_75t_L)
         1    1.0   16.8   34.1 1190.8 v u_egress._4892_/Y (AO21x1_ASAP7_75t_L)
         3    5.4   30.0   35.9 1226.7 v place12855/Y (BUFx2_ASAP7_75t_L)
         1    0.6   12.7   35.7 1262.4 v u_egress._4888_/Y (AO21x2_ASAP7_75t_L)
                    12.7    0.0 1262.4 v u_egress._1183_/D (SDFHx1_ASAP7_75t_L)
                                1262.4   data arrival time
    
                         1000.0 1000.0   clock clk_core (rise edge)
                            0.0 1000.0   clock source latency
         1    7.4   30.0   11.4 1011.4 ^ clk_core (in)
         3   17.0   22.9   26.5 1037.9 ^ clk_core_root20592/Y (BUFx16f_ASAP7_75t_L)
         2   25.6   35.7   35.6 1073.5 ^ clkbuf_0_clk_core/Y (BUFx12f_ASAP7_75t_L)
         5   23.5   33.5   37.1 1110.6 ^ clkbuf_1_0__f_clk_core/Y (BUFx12f_ASAP7_75t_L)
         2    5.6   17.9   36.5 1147.1 ^ clkbuf_leaf_11_clk_core/Y (BUFx8_ASAP7_75t_L)
         1    0.7   11.6   26.1 1173.1 ^ clock_gate_feed20628/Y (BUFx4_ASAP7_75t_L)
         1    0.8   10.0   18.2 1191.3 ^ clock_delay20756/Y (BUFx2_ASAP7_75t_L)
         1    1.5   14.2   19.9 1211.2 ^ clock_delay20801/Y (BUFx2_ASAP7_75t_L)
         1    1.9   12.3   20.2 1231.4 ^ u_egress.u_output_gate.u_cell/GCLK (ICGx4_ASAP7_75t_L)
         4   17.3   25.7   22.1 1253.5 ^ clkbuf_0_u_egress.output_clock/Y (BUFx12f_ASAP7_75t_L)
        13   18.7   27.4   29.7 1283.2 ^ clkbuf_2_1__f_u_egress.output_clock/Y (BUFx12f_ASAP7_75t_L)
        12    6.3   18.7   32.2 1315.4 ^ clkbuf_leaf_31_u_egress.output_clock/Y (BUFx8_ASAP7_75t_L)
                    18.8    0.6 1316.0 ^ u_egress._1183_/CLK (SDFHx1_ASAP7_75t_L)
                          -30.0 1286.0   clock uncertainty
                            7.0 1293.0   clock reconvergence pessimism
                          -18.0 1275.0   library setup time
                                1275.0   data required time
    -------------------------------------------------------------------------
                                1275.0   data required time
                                -1262.4   data arrival time
    -------------------------------------------------------------------------
                                  12.6   slack (MET)

Worst hold at FF::

    Startpoint: u_ingress._407_
                (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_ingress._576_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    Path Type: min
    
    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0    0.0   clock clk_core (rise edge)
                          194.4  194.4   clock network delay (propagated)
                    13.1    0.0  194.4 ^ u_ingress._407_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.4   14.9   29.7  224.1 v u_ingress._407_/QN (SDFHx1_ASAP7_75t_L)
         2    1.2    6.3   14.5  238.5 v u_ingress._604_/Y (OA21x2_ASAP7_75t_L)
         1    1.3    8.2    9.8  248.4 v u_ingress._601_/Y (AND3x1_ASAP7_75t_L)
                     8.3    0.3  248.6 v u_ingress._576_/D (SDFHx1_ASAP7_75t_L)
                                 248.6   data arrival time
    
                            0.0    0.0   clock clk_core (rise edge)
                          251.6  251.6   clock network delay (propagated)
                           10.0  261.6   clock uncertainty
                          -23.5  238.1   clock reconvergence pessimism
                                 238.1 ^ u_ingress._576_/CLK (SDFHx1_ASAP7_75t_L)
                            3.9  242.0   library hold time
                                 242.0   data required time
    -------------------------------------------------------------------------
                                 242.0   data required time
                                -248.6   data arrival time
    -------------------------------------------------------------------------
                                   6.6   slack (MET)

Global route (route stage, runs/038's database)
-----------------------------------------------

First global route of the block, ``GRT-0096`` final congestion report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              537021        151001           28.12%             0 /  0 /  0
    M3              665263        270092           40.60%             0 /  0 /  0
    M4              528289         88322           16.72%             0 /  0 /  0
    M5              581803        223812           38.47%             0 /  0 /  0
    M6              486700         78265           16.08%             0 /  0 /  0
    M7              492457        125681           25.52%             0 /  0 /  0
    Total          3291533        937173           28.47%             0 /  0 /  0

The global router also logs ``GRT-0273`` (non-default rule disabled to reduce congestion) for
``clknet_0_clk_core`` in each route of the stage, and ``GRT-0115`` after the clock nets' first route, which runs
without overflow passes by design (flow/setup.tcl). The final DEF still names the rule ``clock_trunk_wide`` on
``clknet_0_clk_core``; the widths of its routed wires were not measured here.

Record and release runs
-----------------------

- ``signoff run --record --out build/signoff/record -j 4`` on the same build: SIGNOFF PASS, 27 passed, record
  not applicable (15 figures written); ``runs/signoff.csv`` committed in 631c329.
- ``signoff run --release --out build/signoff/release -j 6`` on the same build, after the record was committed
  and pulled into the clone: **SIGNOFF PASS**, 28 passed (not applicable: lock, frozen, antenna, rebuilt,
  levels, faults); its ``record`` check passed on all 17 figures.

Views
-----

``make -j3 views`` and ``make check-views`` on the same build. A first ``make views`` started beside ``make
integration-figures`` in the same build folder stopped at once: both ran the stamp of the synth stage, and one
moved the other's new stamp away (``mv: cannot stat .../inputs.sha256.new``). ``flow/stamp.sh`` now writes its
new stamp under a name of its own process. Run again alone, the views built, and every read-back passed:

- LEF: 2,323 pins, none missing or extra, none on another edge or layer than placed; obstructions on M1 to M9.
- SDC: each mode's file reads no other file, reads without an error or a warning, and leaves none of the 2,321
  ports without a clock, a delay or a case value.
- SS model against the flat block at SS with the grade set-up, at 12 ports, bound 10 ps: setup and hold at the
  inputs within 0.05 ps, clock-to-output within 0.9 ps (``s_row_tready``, ``noc_rd_out[0]``). The earliest
  output change on the flat block lies 50.5 ps (``noc_rd_out[0]``) to 377.0 ps (``s_page_ready``) before the
  model's one clock-to-output arc, so hold at a receiving register is not to be closed on the model.

Integration figures
-------------------

``make integration-figures`` on the same build: 2,321 signal pins on the edges as the floorplan places them;
clock port nets 3.8 um (clk_core, mostly M6) and 10.75 um (clk_noc, mostly M7); mean insertion delay with the
grade set-up 357.5 / 263.8 / 210.5 ps (clk_core) and 190.1 / 145.8 / 120.4 ps (clk_noc) at SS / TT / FF;
port registers within 32.8 ps (clk_core) and 4.3 ps (clk_noc) of the mean at SS. The integration notes carry
these figures.
