Clock wire below M6 at 9.3 um: clean sign-off run of 9fda0a9, SIGNOFF FAIL
==========================================================================

One ``make signoff`` of commit 9fda0a9 in a fresh clone beside the lock folder, ``build/`` a link to an empty
folder under /var/cache, from the synthesis to the sign-off without a stop, at the flow's 8 threads, with no
other flow run on the machine (1 h 32 min). 9fda0a9 carries three changes to runs/048's flow (c76a63e's):

- the clock stage takes apart clock pins of one net 1 to 4.5 um apart (df4642f, runs/052);
- the M7 clock guides reach two strap-free columns on each side, the M6 guides six columns beyond each end
  (021cd1d, runs/052);
- the route stage holds the clock trees' cells in its legalizations (9fda0a9, runs/053).

Result: **SIGNOFF FAIL**, 27 checks pass, two fail: ``clocks`` (port skew of clk_core 57.6 ps against 50 ps)
and ``electrical`` (one data pin, ``wire25685/A``, at 123.5 ps against 120 ps at SS). The clock wire below M6 is
9.3 um, the lowest figure so far (runs/046 and runs/047: 33.3 um, runs/048: 65.3 um, release 1.0: 119.7 um), and
not zero. Main's flow goes back to c76a63e's after this run (the commit that follows this record), and the three
changes are kept as ``runs/054-clock-wire-changes.patch`` (``git diff 8c97f1a 9fda0a9 -- flow``).

Machine: AMD EPYC (AVX2, no AVX-512), 15 cores, 47 GB; OpenROAD 26Q2, Yosys 0.69+post, KLayout 0.30.8,
signoff 1.6d.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (runs/042)
     - runs/048 (c76a63e)
     - this run
   * - setup at SS with aging
     - +11.7 ps
     - +13.1 ps
     - **+9.1 ps**, ``m_desc_ready`` to ``u_buffer_manager._217_`` (a port budget against a reference register
       clocked at 438.6 ps)
   * - setup at TT / FF
     - +149.9 / +207.3 ps
     - +139.2 / +199.6 ps
     - +150.8 / +207.5 ps
   * - hold at FF / SS / TT
     - +4.5 / +6.1 / +5.4 ps
     - +7.1 / +22.8 / +14.6 ps
     - +7.4 / +17.8 / +17.5 ps
   * - port skew clk_core / clk_noc
     - 32.2 / 5.1 ps
     - 21.2 / 3.5 ps
     - **57.6 ps** (fails; ``u_ingress._394_`` at 347.3 ps, mean 404.8 ps, 286 of 1,901 port registers over) /
       7.6 ps
   * - static drop VDD / VSS
     - 1.103% / 1.029%
     - 1.058% / 1.025%
     - 1.057% / 1.025%
   * - worst data transition at SS / TT / FF
     - 107.9 / 101.9 / 100.3 ps
     - 107.8 / 101.5 / 102.3 ps
     - **123.5** (fails) / 115.2 / 111.6 ps, all at ``wire25685/A``
   * - worst clock-tree pin at SS / FF
     - 57.9 / 49.1 ps
     - 69.9 / 60.7 ps
     - 68.5 / 61.6 ps (``clkbuf_leaf_0_clk_core/A``)
   * - clock pin slew at TT (sign-off)
     - 44.5 ps
     - 27.2 ps
     - 31.4 ps
   * - power, workload (clock part)
     - 85.26 mW (4.82)
     - 85.32 mW (4.97)
     - 85.53 mW (5.21)
   * - mean clk_core arrival at SS
     - 360.3 ps
     - 384.5 ps
     - 404.8 ps
   * - wire, placed cells
     - 550,046 um, 44,905
     - 548,887 um, 45,373
     - 552,642 um, 45,563
   * - clock wire below M6
     - 119.7 um
     - 65.3 um
     - **9.3 um** in 7 pieces

Hold buffers: 4,381 in the clock stage (runs/048: 4,108).

Clock wire below M6 by stage (the flow's own count after each stage's round of routing the counted nets
again): route stage 19.5 um on 14 nets before its round, 25.5 um on 5 nets after it (one M5 run of 18.6 um of
``clknet_0_u_tree_flops.splitter_node[9].load_clock`` in the west columns where the gated trees run); ECO stage,
which routes the block again, 31.2 um on 7 nets before its round, 9.3 um on 2 nets after it; the patch rounds
changed nothing. The final pieces, 1.0 to 2.1 um each:

