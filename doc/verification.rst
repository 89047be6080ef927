Verification
============

The top-level testbench ``range_partitioner_tb`` is written from the interface specification. Its reference model ``rp_reference_model`` takes every accepted beat and free page and predicts every write, descriptor, count row and bus word. The bench compares each output channel in order, in every cycle, and checks the ordering rules, the latency of every row that met no back-pressure, and the hold rule of the interface specification cycle by cycle. The R1 bank check is an assertion in ``rp_row_buffer``, active in every run.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - run
     - stimulus and named checks
   * - ``+test=workload``
     - uniform keys, then every row to one bucket, with every ready high; prints ``row_rate_pct`` and ``row_latency_cycles`` and gives the power activity
   * - ``+test=uniform +seed=1``
     - random keys and splitters with random gaps; the all-ones key and its 64 one-bit-cleared neighbours at each of the 64 key offsets
   * - ``+test=config_stream +seed=2``
     - splitters at every level, key offset and first pages changed in mid-stream
   * - ``+test=backpressure +seed=3``
     - random readies and free-page supply; a page close followed by one row 0 to 11 cycles behind it with exactly two free pages (hold from each stage); R6
   * - ``+test=wait_for_valid +seed=4``
     - receivers that raise ready only after valid (R2)
   * - ``+test=flush +seed=5``
     - flush in mid-traffic, stretched by ``m_desc_ready``; latency after a flush (R4); flush behind rows to the first buckets (R5); descriptor order (R6); count page valid when ``s_row_tready`` rises (S3)
   * - ``+test=core_reset +seed=6``
     - core reset alone in mid-traffic and with the pipeline frozen by ``m_wr_ready`` (R3); an access in the first cycle after the reset ends
   * - ``+test=noc_reset +seed=7``
     - bus reset alone in mid-traffic while rows flow
   * - ``+test=reset_min +seed=8``
     - both resets at their minimum length, alone and together, from a random start and at random phases; a reset in test mode
   * - ``+test=noc_bus +seed=9``
     - bus data in every clk_noc cycle
   * - ``+test=config_first +seed=10``
     - configuration before any free page (S1); one first page per bucket per reset, asserted on the stimulus (S2)
   * - ``+test=order +seed=11``
     - a first-page beat followed by a row to the same bucket; back-to-back rows across a page close; a flush behind a row to each of the first buckets

All twelve runs take about 1.3 s of simulation together.

Coverage and mutants
--------------------

The twelve runs reach 100% of the RTL's lines and branches. Of the mutants that sign-off draws, 29 of 30 over all modules and 18 of 20 in control logic are caught. Three survive, and each was examined at the ports.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - mutant
     - why no port shows it
   * - reset term lost from the level-5 stage clock gate
     - the hold copies are reset too, so from the second edge of the internal reset the gate opens through its moving term and the stage is cleared. Only a reset seen at a single edge, below the specified minimum of four, leaves a stale row.
   * - row-buffer write enabled during reset
     - the slot written during reset is rewritten before any read, because the read trails the write by seven slots and both restart together. The only change is ``m_wr_data`` while ``m_wr_valid`` is low, which the interface specification leaves undefined.
   * - splitter load repeated while the pipeline is held
     - the stage that feeds the splitters is frozen by the same hold, so the repeated load writes the value already there. A load that lands in a core reset leaves a splitter whose contents the specification declares undefined after a reset.

Not covered yet
---------------

Gate-level runs of the bench, the scan shift simulation on the final netlist and the four-state run on the final netlist wait for the routed design. The bench reseeds its stimulus from ``+seed``, so gate runs vary only the design's start state. ``scan_out`` is not checked by the bench. A row count that wraps at 2\ :sup:`32` is not tested.
