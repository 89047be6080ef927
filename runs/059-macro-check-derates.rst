Macro setup and hold checks derated: SIGNOFF PASS, clock-tree pin slew missed
===============================================================================

The grade set-up derated the arcs of the typical-only macro families (``fakeram7_64x256``, ``fakeram7_128x64``,
``fakeregfile_128x64``) with ``-cell_delay`` and nothing else. A ``-cell_delay`` derate scales arc delays only, so
every setup and hold check at a macro input was timed at the typical view's 50 ps, at every corner and in both
modes, where the specification (Timing budgets) takes 57.2 ps of setup. Commit 838ed3c adds
``-cell_check 1.144`` late and ``-cell_check 1.10`` early on those families (57.2 ps setup, 55.0 ps hold) and the
own check ``check-macro-checks``, which reads the library setup and hold time of each macro's worst input path at
SS and FF in both modes.

Runs
----

Two ``make signoff`` runs of 15e80d5 side by side, each in a fresh clone beside the lock folder with ``build/`` a
link to an empty folder under /var/cache, at the flow's 8 threads:

- /work/rel28, one clean run from synthesis to the own checks;
- /work/rel27, a run of 838ed3c whose clock stage stopped on ``check_placement`` (DPL-0033), then continued at
  15e80d5 from the clock stage on the same placement.

The first run of 838ed3c stopped because the sizing after the strap moves resized
``clkbuf_0_u_tree_flops.splitter_node[30].load_clock`` in place to BUFx16f over its neighbouring tap cell, and the
later legalizations hold the clock cells. 15e80d5 legalizes each driver that this sizing resizes.

The two runs gave the same databases at every stage (sha256 of the databases: placement 5448688e84228838, clock
stage 28bcfdf8201f97eb, route 3a3462c2742c08a0, ECO 856425acccec68b2, final 720294f95336f58f). Their GDS files
differ in bytes (8cd143b3 and cd026c03), which was not looked into further. Stage times of rel28: route 38 min,
ECO 39 min, patch rounds 12, 9 and 2 min.

Machine: AMD EPYC (AVX2, no AVX-512), 15 cores, 47 GB; OpenROAD 26Q2, Yosys 0.69+post, KLayout 0.30.8,
signoff 1.6d.

Result
------

**SIGNOFF PASS**, 29 checks pass (not applicable: frozen, antenna, rebuilt, levels, faults). Own checks: the
SLVT share (0.00%), the macro checks (57.2 and 55.0 ps at all 9 macros, SS and FF, both modes), the four-state
simulations and the scan shift through 12 chains pass. Two fail:

- clock-tree pin slew: 13 pins over 70 ps at SS (worst 83.5 ps at
  ``clkbuf_4_8_0_u_buffer_manager.stage_clock/A``) and 10 at FF (worst 80.4 ps), all inputs of the 16 BUFx12f that one BUFx24
  (``clkbuf_0_u_buffer_manager.stage_clock``) drives over 35 um. The clock stage read these pins at 61.9 ps on
  its placement estimate, over its 50 ps sizing target with no larger buffer left;
- clock wire below M6: 49.2 um in 15 pieces, 33.0 um of it in 11 pieces on the east half's net below the clk_core
  root (``clknet_1_0__leaf_clk_core``, on the trunk rule). Its vertical run from ``clkbuf_1_0__f_clk_core`` down
  to ``clkbuf_leaf_15_clk_core`` lies on M5 and M3 at x = 98.3 to 99.6 um, 0.5 to 1.8 um from an M7 strap pair.
  The route stage had already laid it there (8.3 um of M5 and 6.1 um of M3 after its round).

.. list-table::
   :header-rows: 1

   * - figure
     - runs/058 (0cc6d5b, checks at 50 ps)
     - runs/059 (15e80d5)
   * - setup at SS with aging
     - +19.7 ps (``u_buffer_manager._64_`` to the even state macro)
     - +15.5 ps (``u_noc_stage1._574_`` to ``scan_out[11]``); the state macro path +29.3 ps with 57.2 ps of setup
   * - setup at TT / FF
     - +163.9 / +218.7 ps
     - +153.8 / +223.7 ps
   * - hold at FF / SS / TT
     - +7.2 / +14.1 / +15.5 ps
     - +7.7 (``u_ingress._116_`` to the odd high row buffer macro, 55.0 ps of hold) / +11.9 / +16.8 ps
   * - port skew at SS, clk_core / clk_noc
     - 45.6 / 6.5 ps
     - 26.8 / 6.3 ps (row inputs 16.3 ps ahead of the routed mean, no delay cell swapped)
   * - worst data transition
     - 109.1 ps
     - 109.9 ps (``u_row_buffer._621_/B`` at SS)
   * - worst clock-tree pin (own check)
     - 63.9 ps at SS
     - **83.5 ps at SS** (13 pins over 70)
   * - clock wire below M6 (own check)
     - 6.1 um
     - **49.2 um**
   * - hold buffers in the clock stage
     - 4,614
     - 3,989
   * - power, drop
     - 85.84 mW, 1.058%
     - 85.30 mW, 1.056%

On this run's final database, with the grade set-up of ec9a47e (no check derates), ``check-macro-checks`` fails
at every macro with 50.00 ps of setup and of hold (``FAIL  func SS: setup time 50.00 ps at
u_buffer_manager.u_state_even.u_macro/wdata_in[47], against 57.2 ps``), and it passes with the committed one.

Next
----

The clock-tree pin miss is taken at its cause in runs/060: a largest-size clock driver whose loads read over the
sizing target is split. The clock wire miss is on a net of the trunk rule that the placement put beside a strap
pair, and it is not taken in this round.
