The route stage's legalization moved the clock trees' delay lines: two clean runs stopped in their ECO stage
===========================================================================================================

Two ``make signoff`` runs, each of a fresh clone beside the lock folder with ``build/`` a link to an empty folder
under /var/cache, at the flow's 8 threads, side by side on this machine (AMD EPYC, AVX2, no AVX-512). Both were
stopped in their ECO stage once their route stages showed the cause below; neither reached sign-off.

- df4642f (the clock stage takes apart clock pins of one net 1 to 4.5 um apart, runs/052);
- 021cd1d (and the wider M7 clock guides of runs/052).

Their databases are the same up to the clock stage, and that stage's database is byte for byte the one of the
trials in runs/052.

Route stage
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - runs/048
     - df4642f
     - 021cd1d
   * - clock wire below M6 before / after the round of routing the counted nets again
     - 61.3 um on 31 nets / 74.2 um on 20 nets
     - 22.7 um on 11 nets / 10.1 um on 4 nets
     - 15.2 um on 10 nets / 3.7 um on 3 nets
   * - first global route: setup, hold
     - +1.19, -0.76 ps
     - +1.22, -30.15 ps
     - +1.22, -30.15 ps
   * - last global route, after the repairs: setup, hold
     - -7.45, -14.56 ps
     - +10.50, -58.60 ps
     - +10.50, -58.60 ps
   * - routed, before the ECO stage's repairs: setup, hold
     - +4.76, -9.74 ps (35 hold endpoints)
     - -42.32, -67.06 ps (513 hold endpoints)
     - -46.81, -71.96 ps
   * - router violations after the route stage
     - 0
     - 0
     - 0

The route stages took 1,832 s and 1,807 s (runs/048: 3,138 s). The three pieces counted after 021cd1d's route
stage, 1.09 to 1.33 um, lie 0.3 to 2.0 um from pins, one of them on ``net20789`` of the ingress input gate's
delay line.

Cause
-----

The worst hold path after the route stage's repairs is a row input, ``s_row_tdata[324]`` to ``u_ingress._74_``,
whose clock arrives at 466.9 ps at SS on the last global route, 83 ps after the first global route read it
(383.6 ps, on the clock stage's database). Between the two, the route stage legalizes the buffers of its
``repair_design`` and ``repair_timing`` with every other cell free to move, and the eight delay buffers ahead of
the ingress input gate (``clock_delay20800`` to ``clock_delay20805``, ``clock_delay20942`` and
``clock_delay20998``), which stand in one line near the west edge where the repairs put most of their buffers,
moved 9.2 to 13.0 um, each its own way. Of the 1,171 clock cells, 19 moved more than 3 um. In runs/048 the same
legalization moved 8 clock cells more than 3 um, delay buffers up to 11.8 um.

The -30.15 ps at the first global route is of another kind: at FF, ``clknet_1_0__leaf_clk_core`` (BUFx24 at
x 99 um to ``clkbuf_leaf_0_clk_core`` at x 13 um) read 86.0 ps to its far load against 42.5 ps on runs/048's
database, with the cells of the net at the same places in both. That global route is the one whose passes that
remove overflow route the nets they take up again on any layer; the route stage's last global route keeps the
clock nets on the guides of a route without those passes, and its worst hold path is the row input above.

Change (9fda0a9)
----------------

The route stage locks the driver of every clock net around both of its legalizations. Its clean run is
runs/054: routed, before the ECO stage's repairs, setup read +0.88 ps and hold -8.22 ps, and the last global
route's estimate still read -72.2 ps of hold at FF, on the key gate's registers behind
``clknet_1_0__leaf_clk_core``; whether that estimate reads the route with the overflow passes rather than the
kept guides was not checked.

After runs/054, whose clean run of this change and those of runs/052 failed sign-off, main's flow went back to
c76a63e's; the changes stand in runs/054-clock-wire-changes.patch.
