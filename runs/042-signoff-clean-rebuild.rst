Sign-off run of fade237: one clean rebuild from an empty folder; SIGNOFF PASS
==========================================================================

``make signoff`` of commit fade237 in a fresh clone, with ``build/`` a link to an empty folder under
/var/cache, run once from the synthesis to the own checks without a stop (8 threads, as ``flow/setup.tcl``
pins). The flow is runs/041's: fade237 changes only the own checks (``make clock-layer-pieces``) and
``signoff/pending``, none of which is an input to a flow stage.

Result: **SIGNOFF PASS**, 28 checks pass (not applicable: lock, since no lock folder stands beside the build
clone; frozen, antenna, rebuilt, levels, faults). Of the project's own checks every one passes but the clock
wire below M6, which is 119.7 um (140.6 um in runs/041) and stays pending. ``make signoff`` therefore ends
with make's error status 2, from the own check alone.

This is the first run that reaches sign-off from an empty folder in one make. It ran on a replaced machine,
and it does not reproduce runs/041's databases. The first global route already differs (M2 resource 537,022
against 537,021 in runs/038's route stage), so the difference starts at or before placement. The tool
versions here are OpenROAD 26Q2 and Yosys 0.69+post; earlier records do not name them, so the cause was not
found. The figures below are this run's own, and the README and the integration notes now take theirs from
it. For a later rebuild to compare against, the stage databases hash as follows (sha256, first 16 digits):
synth netlist d04c007fd8a19864, floorplan 419ef1ebaa9e7d42, pdn 828d1df144b363aa, place ac392b4216abad86,
cts c8a53d0c0ec60b5a.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak memory
     - notes
   * - synth, floorplan, pdn, place
     - 26, 10, 47, 127 s
     - 1.8 GB
     -
   * - cts
     - 124 s
     - 1.4 GB
     - 30 delay buffers, 3,739 hold buffers; worst clock pin 89.2 ps on the placement estimate at
       ``u_pipeline_control._0_/CLK`` (the leaf that the ECO stage splits)
   * - route
     - 2,421 s
     - 12.6 GB
     - no overflow; 0 router violations after the 7th iteration
   * - eco
     - 1,764 s
     - 12.6 GB
     - 5 clock leaf buffers, 207 buffers for 241 slew violations, 65 hold buffers and the reset synchronizers'
       four; 591 nets touched and routed again but the 6 on the trunk rule; 0 router violations
   * - patch
     - 636 s
     - 12.5 GB
     - ``hold21117`` HB4xp67 to BUFx4 (hold slack through it 68.6 to 26.7 ps); 68 buffers for 70 slew
       violations; 80 cells, 154 nets routed again, 0 router violations
   * - patch2
     - 549 s
     - 12.6 GB
     - 2 buffers for 2 slew violations; 4 nets, 0 router violations
   * - patch3
     - 90 s
     - 2.3 GB
     - nothing over the limit; wires left as they were
   * - final
     - 47 s
     - 0.8 GB
     -
   * - sign-off and own checks
     - about 1,250 s
     -
     - the whole make: 1 h 58 min 9 s, 12.6 GB peak

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - runs/041 (237651e, stages reused)
     - runs/042 (fade237, clean)
   * - electrical (120 ps, SS, TT, FF)
     - 0 pins; worst 107.8 ps at SS
     - 0 pins; worst ``input18104/A`` 107.9 ps at SS, ``bus_repeater_239/A`` 101.9 ps at TT
   * - setup, SS with aging
     - +12.6 ps
     - +11.7 ps (``u_row_buffer._11_/QN`` to ``u_egress._1093_/D``; +48.8 ps without aging)
   * - hold, FF / SS / TT
     - +6.6 / +6.9 / +8.9 ps
     - +4.5 (``s_row_tdata[246]`` to ``u_ingress._152_/D``) / +6.1 (``s_row_tdata[219]`` to
       ``u_ingress._179_/D``) / +5.4 ps
   * - port skew, func SS
     - 32.8 ps clk_core, 4.3 ps clk_noc
     - 32.2 ps clk_core, 5.1 ps clk_noc (limits 50 and 45.5 ps)
   * - clock pin slew at TT (60 ps)
     - 44.5 ps
     - 44.5 ps (``u_tree_flops._1278_/CLK``)
   * - static drop
     - 1.10% VDD, 1.03% VSS
     - 1.10% VDD, 1.03% VSS
   * - routing, lvs, drc
     - pass
     - pass (0 of 47,386 signal nets open, 0 shorts, 0 rule violations)

