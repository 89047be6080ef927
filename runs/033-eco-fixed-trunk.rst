Trial: the ECO stage with the trunk's wires kept as FIXED
=========================================================

The ECO stage of commit 6e2993e ran on a copy of runs/030's route database, in a build folder of its own at 6
threads. It differs from the ECO stage tried in runs/032 only in writing the kept wires of the clk_noc trunk's
five nets again with the FIXED wire type (``fix_wire`` in the flow library), which the detailed router takes as
a fixed net and does not rip up. In runs/032 the kept ROUTED wires of the south run were torn up and laid on M5.

The trunk's wires on runs/030's database are at double width, so this trial says nothing of the M6.W.3 and
M7.W.3 rule, which the head meets with three times the minimum width (runs/032).

Result
------

``eco: 314 nets touched, every net routed again but the 5 nets of the clk_noc trunk, kept as FIXED``. The
detailed router reached 0 violations after 9 iterations in 3,515 s at 12.2 GB (runs/032's stage with ROUTED
wires: 13 iterations, 4,296 s, 14.7 GB).

.. list-table:: trunk wire by layer in um (segments, vias left out)
   :header-rows: 1

   * - net
     - route stage (runs/030)
     - ECO, ROUTED kept (runs/032)
     - ECO, FIXED kept (this trial)
   * - ``clk_noc_trunk`` (root's run)
     - M7 88.6, M6 3.0, M5 1.6
     - M7 88.6
     - M7 88.6, M6 3.0, M5 1.6
   * - ``clk_noc_north_run``
     - M7 90.6
     - M7 90.6
     - M7 90.6
   * - ``clk_noc_south_run``
     - M7 93.6, M6 8.4, M5 1.7
     - M5 95.6
     - M7 93.6, M6 8.4, M5 1.7
   * - feeds, north and south
     - M6 53.8 and 53.6
     - not listed
     - M6 53.8 and 53.6

Every trunk wire leaves the ECO stage as the route stage laid it, shape for shape, and reads FIXED. The
comparison inside ``fix_wire`` stopped a copy of the procedure that moved each point by 36 nm ("the wire of
clk_noc_north_run changed in writing it again"), and 4,678 routed nets of runs/030's route database (every
tenth net, 7,167 patch rectangles and 1,268 extended points among their ops) were written again with equal
shapes.

Not run
-------

The patch rounds, the final stage and sign-off were not run on this database. The clean ``make signoff`` of
6e2993e is the run that tests the change end to end.
