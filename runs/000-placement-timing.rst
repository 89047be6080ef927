Placement timing
================

The first placed runs of the full RTL were timed at SS in the func mode with the grade set-up, ideal clocks and
estimated wires.

Crossing-bus outputs
--------------------

The first run missed clk_noc by 258 ps, on every ``noc_rd_out`` bit.

::

    Startpoint: u_noc_reset_sync._0_   Endpoint: noc_rd_out[19] (output port clocked by clk_noc)   -258.4   slack (VIOLATED)
    wns max -258.4
    tns max -110740.2

The synchronized bus reset gated all 576 outputs through AND gates in front of the south-edge pins. The 500 ps
output budget leaves 382 ps of the 909 ps period, and the reset flop's fan-out to 576 gates spread over the south
edge took more than that. The second stage's own synchronous clear already zeroes the bus one edge later, so the
gates were removed and ``noc_rd_out`` is driven straight from the stage's flops. The interface specification now
gives the bus's reset window from the third edge. After the change clk_noc has 202 ps of slack.

Key rotation
------------

With the bus fixed, clk_core missed by 111.6 ps at nine endpoints, all in the ingress, from the key-offset
register through the 64-way byte rotation to the key register (``u_ingress._412_/QN`` to ``u_ingress._436_/D``).
A short setup repair after global placement (26 s) sized that path and brought clk_core to -4.1 ps at one
endpoint. The next worst paths, at +1 to +5 ps, start at ``m_wr_ready`` and ``m_desc_ready``, which select wide
registers directly.

.. list-table::
   :header-rows: 1

   * - run
     - clk_core WNS
     - clk_core TNS
     - clk_noc WNS
   * - first placement
     - -258.4 ps (all on the bus outputs)
     - -110,740 ps
     - -258.4 ps
   * - bus outputs from flops
     - -111.6 ps
     - not recorded
     - +202 ps
   * - with setup repair after global placement
     - -4.1 ps
     - -4.1 ps
     - +202.3 ps

Not checked at this stage: hold, clock slew and the transition of the bus wires between the stages, which read
about 1,000 pins over 120 ps with estimated wires (an INVx13 drives each bus net across the core).