Figures: 85.26 mW, 550,050 um of wire, 44,905 placed cells (macros, taps, fill and decaps aside, all LVT),
cell area 6,366.9 um2, die 26,159 um2, 32,901 cells after synthesis.

Own checks
----------

- Clock-tree pin slew: pass; worst 57.9 ps at SS and 49.1 ps at FF (``clock_delay20680/A``), both modes.
- Clock wire above the leaves below M6: **fail**, 119.660 um (M5 51.6, M4 44.0, M3 21.7, M2 2.4 um). Largest
  nets: ``clknet_0_u_buffer_manager.capture_clock`` 6.3 um, a splitter clock net 5.8 um, ``clknet_0_clk_core``
  4.7 um. Pending after three attempts.
- Clock wire below M6 piece by piece (``make clock-layer-pieces``): 52 pieces, 90.9 um, within 3 um of a pin of
  their net; 11 vertical M5 pieces, 23.7 um, under an M7 supply strap (the longest 5.8 um at x = 24.5 um, and
  2.7 um of ``clknet_0_clk_core`` at x = 25.0 um); 2 other pieces, 5.1 um. The split is the same as in runs/041
  (106.8, 29.4 and 4.4 um there).
- SLVT share: pass, 0%. Four-state simulation: pass on RTL and netlist (306 clk_core and 337 clk_noc cycles
  after reset). Scan shift: pass, 12 chains, 6,816 flops.
- Grade report: runs/042-grade-report.rst. Pictures ``doc/images/routed.png`` and ``doc/images/clock_nets.png``
  from this run's final database.

Worst paths
-----------

