Trials on runs/034's databases: the ECO stage with the trunk kept as routed, and the trunk's spacing
======================================================================================================

Two trials at 6 threads in build folders of their own, on databases of runs/034 (commit 6e2993e). Neither is a
clean run.

The ECO stage with the trunk's wires kept as routed
---------------------------------------------------

The ECO stage of commit c0616f6 (the head's since 85ecafa), which keeps the trunk's route-stage wires with the
route stage's wire type, ran on runs/034's route database, where the trunk is three times the minimum width:
329 nets touched, 0 router violations after 9 iterations (18,295, 2,071, 1,233, 194, 41, 8, 3, 3, 0), 3,318 s at
12.3 GB. Every trunk wire came out exactly as the route stage laid it, the south run on M7 too:

.. list-table:: trunk wire by layer in um (segments, vias left out)
   :header-rows: 1

   * - net
     - route stage and ECO stage
   * - ``clk_noc_trunk`` (root's run)
     - M7 90.8, M6 2.9, M4 0.7
   * - ``clk_noc_north_run``
     - M7 90.6
   * - ``clk_noc_south_run``
     - M7 95.2
   * - ``clk_noc_north_feed_out``, ``clk_noc_south_feed_out``
     - M6 52.9 and 53.0

At double width the same stage tore up the south run and laid it on M5 (runs/032), so the rewrite as FIXED
wires of runs/033 and runs/034 is not needed at this width.

The final stage and ``signoff run --only routing,lvs,drc`` on this ECO database (no patch rounds): ``lvs``
passes, ``drc`` passes on the design (it fails only on its pending row, "nothing fails under the pending row
range_partitioner:drc: remove the row"), and ``routing`` fails on 50 markers of metal spacing, the 45 on M6 and 5
on M7 of runs/034 without its minimum-area markers:

::

    Metal Spacing/M6: bus_repeated_296 and clk_noc_south_feed_out at 63.048 7.296 um
    Metal Spacing/M6: bus_repeated_307 and clk_noc_south_feed_out at 66.369 7.296 um
    Metal Spacing/M6: clk_noc_north_branch_1_out and clk_noc_north_feed_out at 54.124 193.824 um

So these markers do not come from the FIXED wires. The layers' spacing tables ask 72 nm beside a wire wider than
33 nm (``SPACINGTABLE ... WIDTH 0.033 0.072`` on M6 and M7), and the trunk's rule asked 64 nm (double the 32 nm
minimum), which is all that the router held the neighbours to.

The trunk's rule at 72 nm spacing
---------------------------------

The rule's spacing on M6 and M7 was raised to 72 nm on that ECO database (``dbTechLayerRule setSpacing``), the 44
other nets named in the markers lost their wires and were routed again on an incremental global route (trial
script; 1,187 s, 11.5 GB; 0 router violations after 3 iterations: 81, 19, 3, 0). The trunk's wires stayed as they
were. ``lvs`` passes, ``drc`` passes on the design (only its pending row fails) and ``routing`` still fails, on 45 markers (41 on M6, 4 on M7) against 50, at the same
places:

::

    Metal Spacing/M6: bus_repeated_296 and clk_noc_south_feed_out at 63.048 7.296 um

There the south feed's 96 nm wire spans y 7.328 to 7.424 um on M6, and ``bus_repeated_296`` climbs from its
register's pin to M7 in a via stack whose M6 pad ends at y 7.264 um (via enclosure at 7.275 um), 53 to 64 nm
from the feed where the table asks 72 nm. The router places such pin-access stacks without the wide wire's
spacing, whatever the rule says. The markers therefore need the feeds and runs clear of the strip registers'
pin stacks (a run or feed at least one M6 track further from the register rows), which the trunk's placement
four rows inside the strips does not yet give. The flow keeps the 72 nm spacing (commit after this record),
which the tables ask for, but it does not close ``routing``.
