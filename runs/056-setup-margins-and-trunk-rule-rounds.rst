Setup margins after routing, the free tree's top net off the rule: SIGNOFF FAIL on port skew
===========================================================================================

Two clean runs, each a ``make signoff`` in a fresh clone beside the lock folder, ``build/`` a link to an empty
folder under /var/cache, at the flow's 8 threads, side by side. Both carry runs/054's three clock-wire changes
(d077c6f) and the changes that answer runs/054's and runs/055's misses at their causes:

- the free registers' tree top net (``clknet_0_clk_core_regs``) back at the default width, and nets on the trunk
  rule left out of the rounds that route the counted clock nets again (8fc3ebf);
- a slow net that a BUFx6f or stronger drives gets a BUFx12f halfway to its loads over the limit (af7964e);
- setup repaired to 15 ps at SS in the ECO stage and to 14 ps in each patch round, hold buffers not taking setup
  under 12 ps (eef4808).

They differ in the row input registers' lead in the clock stage: 30 ps in the first (eef4808, /work/rel20), 25 ps
in the second (b6ca20c, a branch, /work/rel21).

Machine: AMD EPYC (AVX2, no AVX-512), 15 cores, 47 GB; OpenROAD 26Q2, Yosys 0.69+post, KLayout 0.30.8,
signoff 1.6d.

Route stage: a trunk net kept a step below M6
---------------------------------------------

Both route stages ended their first detailed route with a step of 1.1 or 1.2 um below M6 on a clk_noc trunk net,
which the round left alone as its rule's net: 1.25 um of M4 on ``clk_noc_north_feed_out`` at x 41.0 to 42.3 um,
y 192.6 um, 5.7 um from the nearest pin, among the bus pins of the north strip (first run), and 1.12 um of M4 on
``clk_noc_trunk`` at x 61.4 to 62.5 um, y 103.1 um, 0.24 um from a pin (second run). The ECO stage keeps a rule's
wires, so neither run could end at zero. In runs/054 the round had cleared such a step of 1.46 um on
``clk_noc_north_feed_out``; the rounds take the trunk rule's nets again from ce6b420. The second run was stopped
in its route stage's round.

Both clock stages put 9 delay buffers and the feed in the row input gate's line: a lead of 25 ps gave the same
line as 30 ps, since the line grows in steps of one BUFx2 of about 25 ps.

The first run's ``make`` was stopped by mistake while its ECO stage ran (the stop was meant for the second run);
the ECO stage's OpenROAD process ran on to its end and wrote its database, and a second ``make signoff`` in the
same build started from the patch stage, whose inputs the content stamps found unchanged up to there. So the
figures below come from one build but from two makes.

First run's result (eef4808)
----------------------------

**SIGNOFF FAIL**, 28 checks pass, ``clocks`` fails: port skew of clk_core 52.4 ps against 50 ps
(``u_ingress._394_/CLK`` at 356.3 ps, mean 408.6 ps, 66 of 1,901 port registers over). Own checks: the clock-tree
pin slew fails at SS (``clkbuf_leaf_0_clk_core/A``, 74.4 ps in both modes; 67.0 ps at FF), the clock wire below
M6 fails (5.311 um); SLVT share, four-state simulations and scan shift pass.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (runs/042)
     - runs/054
     - this run
   * - setup at SS with aging
     - +11.7 ps
     - +9.1 ps
     - **+21.1 ps** (``m_wr_ready`` to ``u_egress._829_``)
   * - setup at TT / FF
     - +149.9 / +207.3 ps
     - +150.8 / +207.5 ps
     - +167.5 / +222.8 ps (``noc_rd_in[152]`` to ``u_noc_stage1._151_``)
   * - hold at FF / SS / TT
     - +4.5 / +6.1 / +5.4 ps
     - +7.4 / +17.8 / +17.5 ps
     - +7.2 / +23.4 / +17.7 ps
   * - port skew clk_core / clk_noc
     - 32.2 / 5.1 ps
     - 57.6 / 7.6 ps
     - **52.4** (fails) / 6.6 ps
   * - worst data transition at SS / TT / FF
     - 107.9 / 101.9 / 100.3 ps
     - 123.5 (fails) / 115.2 / 111.6 ps
     - 107.8 / 101.4 / 99.7 ps
   * - worst clock-tree pin at SS / FF
     - 57.9 / 49.1 ps
     - 68.5 / 61.6 ps
     - **74.4** (fails) / 67.0 ps, ``clkbuf_leaf_0_clk_core/A``
   * - static drop VDD / VSS
     - 1.103% / 1.029%
     - 1.057% / 1.025%
     - 1.058% / 1.025%
   * - power, wire, placed cells
     - 85.26 mW, 550,046 um, 44,905
     - 85.53 mW, 552,642 um, 45,563
     - 85.54 mW, 552,301 um, 45,576
   * - clock wire below M6
     - 119.7 um
     - 9.3 um
     - 5.3 um in 4 pieces