Timed in an own session on the final database and the own checks' extraction with the grade set-up (func,
aging derate on; ``report_checks``), as the grade report does. Worst setup at SS, clk_core, data part::

    Startpoint: u_row_buffer._11_
                (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_egress._1093_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    Path Type: max

    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
         3   26.0   25.1   33.4  370.2 ^ clkbuf_2_1_0_clk_core_regs/Y (BUFx24_ASAP7_75t_L)
         2    1.6   15.0   52.9  423.2 ^ clock_split25991/Y (BUFx4_ASAP7_75t_L)
                    15.0    0.1  423.3 ^ u_row_buffer._11_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.3   30.3   65.5  488.8 v u_row_buffer._11_/QN (SDFHx1_ASAP7_75t_L)
         4   15.6   40.2   45.6  534.4 v place15854/Y (BUFx5_ASAP7_75t_L)
        22   16.6   41.9   51.2  585.6 v place15853/Y (BUFx5_ASAP7_75t_L)
         3   10.8   30.8   58.7  644.3 v place15852/Y (BUFx5_ASAP7_75t_L)
        18   22.6   51.8   56.7  701.0 v place15851/Y (BUFx5_ASAP7_75t_L)
        51   33.4   61.1   48.7  749.7 v place15844/Y (BUFx6f_ASAP7_75t_L)
        20   15.4   52.6   78.7  828.4 v place15843/Y (BUFx3_ASAP7_75t_L)
         1    7.1   39.5   53.0  881.4 v u_row_buffer._495_/Y (AND2x2_ASAP7_75t_L)
         1    9.7   24.0   39.0  920.4 v wire26027/Y (BUFx6f_ASAP7_75t_L)
         1    1.4   16.6   40.2  960.6 v u_row_buffer._494_/Y (AO21x2_ASAP7_75t_L)
         1    5.9   24.1   31.0  991.6 v wire24667/Y (BUFx3_ASAP7_75t_L)
         1    4.8   14.8   30.3 1021.9 v wire24666/Y (BUFx6f_ASAP7_75t_L)
         1    6.4   16.4   29.1 1051.0 v wire24665/Y (BUFx6f_ASAP7_75t_L)
         1    6.8   27.3   44.3 1095.3 v place13436/Y (BUFx4_ASAP7_75t_L)
         1   10.4   25.4   33.1 1128.4 v wire24602/Y (BUFx6f_ASAP7_75t_L)
         1    8.2   21.5   45.4 1173.9 v wire24601/Y (BUFx6f_ASAP7_75t_L)
         3    5.1   50.6   54.3 1228.2 v u_egress._5381_/Y (AO21x1_ASAP7_75t_L)
         1    0.6   12.6   39.9 1268.0 v u_egress._5377_/Y (AO21x2_ASAP7_75t_L)
                    12.6    0.0 1268.1 v u_egress._1093_/D (SDFHx1_ASAP7_75t_L)
                                1268.1   data arrival time
    ...
         12    6.5   19.0   33.0 1320.3 ^ clkbuf_leaf_39_u_egress.output_clock/Y (BUFx8_ASAP7_75t_L)
                    19.0    0.4 1320.6 ^ u_egress._1093_/CLK (SDFHx1_ASAP7_75t_L)
                          -30.0 1290.6   clock uncertainty
                            7.0 1297.6   clock reconvergence pessimism
                          -17.9 1279.7   library setup time
                                1279.7   data required time
    -------------------------------------------------------------------------
                                  11.7   slack (MET)

The path starts at runs/041's register and crosses the row buffer's read multiplexer to the egress. Its launch
clock arrives 102.7 ps after the capture clock (423.3 against 320.6 ps). Worst hold at FF::

    Startpoint: s_row_tdata[246] (input port clocked by clk_core)
    Endpoint: u_ingress._152_ (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    Path Type: min

    Fanout    Cap   Slew  Delay   Time   Description
    -------------------------------------------------------------------------
                            0.0  194.2 v input external delay
         1    6.8   12.9    5.1  199.3 v s_row_tdata[246] (in)
         1    2.4   25.2   42.7  242.0 v hold20948/Y (HB4xp67_ASAP7_75t_L)
         1    1.4    7.2   15.6  257.5 v input17769/Y (BUFx2_ASAP7_75t_L)
                     7.2    0.3  257.8 v u_ingress._152_/D (SDFHx1_ASAP7_75t_L)
                                 257.8   data arrival time
    ...
        12   15.0   17.0   29.3  231.2 ^ clkbuf_leaf_36_u_ingress.input_clock/Y (BUFx8_ASAP7_75t_L)
                    22.6    5.4  236.6 ^ u_ingress._152_/CLK (SDFHx1_ASAP7_75t_L)
                           10.0  246.6   clock uncertainty
                            0.0  246.6   clock reconvergence pessimism
                            6.7  253.3   library hold time
                                 253.3   data required time
    -------------------------------------------------------------------------
                                   4.5   slack (MET)

The row input launches at 194.2 ps and the capturing register's clock arrives at 236.6 ps, 42.4 ps later,
which the hold buffer ``hold20948`` covers.

Global route (route stage)
--------------------------

``GRT-0096`` final congestion report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              537022        149604           27.86%             0 /  0 /  0
    M3              665263        269844           40.56%             0 /  0 /  0
    M4              528289         87790           16.62%             0 /  0 /  0
    M5              581803        219360           37.70%             0 /  0 /  0
    M6              486700         78039           16.03%             0 /  0 /  0
    M7              492457        130286           26.46%             0 /  0 /  0

Record and release runs
-----------------------

- ``signoff run --record --out build/signoff/record -j 4`` on the same build: SIGNOFF PASS, 27 passed, record
  not applicable (15 figures written); ``runs/signoff.csv`` committed in e674270, with the pending row at this
  run's figure.
- ``signoff run --release --out build/signoff/release -j 6`` on the same build, after e674270 was pulled into the
  clone: **SIGNOFF PASS**, 28 passed (not applicable: lock, frozen, antenna, rebuilt, levels, faults); its
  ``record`` check passed on all 17 figures.

Views
-----

``make -j3 views`` on the same build, beside the record run, in 9 min 26 s (each corner's model about 520 s),
then ``make check-views``. Every read-back passed:

- LEF: 2,323 pins, none missing or extra, none on another edge or layer than placed; obstructions on M1 to M9.
- SDC: each mode's file reads no other file, reads without an error or a warning, and leaves none of the 2,321
  ports without a clock, a delay or a case value.
- SS model against the flat block at SS with the grade set-up, at 12 ports, bound 10 ps: setup and hold at the
  inputs within 0.05 ps, clock-to-output within 1.0 ps (``s_row_tready``, ``noc_rd_out[0]``). The earliest
  output change on the flat block lies 50.4 ps (``noc_rd_out[0]``) to 328.4 ps (``s_page_ready``) before the
  model's one clock-to-output arc, so hold at a receiving register is not to be closed on the model.

Integration figures
-------------------

``make integration-figures`` on the same build: 2,321 signal pins on the edges as the floorplan places them
(positions as in runs/041); clock port nets 3.8 um (clk_core, mostly M6) and 10.9 um (clk_noc, mostly M7);
mean insertion delay with the grade set-up 360.3 / 265.7 / 211.8 ps (clk_core) and 188.5 / 144.4 / 119.1 ps
(clk_noc) at SS / TT / FF; port registers within 32.2 ps (clk_core) and 5.1 ps (clk_noc) of the mean at SS.
An own query of the final database found no signal wire on M1. The integration notes carry these figures.
