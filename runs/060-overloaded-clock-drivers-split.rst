Overloaded clock drivers split: SIGNOFF PASS, two clock-tree pins 1.5 ps over
=============================================================================

runs/059 missed the clock-tree pin limit at the 16 BUFx12f inputs behind the buffer manager's stage clock BUFx24
(83.5 ps at SS). The clock stage had read those pins at 61.9 ps on its placement estimate, over its 50 ps sizing
target, with no larger buffer left. Commit f743ed8 splits such a driver: a copy on the same net above takes the
loads beyond the median along the net's longer spread, once before the balance and once after the clock cells'
moves, before the repairs, and the new cells are legalized with every other cell held.

Runs
----

Two ``make signoff`` runs of f743ed8 side by side, at the flow's 8 threads, each in a fresh clone beside the lock
folder with ``build/`` a link to a folder under /var/cache:

- /work/s16cts, from runs/059's synthesis, floorplan, grid and placement stages copied into an empty build
  folder (their inputs are unchanged, so make started at the clock stage);
- /work/rel29, one clean run from an empty build folder.

Main's flow is f743ed8's with the clock stage's two new legalizations written as one proc (3815add); on this
placement its clock stage gives the same database (sha256 b5361369b4624f0f).

Both give SIGNOFF PASS with the same figures (setup, hold, port skew, transitions, power, drop, cells and wire
length as the sign-off reports them). Their clock stage databases are equal (sha256 b5361369b4624f0f); the route
and later databases differ in bytes (final: ec9d2f3b2e56e9e2 and 30be7c9c18a1b0f2), which was not traced. The
own checks of both give the same results; the views and integration figures were made on /work/s16cts, which
finished first.
On runs/059's placement the clock stage split 4 drivers before the balance
(``clkbuf_0_clk_core_regs`` and those of splitter nodes 4, 5 and 18) and 2 after the moves (splitter node 10 and
``clkbuf_0_u_buffer_manager.stage_clock``, 8 and 8 loads), and its estimate's worst clock pin fell from 61.9 to
58.3 ps.

Result
------

**SIGNOFF PASS**, 29 checks pass (not applicable: frozen, antenna, rebuilt, levels, faults). Own checks: the
SLVT share (0.00%), the macro checks (57.2 and 55.0 ps at all 9 macros, SS and FF, both modes) and the clock-tree
pin slew at FF pass. Two fail:

- clock-tree pin slew at SS, in both modes: 2 pins over 70 ps, ``clkbuf_0_u_tree_flops.splitter_node[4].load_clock_split/A``
  at 71.5 ps and ``clkbuf_0_u_tree_flops.splitter_node[4].load_clock/A`` at 70.8 ps. They are the split pair's
  inputs on the net of the splitter node's ICGx4, which the split lengthened: the gate stands at (27.2, 150.1) um and
  the two BUFx24 at the centres of their loads, (11.9, 126.9) and (28.7, 189.5) um. The clock stage's estimate read
  the copy's input at 58.3 ps. The stage clock's pins, 83.5 ps in runs/059, are within the limit.
- clock wire below M6: 15.1 um in 5 pieces (49.2 um in runs/059), 10.8 um of it on the east half's net below the
  clk_core root (``clknet_1_0__leaf_clk_core``, on the trunk rule), 6.6 um on M5 at x = 98.1 um toward
  ``clkbuf_leaf_15_clk_core`` and 4.2 um on M5 beside ``delaybuf_22_clk_core``.

The four-state simulations of RTL and netlist and the scan shift through the 12 chains pass. ``make`` ends with
status 2 on the two failing checks.

.. list-table::
   :header-rows: 1

   * - figure
     - runs/059 (15e80d5)
     - runs/060 (f743ed8)
   * - setup at SS with aging
     - +15.5 ps (``u_noc_stage1._574_`` to ``scan_out[11]``)
     - +25.1 ps (``u_tree_flops._740_`` to the level 5 macro, 57.2 ps of setup)
   * - setup at TT / FF
     - +153.8 / +223.7 ps
     - +167.4 / +223.1 ps
   * - hold at FF / SS / TT
     - +7.7 / +11.9 / +16.8 ps
     - +8.3 (``u_ingress._115_`` to the odd high row buffer macro, 55.0 ps of hold) / +9.2 / +15.0 ps
   * - port skew at SS, clk_core / clk_noc
     - 26.8 / 6.3 ps
     - 33.9 / 8.8 ps (``u_tree_flops._2114_`` late; row inputs 11.3 ps ahead of the routed mean, no delay cell swapped)
   * - worst data transition
     - 109.9 ps
     - 107.9 ps (``bus_repeater_509/A`` at SS)
   * - clock pin slew at TT (sign-off)
     - 27.2 ps
     - 29.8 ps
   * - worst clock-tree pin (own check)
     - 83.5 ps at SS, 13 pins over
     - **71.5 ps at SS**, 2 pins over; 50.8 ps at FF
   * - clock wire below M6 (own check)
     - 49.2 um
     - **15.1 um**
   * - hold buffers in the clock stage
     - 3,989
     - 3,962
   * - placed cells, power, drop
     - 45,049, 85.30 mW, 1.056%
     - 44,996, 85.27 mW, 1.057% VDD and 1.025% VSS

By stage (the flow's own count of clock wire below M6): route stage 14.3 um on 12 nets before its round, 9.2 um
on 5 nets after it; ECO stage 11.6 um on 6 nets before its round, 13.6 um on 3 nets after it.

Not done
--------

No third layout was made in this round, so the two clock-tree pins and the clock wire stay open, in
``signoff/pending``. A split whose copy stands far from the net above lengthens that net; placing both halves
of a split toward the driver of the net above, or choosing the split axis by that net's length, has not been
tried.
