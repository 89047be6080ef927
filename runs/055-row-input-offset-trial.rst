Trial: runs/054's flow with the row inputs 30 ps early, SIGNOFF FAIL
====================================================================

A trial, not a clean run: ``make signoff`` in a clone of 8ba54ec (9fda0a9's flow files, as runs/054) with one
uncommitted change, the row input registers' group offset in the clock stage at -30 ps in
place of -45 ps (``set group_offsets {u_ingress.u_input_gate.* -30.0}`` in flow/cts.tcl). The synthesis,
floorplan, pdn and placement stages were copied from runs/054's build (their inputs are the same, so make's
content stamps rebuilt nothing before the clock stage); every later stage ran in the trial, at 8 threads,
alone on the machine but for a CI run of 5 minutes. The change answers runs/054's port skew of 57.6 ps.

Result: **SIGNOFF FAIL**, 27 checks pass, two fail:

- ``slack``: setup at SS -1.4 ps, ``m_desc_ready`` to ``u_buffer_manager._215_/D``, 10 of 15,137 endpoints miss
  by 9.9 ps in all; the same port budget as runs/054's worst setup path (+9.1 ps there);
- ``electrical``: 10 data pins over 120 ps at FF (worst ``u_ingress._2987_/B``, 127.5 ps) and 2 at TT.

``clocks`` passes: port skew 47.8 ps on clk_core (runs/054: 57.6 ps) and 8.1 ps on clk_noc. Hold +7.2 ps at FF,
+15.7 ps at SS, +15.0 ps at TT; worst clock-tree pin 66.2 ps at SS; power 85.57 mW; 45,628 placed cells.

The clock wire below M6 is 49.4 um, all of it on ``clknet_0_clk_core_regs``, the wide-rule net: the route stage
left 17.5 um on 4 nets after its round of routing the counted nets again (12.3 um before it), and the ECO stage
21.0 um on 6 nets before its round and 49.4 um on this one net after it, with two M2 runs of 18.6 and 12.8 um.
The ECO stage keeps a wide-rule net's route-stage wires, and its round then took this net up and routed it
again among the routed block. In runs/054 the same net held 8.3 um of the 9.3 um.

Not taken into the flow. What the two runs show for the next attempt: the row inputs' offset and the port
budget from ``m_desc_ready`` move together with the later mean arrival of the tree, and the round of routing the
counted nets again should leave the wide-rule net alone, or route it with its rule's stacks.
