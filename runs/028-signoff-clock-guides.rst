Sign-off run with widened clock guides
======================================

``make signoff`` from a fresh clone of commit 657d021, with ``build/`` an empty link under /var/cache, at 8
threads. Against runs/027 the clk_noc feed and branch nets take names that no instance has, and the guides of
the clock nets above the leaves on M6 and M7 are one global-routing cell wider on each side. This is the last
complete sign-off run of the project: SIGNOFF OPEN, 28 checks pass, ``electrical`` open with 6 pins over
120 ps at SS.

How the run went
----------------

- Commit 939b848 (``connect_supplies``: the trunk buffers' supply pins, which global_connect skips as
  dont_touch) and commit 14e2440 (``make signoff`` runs every own check) were pulled into the clone while its
  ECO stage ran. The patch stage's fill and the final stage therefore ran with the flow library of 939b848;
  the stages up to the ECO stage ran at 657d021.
- A check started with make in the clone during the ECO stage found every stage's stamp changed by that pull
  (the flow library is an input of every stage) and rebuilt synthesis to the clock stage and the route stage's
  global route in the same build folder before it was stopped. The synthesis netlist it wrote is
  byte-identical with that of runs/027; the ECO stage had read the route stage's database before, and the
  route database itself was not overwritten. The clock and route stage logs in the build folder are from that
  rebuild; the route stage's figures below were read from its own log before. The same happened again when
  ``make signoff`` reached its own checks; that rebuild was stopped in its route stage, before any database was
  written. The own checks, the views and their read-back checks were then run by make with the final
  database, the GDS, the netlist, the DEF and the synthesis netlist held as they were (``make -o``).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time, peak memory
     - figures
   * - synthesis to clock
     - 37 s, 16 s, 78 s, 264 s, 256 s (times of the rebuild)
     - legalized HPWL 445,620.8 um; clock stage as runs/027 (setup +19.8 ps, hold +7.6 ps, 3,740 hold
       buffers, strips at 204.1 and 203.5 ps)
   * - route
     - 3,588 s, 12.4 GB
     - global route and repairs as runs/027 (setup +10.8 ps, hold -10.2 ps); 3,997 clock guides widened;
       detailed route 0 violations after 9 iterations (19,193, 4,255, 3,636, 454, 121, 36, 5, 2, 2, 0)
   * - ECO
     - 3,111 s, 13.0 GB
     - routed before the repairs: setup +9.1 ps, hold -32.6 ps, 45 pins over 120 ps; 111 slew violations
       repaired with 106 buffers; three clock leaf buffers; 339 nets touched; 0 violations after 9 iterations
   * - patch
     - 1,655 s, 12.6 GB
     - before: setup +5.6 ps, hold +6.3 ps, 39 pins over 120 ps (worst 152.2 ps at ``bus_repeater_12/A``); 88
       slew violations repaired with 91 buffers, 183 nets routed again, 0 violations after 7 iterations
   * - final
     - 81 s
     -

Sign-off
--------

``signoff run`` in ``make signoff``: SIGNOFF OPEN, 28 checks pass, ``electrical`` open (below).

