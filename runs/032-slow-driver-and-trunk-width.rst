Trial: a buffer beside the slow driver and the trunk at three times the minimum width
=====================================================================================

A trial on the databases of runs/030, in a build folder of its own at 6 threads, of two fixes of commit
771fc6d for the two checks that failed there. It is not a clean run: the stages below ran by hand on runs/030's
third patch round, with the flow library of 771fc6d, and the trunk was routed again inside the finished block
rather than from the route stage.

Steps
-----

1. A fourth patch round (``flow/patch.tcl`` of 771fc6d on runs/030's ``patch3`` database; 1,215 s, 12.0 GB):
   repair_design found 4 violations and changed nothing; ``buffer_slow_drivers`` then put a BUFx6f beside
   ``u_row_buffer._188_`` (AO21x2) for the one load of ``buffered_row[36]``; 1 cell new, 2 nets routed again,
   0 router violations.
2. The clk_noc trunk's five nets given the rule of three times the minimum width on M6 and M7 with double
   spacing, their wires taken off and routed again on their guides (scratch script; 1,570 s, 11.9 GB; 0 router
   violations after 4 iterations: 257, 23, 9, 0). The root's run came out on M7 (75.7 and 14.1 um), the north
   run on M7 with short M5 jogs at the level-6 SRAM, the south run on M5 (91.0 um).
3. The final stage (``flow/final.tcl`` reading that database) and a full ``signoff run`` (all checks, -j 8).

Sign-off of the trial database
------------------------------

Every check passes on the design. ``electrical`` and ``drc`` report FAIL only because the pending rows of
runs/030 stand while nothing fails under them ("nothing fails under the pending row ...: remove the row"):
no pin over 120 ps at SS, TT or FF, and no DRC marker in the deck's windows. ``lock`` was not applicable in the
trial's folder, which has no copy of the locked limits beside it. The other 26 checks pass, among them
``slack``, ``clocks``, ``lvs``, ``routing``, ``ir``, ``gatesim`` and ``mutants``.

What it shows, and what it does not
-----------------------------------

- A buffer beside the slow driver closes the last data slew of runs/030, and the trunk at three times the
  minimum width gives no W.3 marker.
- The trunk's layers here come from routing five nets again inside a finished block, not from the flow's
  route stage; the south run landed on M5.
- Own checks on the trial database (``make -f flow/checks.mk check-clock-slew check-clock-layers``): the
  clock-tree pin slew passes at SS and FF in both modes (worst 65.6 ps at ``clock_delay20680/A`` at SS, 59.5 ps
  at ``clk_noc_south_feed/A`` at FF; the turn inputs were 73.7 ps in runs/030); the clock wire below M6 fails
  at 214.4 um, 95.5 um of it the south run on M5, 13.6 um a tree net under an M7 strap and the rest pieces of
  at most 4.5 um.
- The next clean ``make signoff`` runs the head, which has both fixes, the ECO stage that keeps the trunk's
  route-stage wires and the M7 guides two cells wider (runs/031); none of these has run end to end yet.

The ECO stage with the trunk's wires kept
-----------------------------------------

Beside the trial above, the ECO stage of the head (trunk wires kept, M7 guides two cells wider) ran on a copy
of runs/030's route database at 6 threads (4,296 s, 14.7 GB): it kept the wires of the trunk's 5 nets and
routed every other net again, 0 router violations after 13 iterations (17,971, 2,220, 1,413, 273, 113, 78,
66, 13, 3, 3, 2, 2, 0). The root's run (88.6 um) and the north run (90.6 um) stayed on M7 as the route stage
laid them, but the detailed router tore up the south run and laid it again on M5 (95.6 um at x 66.9 um). So a
kept wire is no guarantee: the south run needs the same care as the root's run had (a column clear of the
bus wires that the reroute lays), and the trial's patch rounds and sign-off were not run.