::

    class        layer      um    pin_um  strap_um  box (um)                   net, nearest pin
    pin_access   M5      2.112      0.86      3.14  93.74 46.72 93.77 48.86    clknet_0_clk_core_regs clock_delay20812/A
    pin_access   M5      1.408      0.26      0.55  26.35 54.34 26.38 55.77    clknet_0_clk_core_regs clock_delay20818/A
    pin_access   M5      1.344      2.27      0.00  24.58 55.75 24.60 57.12    clknet_0_clk_core_regs clock_delay20818/A
    other        M4      1.251      3.29      2.85  82.65 49.54 83.93 49.56    clknet_0_clk_core_regs clock_delay20810/A
    other        M5      1.152      9.40      1.76  55.10 51.01 55.13 52.19    clknet_0_clk_core_regs clkbuf_0_clk_core_regs/Y
    pin_access   M5      1.044      0.01      1.51  27.31 149.81 27.34 150.88  clknet_leaf_7_clk_core delaybuf_1_clk_core/A
    other        M5      1.020      4.35      2.81  82.61 48.71 82.63 49.75    clknet_0_clk_core_regs clock_delay20810/A

Six of the seven (8.3 um) are on ``clknet_0_clk_core_regs``, the one net above the leaves besides the trunk
nets that is on the wide rule (since c76a63e); the ECO stage keeps that net's route-stage wires. The picture of
the clock nets above the leaves is ``doc/images/runs054_clock_nets.png``.

Why the two checks fail
-----------------------

- Port skew. The clock stage brings the row input registers 45 ps ahead of the target of the other groups, on its
  placement estimate. Routed, the mean of clk_core's port registers came 12.6 ps later than that relation: the
  row input registers stand 57.6 ps ahead of the mean. In runs/048 they stood within 21.2 ps of it, and there the
  route stage's legalization had moved the input gate's delay line apart (delay cells up to 11.8 um), which
  delayed those registers; with the cells held in this run, the line keeps its delay. The group offset of 45 ps
  was chosen on runs/048's predecessors, with the delay line free to move, and is now too large. Not changed in
  this run. A trial of 30 ps is in runs/055.
- Data transition. ``wire25685/A`` reads 123.5 ps at SS; the patch rounds, which mend drivers from 110 ps on
  their own extraction, did not take it. Its driver and net were not traced.

The setup at SS (+9.1 ps against +11.7 ps) is a port budget from ``m_desc_ready``, whose reference register is
clocked at 438.6 ps, among the latest, through a hold buffer; the later mean arrival (404.8 ps) moves every port
budget. Not traced further.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak memory
   * - synth, floorplan, pdn, place, cts
     - 17, 6, 36, 93, 124 s
     - 1.8 GB
   * - route
     - 1,647 s
     - 12.5 GB
   * - eco
     - 1,476 s
     - 13.3 GB
   * - patch, patch2, patch3
     - 557, 454, 89 s
     - 14.0 GB
   * - final
     - 37 s
     - 0.8 GB

Stage hashes (sha256, first 16 digits): synth netlist a0e50116a499a521, floorplan 21e2113dca495b37, pdn
ddf77a9c4fb63c09, place 190ffed30ba80d31 (all four as runs/048), cts aff8f3d707679ee0, route 7de60b59291664b3,
eco 1f99535f3fb5839e, patch3 and final 20270ec515ddfd60, final netlist 2c77459a935851cd, GDS b06df6318ad5c2b3.

Checks: ``lock``, ``design``, ``bench``, ``coverage``, ``mutants``, ``gatesim``, ``size``, ``equiv``, ``rtl``,
``structure``, ``crossings``, ``placement``, ``macros``, ``grid``, ``routing``, ``power``, ``ir``, ``drc``,
``lvs``, ``corners``, ``parasitics``, ``slack``, ``sdc``, ``constrained``, ``exceptions``, ``goals`` and
``record`` pass; ``clocks`` and ``electrical`` fail; not applicable: frozen, antenna, rebuilt, levels, faults. Own
checks: SLVT share 0.00%, clock-tree pins within 70 ps at SS and FF in both modes (worst 68.5 ps), four-state
simulations of RTL and netlist, scan shift through the 12 chains pass; the clock wire below M6 fails (9.331 um).
The grade report was not made.
