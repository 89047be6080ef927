Integration notes
=================

The chip holds eight range partitioners, one per DIMM. Each is placed as a hard block with its own views, rows entering on its west edge and writes, descriptors and free pages on its east edge. The merge engine's read-return bus passes through the block from its north edge to its south edge, so blocks and the bus can be stacked in one column without routing the bus around them.

Views
-----

``make views`` writes the hand-off views from the final database into ``build/range_partitioner/views``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - notes
   * - layout
     - ``range_partitioner.gds``
     - streamed from the final database with the kit's layer map
   * - abstract
     - ``range_partitioner.lef``
     - signal pins on M4 to M7, supply pins on M8 and M9, obstructions on M1 to M9
   * - timing model
     - ``range_partitioner_SS.lib``, ``range_partitioner_TT.lib``, ``range_partitioner_FF.lib``
     - one corner per session, from the functional SDC without its driving cells, so the integrating level sets its own. ``write_timing_model`` leaves the SDC's derates out, so the models carry no OCV, aging or SRAM derate (runs/023).
   * - netlist
     - ``range_partitioner.v``
     - the final netlist with scan chains
   * - parasitics
     - ``range_partitioner.spef``
     - extracted from the final layout with the kit's one set of rules, which serves the SS, TT and FF models
   * - constraints
     - ``range_partitioner_func.sdc``, ``range_partitioner_shift.sdc``
     - each mode as sign-off reads it, written out with the grade derates and the port budgets as numbers, so it reads with the netlist and the kit's Liberty alone

Clocks and resets
-----------------

clk_core and clk_noc must be delivered as asynchronous clocks. The block's port budgets assume the chip delivers each clock to the block's clock pin with the latency that the timing model states. Both resets may be applied and released at any time, asynchronously, and must stay low for at least the minimum length given in the interface specification. A reset of one domain leaves the other running.

Start-up sequence
-----------------

After ``rst_core_n`` is released, the controller loads the configuration as a stream of configuration beats: the 255 splitters, the key offset and a first page for each of the 256 buckets. The free-page source may start before, during or after this, and the block accepts the configuration either way. Rows may follow directly behind the configuration in the same stream.

A job ends with a flush beat. When ``s_row_tready`` rises after the flush, the count page holds the row count of every bucket and every closed page has been posted or is queued for posting. The next job needs no new first pages, because the buckets keep the pages that the flush gave them.

Supplies
--------

VDD and VSS are on M9 straps that run over the whole block. The static drop is judged with feeds at bumps on a 40 um checkerboard (specification, power grid), and the chip's bumps or grid must land on those straps at least as densely.

Test
----

``scan_mode`` and ``scan_en`` are held at 0 in functional operation. In test, the twelve chains shift at 100 MHz with both clocks at 10 ns. Chains 0 to 9 run on clk_core and chains 10 and 11 on clk_noc, so each chain is shifted by its own clock.
