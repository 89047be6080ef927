Clock pins of one net 1 to 4 um apart: trials on the clock nets routed alone
===========================================================================

The clock wire below M6 that remains in runs/046 and runs/048 lies in pieces of 1 to 3 um beside pins. These
trials ask why, on the clock nets routed alone as in runs/045: the clock-stage database is routed globally as
the route stage does its last route (``global_route_with_clock_layers``), every signal net but the clock nets
is disconnected, and the detailed router lays the clock nets alone (about 8 minutes for both steps at 8
threads). The pieces are counted by the clock-layer check's rule. Each trial started from runs/048's placement
(its placement stage's database), on this machine (AMD EPYC, AVX2, no AVX-512).

Cause
-----

On runs/048's clock stage, 66.4 um in 37 pieces on 35 nets are counted (M3 42.3, M5 18.5, M4 5.5 um). 32 of
the 35 nets have two pins of different cells within 4 um of each other, and the pieces join such pins: for
``clknet_0_u_level6.stage_clock`` the driver ``clkbuf_0_u_level6.stage_clock`` and two of its loads stand 2.0
and 2.7 um apart, and the router joins them on M2 and M3 (1.17 and 1.08 um of M3), while the net's six far
loads are reached on M6 and M7. The guides are as intended: ``net20866`` between two delay buffers 2.4 um apart
in different rows has M2 to M5 guides only in each pin's cell, three cells apart, and the router ran 2.29 um of
M3 between them off the guides. Between pins 1 to 4 um apart, a run on M3 costs the router less than the two
stacks to M6 and back. Of the 548 nets above the leaves, 430 have two pins of different cells within 4 um; 32 of
them were counted here.

Change (flow/cts.tcl)
---------------------

After the strap clearance and before the repairs, each pair of pins of one net above the leaves that lie more
than 1 um and less than 4.5 um apart, and are not in one row within 1.8 um, is taken apart: the load moves
5.5 um from its partner, to the first of nine places (along the line between them, then the four axes and the
diagonals) that keeps the cell inside the core, 2 um from the macros, clear of the strap pairs and out of that
distance from every other pin of its nets. It is legalized with every other cell held, and goes back if the
legalizer puts it more than 3 um from that place. Three rounds. The hold repair's legalization and the
mirroring then keep the clock cells where this step left them.

Results
-------

.. list-table::
   :header-rows: 1

   * - trial
     - close pairs, first round / left
     - counted below M6
     - clock stage: setup, hold, worst clock pin (estimate)
   * - runs/048's clock stage
     - (not separated)
     - 66.4 um, 37 pieces on 35 nets (M3 42.3, M5 18.5, M4 5.5)
     - +18.65 ps, +7.16 ps, 53.3 ps
   * - separation after the hold repair
     - 674 / 77
     - 43.0 um, 7 pieces (one M5 run of 34.1 um, M3 3.4)
     - +25.60 ps, +0.42 ps, 56.0 ps, two data pins over 120 ps
   * - separation before the repairs (the change)
     - 664 / 64
     - 44.7 um, 3 pieces, all M5: 35.7 um of ``clknet_0_clk_core``, 7.9 and 1.1 um
     - +22.70 ps, +14.84 ps, 55.5 ps

No M3 or M4 piece is left with the change. The three M5 pieces are runs along a column where the M7 tracks are
taken: ``clknet_0_clk_core`` (on the trunk rule) runs 35.7 um under the VSS strap at x 24.5 um, at the east edge
of its M7 guide, whose columns x 22.2 to 24.5 um hold 21 M7 pieces of other clock nets, most of them of the gated
trees of ``u_tree_flops`` and ``u_ingress``; east of the strap pair (x 25.8 to 29 um) the same rows hold four.
The 7.9 um piece of ``clknet_0_u_egress.count_lane[2].lane_clock`` continues its driver's stack on M5 in place of
M7 in the guide. In the trial after the hold repair the long piece was of the same kind, on
``clknet_1_0_0_u_tree_flops.splitter_node[22].load_clock`` at x 11.6 um, where 40 M7 pieces of other clock nets
lie in the columns from x 10.5 to 13.7 um along its run.

Wider M7 guides
---------------

Four guide changes were tried on the change's clock stage:

- every M7 guide four columns wider on each side, in place of two;
- two more columns on a side for each column that a strap takes within the two (the guide of
  ``clknet_0_clk_core`` did not change, since the column beyond was a strap's too; 44.7 um as above);
- each side widened until it holds two columns that a strap leaves free, at most six, and, in a second run, two
  columns only where the guide would be as wide as it is long;
- the same walk, with the M6 guides reaching six columns beyond each end in place of two.

The first and the third stopped the detailed router with DRT-0229 (``genGuides_split split_indices is empty
on M7``). The router splits a guide's tracks where guides of the net on the layers above and below, or its
pins, cross them, and stops on a track that none crosses: the outer columns of a wider M7 guide lay beyond
the M6 guides at its ends, which reached two columns. The fourth routed with 0 violations:

.. list-table::
   :header-rows: 1

   * - guides
     - counted below M6
   * - two columns on each side (the flow's)
     - 44.7 um, 3 pieces
   * - two free columns on each side, M6 guides six beyond each end (taken into the flow, and out again after
       runs/054)
     - 9.2 um, 2 pieces: 7.8 um of M3 from a pin of ``clknet_2_0_0_u_egress.skid0_clock``, 1.4 um of M5 on
       ``clknet_1_0_0_u_tree_flops.splitter_node[20].load_clock``

The run of ``clknet_0_clk_core`` lies on M7 beyond the strap pair.

After the trials
----------------

After runs/054, whose clean run of these changes failed sign-off, main's flow went back to c76a63e's; the
changes stand in runs/054-clock-wire-changes.patch.

Not run here
------------

The full route with the signal nets, the route stage's timing and the sign-off of the two changes: those are
the clean runs that follow them (runs/053 for the clock-stage change alone, runs/054 for both).
