Trials on runs/035's databases: why the router left wires too close to the trunk, and the rule's spacing
========================================================================================================

Two trials at 3 threads in build folders of their own, each on a database of runs/035 (made from runs/034's
route database, commit 6e2993e), each followed by the final stage and ``signoff run --only routing,lvs,drc``.
Neither is a clean run. They led to commit c591c9a.

The cause
---------

The ECO stage keeps the trunk's wires as the route stage laid them. The detailed router reads wires that it
finds in the database in ``io::Parser::updateNetRouting`` (OpenROAD's source, read for this): each path starts
with no width, the path's rule is passed over, and the segment takes the layer's default width. So in the ECO
stage the router saw the trunk's 96 nm feeds and runs as 32 nm wires, 32 nm narrower on each side than they
are, and held its neighbours to the rule's spacing from that narrow wire. At rule spacings of 64 nm and 72 nm it
left the wires and via pads 53 to 64 nm from the real edge that runs/034 and runs/035 found, where the layers'
spacing tables ask 72 nm beside a wire wider than 33 nm (``SPACINGTABLE ... WIDTH 0.033 0.072``). The route
stage, which lays the trunk itself, knows its width; nets with a rule of minimum width are read the same either
way. The sign-off notes that it holds nets with a non-default rule to the LEF's spacing, not to the rule's.

Trial B: the feeds on a rule of minimum width
---------------------------------------------

On the spacing trial's database of runs/035 (the rule at 72 nm, 45 markers), the two feed nets were put on a
new rule of 32 nm width and 64 nm spacing, their wires taken off and routed again on an incremental global
route (2,174 s, 10.5 GB; router violations 7, 0). The runs kept their wires at three times the width.

- ``routing``: 10 markers of metal spacing (6 on M6, 4 on M7), every one on a run (``clk_noc_south_run``,
  ``clk_noc_north_run``, ``clk_noc_trunk``) and none on a feed, against 45 (35 of them on the feeds).
- ``lvs`` passes; ``drc`` passes on the design (only their pending rows failed).
- Slew at SS, func mode, on the extracted final database: the branch buffers' inputs 25.8 to 28.4 ps (25.4 to
  28.4 ps at three times the width in runs/034), the feeds' inputs 38.2 and 44.2 ps, the turn buffers' 51.4 ps;
  the worst clock pin stays ``clkbuf_1_1__f_clk_core/A`` at 73.1 ps (setup +19.8 ps, hold +8.8 ps).

Trial C: the rule's spacing at the table's spacing plus half the difference of width
------------------------------------------------------------------------------------

On runs/035's ECO database (the trunk kept as routed at three times the width, rule spacing 64 nm), the rule's
spacing on M6 and M7 was set to 72 + (96 - 32) / 2 = 104 nm, and the 44 neighbour nets that runs/035 named
were taken off and routed again with the trunk's wires kept, as the ECO stage does (2,867 s, 17.8 GB; router
violations 134, 29, 14, 6, 0).

- ``routing`` passes: no marker (it failed only on its pending row: "nothing fails under the pending row
  range_partitioner:routing: remove the row").
- ``lvs`` passes and ``drc`` passes on the design (each failed only on its pending row).

So the router, holding the neighbours 104 nm from the narrow wire that it reads, leaves them 72 nm from the
real one. On the grid the spacing costs no track at the route stage: a neighbour on M6 or M7 (64 nm pitch)
stands three tracks from a 96 nm wire's centre at 72 nm as at 104 nm.

What went into the flow
-----------------------

Commit c591c9a: the rule (renamed ``clock_trunk_wide``) keeps three times the width and takes the table's
spacing for that width plus half the difference of width, 104 nm on M6 and M7, on every trunk net. The clk_core
tree's top net ``clknet_0_clk_core`` joins the rule, so that the ECO stage keeps its route-stage wires
(runs/036: 51.4 ps at its far load on the rule at the route stage, 74.2 ps after the ECO's reroute in runs/034).
The pending rows for routing, lvs and drc are removed. Neither change has yet been through a complete run.