.. list-table::
   :header-rows: 1

   * - figure
     - this run
     - runs/022
   * - setup slack, SS with OCV and aging
     - +2.5 ps (func)
     - +20.7 ps
   * - hold slack, worst corner
     - +6.4 ps (FF); +9.7 ps at SS
     - +9.3 ps
   * - clock skew / port skew
     - 42.8 ps / 28.7 ps
     -
   * - clock pin slew at TT (sign-off's figure)
     - 41.9 ps
     - 37.0 ps
   * - IR drop
     - 1.10%
     - 1.10% VDD
   * - wire / placed cells / utilization
     - 544,137 um / 44,510 / 58.5%
     - 540,843 um / 44,138 / 58.4%
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - power (workload)
     - 84.8 mW
     - 84.6 mW

``electrical``, slew against 120 ps, the same in func and shift:

.. list-table::
   :header-rows: 1

   * - pin
     - SS
     - cause
   * - ``place14290/A``
     - 193.2 ps (169.5 at TT, 158.8 at FF)
     - a repair buffer's input
   * - ``u_noc_stage2._1049_/A``
     - 156.5 ps
     - bus run into the south strip
   * - ``u_noc_stage2._747_/A``
     - 139.1 ps
     - bus run into the south strip
   * - ``bus_repeater_367/A``
     - 136.6 ps
     - bus run into the repeater
   * - ``clk_noc_south_turn/A``, ``clk_noc_north_turn/A``
     - 126.6 and 126.4 ps (123.5 ps at FF)
     - ``clk_noc_trunk``: with double width and spacing it found no room on M7 between the bus bits and was
       routed on M5 at the default width (93.7 um at x 63.7 um), next to ``clk_noc_north_run`` on M7 at
       x 62.4 um

Own checks
----------

Run by make on the final database (``make -k own-checks`` with the final files held, see above):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - SLVT share
     - pass, 0.00%
   * - clock-tree pin slew, 70 ps, func and shift at SS and FF
     - fail, 2 pins at each: ``clk_noc_south_turn/A`` and ``clk_noc_north_turn/A``, 126.6 and 126.4 ps at SS,
       123.5 and 123.3 ps at FF; every other clock pin within 70 ps (runs/022: 37 pins at SS, 7 at FF)
   * - clock wire above the leaves below M6
     - fail, 227.9 um (M5 150.6, M4 27.4, M3 38.3, M2 11.7), 93.7 um of it ``clk_noc_trunk``; next
       ``clknet_0_u_tree_flops.splitter_node[22].load_clock`` 19.9 um (runs/027: 487.9 um, runs/022: 1,928 um)
   * - grade report and clock-net picture
     - written: runs/028-grade-report.rst, ``doc/images/clock_nets.png``; setup at SS +2.5 ps with aging,
       +20.0 ps without; hold +9.7 ps at SS and +6.4 ps at FF with aging
   * - four-state checks, RTL and netlist
     - pass (306 clk_core and 337 clk_noc cycles after reset)
   * - scan shift simulation
     - pass, 12 chains, 6,816 flops

Views
-----

``make views`` on the final database (each view in a session of its own, one corner a session) and ``make
check-views``: the abstract's 2,323 pins match the database by name, edge and layer, with obstructions on
every layer that the block uses; both SDCs read into a fresh session without a warning and name every port;
the SS model's setup, hold and clock-to-output at one port of each interface lie within 1.2 ps of the flat
block at SS with the grade set-up, against the check's 10 ps bound. The earliest output change of the flat
block lies up to 321.6 ps before the model's one clock-to-output arc (a note of the check, not compared), so a
hold check on the model at the receiving block is optimistic, as in runs/023.

What limits the open classes
----------------------------

- The trunk's double width and spacing, added for coupling, takes it off M7 in the bus band. Its two runs
  to the channel lie side by side in that band. Next: the trunk on the free tracks outside the band (its root
  beside the pin, the runs offset to a column without bus bits), or default width with a spacing rule only.
- Each reroute of the whole block (ECO) leaves new slow bus runs, which the patch then repairs with buffers
  that find sites only in the channel and the strips; the patch's buffers may still be legalized up to 1,500
  sites away, a distance still to be bounded.
- Setup margin fell from +20.7 ps (runs/022) to +2.5 ps at SS with aging; hold +6.4 ps.

Record and release runs
-----------------------

On the same final database, ``signoff run --record`` (SIGNOFF OPEN, the same 28 checks; it wrote
``runs/signoff.csv``) and then ``signoff run --release`` (SIGNOFF FAIL: 28 checks pass, `electrical` fails, as no open item is allowed under the release bars). The release bars fail the open
``electrical`` check. Release 1.0 is not made: the block is not signed off, and this build folder was partly
rebuilt during the run (above), so it is not the clean release build.