Clock wire below M6, final database (``make clock-layer-pieces``)::

    class        layer      um    pin_um  strap_um  box (um)                   net, nearest pin
    pin_access   M5      1.792      0.46      0.00  14.16 84.61 14.18 86.43    clknet_leaf_0_clk_core clkbuf_leaf_0_clk_core/Y
    other        M4      1.248      5.71      3.82  40.99 192.58 42.26 192.60  clk_noc_north_feed_out clk_noc_north_branch_0/A
    pin_access   M4      1.188      0.07      3.59  8.89 83.90 10.10 83.93     clknet_2_1__leaf_u_ingress.input_clock clkbuf_leaf_38_u_ingress.input_clock/A
    pin_access   M4      1.083      0.92      0.00  13.46 81.79 14.57 81.82    net20888 clock_delay20902/Y

By stage (the flow's own count): route stage 21.8 um on 9 nets before its round and 13.6 um on 3 nets after it,
ECO stage 16.0 um on 4 nets before its round and 5.3 um on 4 nets after it, the trunk net's 1.2 um kept in both.

What the changes did:

- Setup: the ECO stage repaired 47 endpoints to 15 ps and its database read +21.2 ps in the patch stage; the patch
  rounds held it (+21.3 ps). On runs/054's and runs/055's ECO databases the patch round's repair had taken the
  ``m_desc_ready`` budget from +5.7 and -2.9 ps to +19.4 and +14.6 ps (6 and 4 cells resized).
- Data transition: on runs/054's ECO database the new rule put a BUFx12f between ``wire25686`` (BUFx6f) and its
  one load. In this run the patch rounds found no net over 110 ps behind a strong driver; they changed 59, 5 and 1
  cells, and patch3 read no pin over the limit.
- Port skew: the row input registers, 30 ps ahead of the target in the clock stage, stood 52.4 ps ahead of the
  routed mean.
- Worst clock-tree pin: ``clkbuf_leaf_0_clk_core/A`` is the far load of ``clknet_1_0__leaf_clk_core``, whose
  BUFx24 (``clkbuf_1_0__f_clk_core``, x 99.4 um) drives three loads beside it and this one 86 um west. Its wires
  are nearly those of runs/054 (M6 113.0 against 112.7 um, M7 39.9 against 39.7 um), where it read 68.5 ps; the
  clock stage's placement estimate read no clock pin over 55.5 ps.

Stages: synth 16 s, floorplan 6 s, pdn 36 s, place 121 s, cts 133 s, route 1,709 s (12.5 GB), eco 1,574 s
(13.2 GB), patch 643 s (14.9 GB), patch2 512 s, patch3 481 s, final 39 s. Hold buffers in the clock stage:
4,342. Hashes (sha256, first 16 digits): place 190ffed30ba80d31 (as runs/048 and runs/054), cts
4a80b17a47bfaef7 (second run: 827a93846b6cbbeb), route 73461e0219f1312d, eco dd5300c174e6802c, final
1e4d6d427ac09e53, GDS ac762c0b44c8baf6.

Trial: routing the counted nets again with their neighbours
-----------------------------------------------------------

On the first run's ECO database (5.3 um on 4 nets), the four counted nets were routed again together with the 41
signal nets that have a wire on the same layer within 0.2 um of a counted piece (a scratch script, not in the
flow). The router ended with 0 violations and 5.1 um on 2 nets: two nets cleared, ``clk_noc_north_feed_out``
rose from 1.25 to 3.41 um and ``net20888`` from 1.08 to 1.70 um. With a margin of 1 um on the same and the
neighbouring layers, 706 and 307 nets would have been taken up. Not taken into the flow.
