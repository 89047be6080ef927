Clock gates sized with the buffers: SIGNOFF PASS, clock-tree pins within 70 ps, 1.44 um of clock wire below M6
==============================================================================================================

runs/060 missed the clock-tree pin limit at SS at the two BUFx24 inputs behind splitter node 4's ICGx4 (71.5 and
70.8 ps). The split of the node's BUFx24 had put the two halves 28 to 39 um from the gate, and the clock stage's
sizing moved only buffers up. Commit 2a7dba1 changes the clock stage in two ways:

- ``size_clock_drivers`` moves a clock gate up ICGx4, ICGx5, ICGx6p67DC, ICGx8DC as it moves buffers up, on the
  same 50 ps target.
- The sizing read stale slews. After the second split, splitter node 10's gate read 21.0 ps, its slew from
  before the split, and 55.9 ps once the timing was updated, so the sizing had passed it over (a debug copy of
  the clock stage on runs/059's placement). Each sizing round and each split now reads the slews after
  ``sta::find_timing -full_update``, and the drivers are sized once more after the split cells are legalized.

Run
---

One ``make signoff`` of 2a7dba1 in /work/rel30, a fresh clone beside the lock folder, with ``build/`` a link to an
empty folder under /var/cache, at the flow's 8 threads. Its placement database equals runs/059's and runs/060's
(sha256 5448688e84228838); its clock stage database equals that of a run of the clock stage alone on runs/059's
placement (89b4421c7e458a6a). Stage times: clock stage 3.0 min, route 36 min, ECO 37 min, patch rounds 11, 9 and 2 min;
the ``signoff`` command and the own checks took 24 min after the final stage. The run started 20:48 and ended
22:54, beside a CI run of the same commit for its first 6 minutes.

A ``signoff run --record`` and then a ``signoff run --release`` ran on the same build (below).

Clock stage
-----------

The first split (before the balance) took the same four drivers as in runs/060, and the sizing after it moved the
gates of splitter nodes 4, 5 and 18 to ICGx5. The second split took splitter node 10's BUFx24 and the buffer
manager's stage clock, and the sizing after it moved splitter node 10's gate to ICGx5. The estimate's worst
clock pin is 51.2 ps (``macro_clock_buffer20751/Y``), with splitter node 4's two loads at 50.0 ps.

Result
------

**SIGNOFF PASS**, 29 checks pass (not applicable: frozen, antenna, rebuilt, levels, faults). Own checks: the SLVT
share (0.00%), the macro checks (57.2 and 55.0 ps at all 9 macros, SS and FF, both modes), the clock-tree pin slew
(66.4 ps at SS and 55.9 ps at FF, at ``clkbuf_leaf_13_clk_core/A``, both modes), the four-state simulations of
RTL and netlist and the scan shift through the 12 chains pass. One fails:

- clock wire below M6: 1.44 um, one M3 piece on the clk_noc north branch net ``clk_noc_north_branch_1_out``. It
  joins the inputs of ``clkbuf_leaf_15_clk_noc`` and ``clkbuf_leaf_16_clk_noc``, whose pin centres stand 1.6 um
  apart in the clock stage's database and after it. The clock stage's separation of close clock pins still
  counted 70 close pairs in its last round, and this pair is one of those it left. runs/060 had the same piece.

``make`` ends with status 2 on that check.

On the same build, ``signoff run --record`` gave SIGNOFF PASS (28 checks; ``record`` wrote 15 figures to
``runs/signoff.csv`` and compared none), and ``signoff run --release`` after it gave SIGNOFF PASS with 29 checks,
``record`` among them. ``make views check-views integration-figures`` passed on it: the LEF's 2,323 pins, both
SDCs, and the SS model within 1.0 ps of the flat block at 12 ports; the earliest-output optimism of the model is
50.9 to 234.9 ps. The grade report is runs/061-grade-report.rst.

.. list-table::
   :header-rows: 1

   * - figure
     - runs/060 (f743ed8)
     - runs/061 (2a7dba1)
   * - setup at SS with aging
     - +25.1 ps (``u_tree_flops._740_`` to the level 5 macro)
     - +15.9 ps (``u_tree_flops._740_`` to the level 5 macro, 57.2 ps of setup)
   * - setup at TT / FF
     - +167.4 / +223.1 ps
     - +151.0 / +207.8 ps
   * - hold at FF / SS / TT
     - +8.3 / +9.2 / +15.0 ps
     - +8.4 (``u_ingress._77_`` to the odd high row buffer macro, 55.0 ps of hold) / +9.3 / +16.0 ps
   * - port skew at SS, clk_core / clk_noc
     - 33.9 / 8.8 ps
     - 26.2 / 8.0 ps
   * - worst data transition
     - 107.9 ps
     - 108.0 ps (``u_row_buffer._477_/B`` at SS)
   * - clock pin slew at TT (sign-off)
     - 29.8 ps
     - 31.3 ps
   * - worst clock-tree pin (own check)
     - 71.5 ps at SS, 2 pins over
     - **66.4 ps at SS**, none over; 55.9 ps at FF
   * - clock wire below M6 (own check)
     - 15.1 um in 5 pieces
     - **1.44 um** in 1 piece
   * - hold buffers in the clock stage
     - 3,962
     - 3,966
   * - placed cells, power, drop
     - 44,996, 85.27 mW, 1.057%
     - 45,048, 85.32 mW, 1.056% VDD and 1.024% VSS
   * - wire
     - 549,108 um
     - 550,328 um

By stage (the flow's own count of clock wire below M6): route stage 45.3 um on 10 nets before its round, 3.7 um
on 3 nets after it; ECO stage 6.4 um on 5 nets before its round, 1.4 um on 1 net after it.

The setup slack at SS fell from +25.1 to +15.9 ps on the same path into the level 5 macro; the cause was not
traced. It stays above the 14 ps to which each patch round repairs.

Not done
--------

The close pair of clk_noc leaf buffers is left; a scripted ECO on the routed database that moves one of them
clear and routes its two nets again has not been written, so the clock wire stays open in ``signoff/pending``.
