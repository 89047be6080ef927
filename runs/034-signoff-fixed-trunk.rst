Sign-off run of 6e2993e: the trunk at three times the minimum width, kept as FIXED wires
========================================================================================

``make signoff`` from a fresh clone of commit 6e2993e, with ``build/`` an empty link under /var/cache, run end to
end with nothing changed in the clone (3 h 32 min wall time, 13.3 GB peak). It is the first end-to-end run
of the fixes made after runs/030: the trunk's non-default rule at three times the minimum width, a BUFx6f beside
a driver that repair_design leaves slow, M7 clock guides two cells wider, and the ECO stage keeping the trunk's
route-stage wires, written again with the FIXED wire type.

Result: SIGNOFF FAIL, 25 checks pass. ``electrical`` now passes on the design (it fails only on its pending row,
"nothing fails under the pending row range_partitioner:electrical: remove the row"). ``routing``, ``lvs`` and
``drc`` fail, every marker on or beside the clk_noc trunk's kept wires.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak memory
     - notes
   * - synth, floorplan, pdn, place, cts
     - 51, 15, 61, 201, 228 s
     - 1.8 GB
     - clock stage: worst clock pin 89.2 ps in the placement estimate, 3 pins over 70 ps
   * - route
     - 3,696 s
     - 12.4 GB
     - 0 violations after 14 iterations (runs/030: 8); every trunk run on M7 (root 90.8, north 90.6, south 95.2 um)
   * - eco
     - 2,862 s
     - 12.8 GB
     - 329 nets touched, the trunk's 5 nets kept as FIXED; 0 violations after 10 iterations; trunk as routed
   * - patch, patch2, patch3
     - 1,381, 1,166, 1,004 s
     - 13.3 GB
     - 67, 11 and 2 cells new or resized; 0 router violations each
   * - final
     - 61 s
     - 0.8 GB
     -

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - runs/030 (181caf9)
     - runs/034 (6e2993e)
   * - electrical (120 ps, SS, TT, FF)
     - 2 pins at SS (137.7 ps)
     - 0 pins; worst 114.7 ps at SS (``wire25961/A``)
   * - setup, SS with aging
     - +17.1 ps
     - +19.1 ps (``m_desc_ready`` to ``u_buffer_manager._212_/D``)
   * - hold, FF / SS
     - +5.0 / +13.9 ps
     - +7.0 / +7.1 ps
   * - port skew, func SS
     - 23.6 ps clk_core, 4.0 ps clk_noc
     - 16.7 ps clk_core, 4.1 ps clk_noc
   * - static drop VDD / VSS
     - 1.10% / 1.03%
     - 1.10% / 1.03%
   * - routing
     - pass
     - 101 markers: Metal_Spacing 46 on M6 (bus nets against ``clk_noc_south_feed_out`` at y 7.296 um) and 5 on M7 (``bus_repeated_317`` against ``clk_noc_south_run``), Corner_Spacing 1 on M5, Min_Area 49 on M2 to M5 (``clk_noc_north_feed_out`` at its branch pins, y 193.5 um)
   * - lvs, drc
     - pass, 2 markers of M6.W.3
     - ``gds/wires``: 59 wires of the database missing from the GDS (on M2 at 0, 0); 7 markers of V1.M2.EN.2 at the north feed's branch pins; no M6.W.3 or M7.W.3 marker in the deck's windows

Figures: 84.8 mW, 541,520 um of wire, cell area 6,315.8 um2.

Cause
-----

Both faults come from ``fix_wire``, which wrote the kept wires again as FIXED. A patch rectangle of a wire (the
router's minimum-area and enclosure patches) was written from ``dbWire getShape`` at the patch's op, which
returns no box for a patch, so each patch landed at the origin: the GDS check finds 59 shapes missing and the
routing check finds the feeds' pin stacks short of minimum area. The comparison inside ``fix_wire`` read the
wire through the path iterator, which gives segments and vias but no patches, so it passed; the trial of
runs/033 tested the same comparison and said nothing of the patches.

The spacing markers lie between the trunk's wires and bus or branch wires beside them. They are not from the
FIXED type: the ECO stage with the wires kept as routed left the same 50 (runs/035). The layers' spacing tables
ask 72 nm beside a wire wider than 33 nm, and the trunk's rule asked 64 nm (double the minimum), which is all that
the router held the neighbours to; the router reported 0 violations.

Fix
---

The FIXED wire type is taken out again: the ECO stage keeps the trunk's wires as the route stage wrote them, as
in commit c0616f6, which at three times the minimum width kept every run on M7 (runs/035). The trunk's rule
takes the layers' table spacing for its width, 72 nm (flow/cts.tcl). Neither change has run end to end.

Own checks
----------

- Clock-tree pin slew: 1 pin over 70 ps at SS in both modes, ``clkbuf_1_1__f_clk_core/A`` at 74.2 ps, at the
  far end of the clk_core root net (160 um on M6 and M7); every pin within 70 ps at FF (worst 60.6 ps). The clk_noc
  turn buffers, 73.7 ps in runs/030, are within the limit.
- Clock wire above the leaves below M6: 121.9 um (runs/030: 203.8 um), none of it on the trunk. The largest
  pieces are 12.6 um on ``clknet_2_1_0_clk_core_regs`` and 8.4 um on a splitter clock net; the rest are pieces of
  at most 5.6 um near pins.
- SLVT share: pass (0%). Four-state simulation of RTL and netlist: pass (306 clk_core and 337 clk_noc cycles
  after reset). Scan shift: pass, 12 chains, 6,816 flops.
- Grade report: runs/034-grade-report.rst; the routed and clock-net pictures in doc/images are from this run.

Views
-----

``make views check-views`` in the same clone, on this run's final database (abstract 9 s; SS, TT and FF models
449, 433 and 455 s at 1.1 GB each; each SDC 57 s). Every read-back check passes: the LEF's 2,323 pins match the
database by name, edge and layer, both SDCs read in a fresh session without a message and leave no port free,
and the SS model is within 0.9 ps of the flat block at SS with the grade set-up at every compared port
(setup and hold at ``s_row_tdata[0]``, ``s_row_tvalid``, ``s_page_data[0]``, ``m_desc_ready``, ``m_wr_ready`` and
``noc_rd_in[0]``; clock-to-output at ``s_row_tready``, ``s_page_ready``, ``m_desc_data[0]``, ``m_wr_valid``,
``m_wr_data[0]`` and ``noc_rd_out[0]``). The earliest output change lies 50.7 to 318.3 ps before the model's one
clock-to-output arc, as the integration notes state for hold at the receiving side.

Not done
--------

No ``signoff run --record`` or release run was made from this database, since it is not signed off, and the
views are not a hand-off.
