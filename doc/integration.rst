Integration notes
=================

The chip holds eight range partitioners, one per DIMM. Each is placed as a hard block of 127.818 by 204.660 um with rows entering on its west edge and writes, descriptors and free pages leaving or entering on its east edge. The merge engine's read-return bus passes through the block from its north edge to its south edge, so blocks and the bus can be stacked in one column without routing the bus around them.

The block is the final database of runs/061, a ``make signoff`` of commit 2a7dba1. The ``signoff`` command gives SIGNOFF PASS on it. One of the project's own checks fails, so the block is not signed off against every target of the specification: 1.44 um of clock wire above the leaf buffers runs below M6 (section Layers). The figures on this page come from that database. The layout figures (pins, clock arrivals, port registers) come from ``make integration-figures`` on it, and the views were built and read back on it (``make views``, ``make check-views``).

Views
-----

``make views`` writes the hand-off views into ``build/range_partitioner/views``. It needs a built final database (``make final``) and extracts the parasitics from it first. Every view is written from that database in an OpenROAD session of its own, one corner or mode at a time.

.. list-table::
   :header-rows: 1
   :widths: 18 37 45

   * - view
     - file
     - contents
   * - layout
     - ``range_partitioner.gds``
     - the final layout, streamed with the kit's layer map
   * - abstract
     - ``range_partitioner.lef``
     - the outline, every signal pin on its layer, the supply pins on M8 and M9, and obstructions over the whole block on every layer that it uses (M1 to M9)
   * - timing model
     - ``range_partitioner_SS.lib``, ``range_partitioner_TT.lib``, ``range_partitioner_FF.lib``
     - one Liberty model for each corner, written from the functional mode with the extracted parasitics and the propagated clock trees
   * - netlist
     - ``range_partitioner.v``
     - the final netlist with the stitched scan chains and every buffer of the layout
   * - parasitics
     - ``range_partitioner.spef``
     - one SPEF, extracted from the final layout, for every corner
   * - constraints
     - ``range_partitioner_func.sdc``, ``range_partitioner_shift.sdc``
     - each mode as the sign-off reads it, written out flat

The SS model carries the grade set-up: the 5% on-chip variation on cells and nets, the 4% aging derate on every cell and the 10% derate of the SRAMs' typical-only views on their arcs and checks. The TT and FF models carry the on-chip variation and the SRAM derate without the aging. OpenROAD's ``write_timing_model`` sets the SDC's derates aside while it builds a model, so the flow times every arc of the written model again on the flat block, with the derates and without, and shifts the arc's delay or constraint tables by the difference. Every setup, hold, clock-to-output and clock insertion arc is shifted, and the view build fails on an arc that it cannot time. The shift is exact at an ideal input slew and a 5 fF load. At other loads the change of delay with load is taken without the derates, which at SS makes that change up to about 9% smaller than on the flat block. Transition tables carry no derate, as in the flat timing. The SS model agrees with the flat block within 1.0 ps at the 12 ports compared in runs/061 (``make check-views``).

Each output has one clock-to-output arc in each direction, the latest. A hold check on the model at the receiving register therefore takes the latest output change for the earliest, which is optimistic by 50.9 to 234.9 ps at the outputs compared in runs/061 (234.9 ps at ``s_row_tready``). Hold at the receiving registers must not be closed on the model. The block met hold with a minimum output delay of 0 against the mean clock arrival at its registers, so every output changes at least 10 ps (the hold uncertainty) after that arrival, and the receiving side can be checked against that bound or with the netlist and the SPEF.

The netlist and the SPEF are written as the layout stands, and the SDC files with plain numbers. The port delays, which the committed constraints place against the mean clock arrival at the registers, are written as numbers against the clock, so the SDC files read in any timer without the project's scripts. The kit has one set of extraction rules, so the one SPEF serves every corner.

Pins
----

Every signal pin stands on the die edge, on a track of its layer. The figures come from the final database of runs/061 (``make integration-figures``).

.. list-table::
   :header-rows: 1
   :widths: 36 8 7 7 42

   * - interface
     - edge
     - layer
     - pins
     - position along the edge
   * - ``s_row_tdata``, ``s_row_tuser``, ``s_row_tvalid``, ``s_row_tready``
     - west
     - M6
     - 515
     - y 69.584 to 135.376 um, pitch 0.128 um
   * - ``clk_core``, ``rst_core_n``
     - west
     - M4
     - 2
     - y 102.348 and 103.308 um
   * - ``scan_en``, ``scan_mode``, ``scan_in[11:0]``, ``scan_out[11:0]``
     - west
     - M4
     - 26
     - y 7.500 to 19.500 um, pitch 0.48 um
   * - ``m_wr_addr``, ``m_wr_data``, ``m_wr_valid``, ``m_wr_ready``
     - east
     - M6
     - 554
     - y 64.464 to 135.248 um, pitch 0.128 um
   * - ``m_desc_data``, ``m_desc_valid``, ``m_desc_ready``
     - east
     - M6
     - 42
     - y 38.480 to 43.728 um, pitch 0.128 um
   * - ``s_page_data``, ``s_page_valid``, ``s_page_ready``
     - east
     - M6
     - 28
     - y 43.856 to 47.312 um, pitch 0.128 um
   * - ``noc_rd_in[575:0]``
     - north
     - M7
     - 576
     - x 27.024 to 100.624 um, pitch 0.128 um
   * - ``clk_noc``, ``rst_noc_n``
     - north
     - M5
     - 2
     - x 63.900 and 64.860 um
   * - ``noc_rd_out[575:0]``
     - south
     - M7
     - 576
     - x 27.024 to 100.624 um, pitch 0.128 um

The block has 2,321 signal pins. Bit *i* of ``noc_rd_out`` stands at the same x as bit *i* of ``noc_rd_in``, so blocks stacked in a column connect the bus by abutment. Row and write pins are ordered by bit from south to north. VDD and VSS are pins on every M8 and M9 strap of the mesh (79 shapes on VDD and 80 on VSS).

Clocks
------

clk_core and clk_noc must be delivered as asynchronous clocks. The block was closed with the clock uncertainty below, which must cover the chip's jitter on each clock.

.. list-table::
   :header-rows: 1

   * - clock
     - period, functional
     - period, scan shift
     - uncertainty setup / hold
   * - ``clk_core``
     - 1000 ps
     - 10 ns
     - 30 / 10 ps
   * - ``clk_noc``
     - 909.1 ps
     - 10 ns
     - 27 / 10 ps

The insertion delay is the latency from the clock pin to the register clock pins. The mean is taken over the flops' clock pins, each midway between its early and its late arrival, and it is the reference of every port budget below. The earliest register is given at its early arrival (cell derate 0.95) and the latest at its late arrival (cell derate 1.092), both with the grade set-up. The SRAM clock pins are hung early on the tree by design, so they are listed apart. The figures were measured on the final database of runs/061 with the SPEF that ``make own-checks`` extracted from it, in one OpenROAD session for each corner and the functional SDC, with the mean arrival procedure that the SDC reads (``make integration-figures``). The means with the grade set-up equal the sign-off's own figures of runs/061 (403.6 and 193.2 ps at SS).

.. list-table:: insertion delay in ps, functional mode
   :header-rows: 1

   * - clock
     - corner
     - mean, grade set-up
     - mean without aging
     - earliest register
     - latest register
     - earliest SRAM clock pin
   * - ``clk_core``
     - SS
     - 403.6
     - 396.2
     - 346.2
     - 484.1
     - 198.5
   * - ``clk_core``
     - TT
     - 296.8
     - 291.6
     - 253.5
     - 357.5
     - 145.5
   * - ``clk_core``
     - FF
     - 235.7
     - 231.7
     - 197.1
     - 284.7
     - 115.4
   * - ``clk_noc``
     - SS
     - 193.2
     - 190.1
     - 172.7
     - 219.2
     -
   * - ``clk_noc``
     - TT
     - 147.1
     - 144.9
     - 131.3
     - 166.7
     -
   * - ``clk_noc``
     - FF
     - 121.0
     - 119.2
     - 107.7
     - 137.5
     -

The chip's tree must reach the block's clock pin earlier than the registers that talk to the block by the mean insertion delay of the corner, or the difference comes out of the port budgets. The latest clk_core register is a tree flop register (``u_tree_flops._1479_``) at every corner. The two clk_noc stages lie 180 um apart at the north and south edges and are fed through matched halves of the trunk, so that clock's registers lie within 46.5 ps of each other at SS.

The clock pins were timed behind a ``BUFx4_ASAP7_75t_L`` driver, which gives 76.4 ps on ``clk_core`` and 83.1 ps on ``clk_noc`` at SS when the port net runs into the tree (runs/022), above the specification's 70 ps limit on clock pins. The integrating level must drive each clock pin with a stronger buffer close to the pin. The block puts a BUFx16f root beside each clock pin, so that the port net is short (6.8 um, mostly M6, for ``clk_core`` and 12.9 um, mostly M7, for ``clk_noc`` in runs/061). In runs/061 every clock pin of the block is within 70 ps in both modes: 66.4 ps at SS and 55.9 ps at FF, at ``clkbuf_leaf_13_clk_core/A`` (``make own-checks``).

Port budgets
------------

Each budget is the delay outside the block, counted from the mean clock arrival at the block's registers. Every minimum delay is 0. In both modes every input is driven by ``BUFx4_ASAP7_75t_L`` and every port is loaded with 5 fF.

.. list-table:: functional mode
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``s_row_tdata``, ``s_row_tuser``, ``s_row_tvalid`` in, ``s_row_tready`` out
     - clk_core
     - 450 ps
     - 400 ps
   * - ``s_page_data``, ``s_page_valid`` in, ``s_page_ready`` out
     - clk_core
     - 500 ps
     - 400 ps
   * - ``m_wr_ready``, ``m_desc_ready`` in, ``m_wr_*`` and ``m_desc_*`` out
     - clk_core
     - 350 ps
     - 400 ps
   * - ``noc_rd_in`` in, ``noc_rd_out`` out
     - clk_noc
     - 500 ps
     - 500 ps
   * - ``scan_in[9:0]``, ``scan_en``, ``scan_mode`` in, ``scan_out[9:0]`` out
     - clk_core
     - 400 ps
     - 400 ps
   * - ``scan_in[11:10]``, ``scan_en``, ``scan_mode`` in, ``scan_out[11:10]`` out
     - clk_noc
     - 363.6 ps
     - 363.6 ps
   * - ``rst_core_n``, ``rst_noc_n``
     - own clock
     - at most one period to the synchronizer, no hold check
     -

In the scan shift mode every port has 40% of the 10 ns period on its own clock, the resets included, because ``scan_mode`` bypasses the synchronizers. The block met these budgets in runs/061, in the functional mode: the worst setup slack at SS is +15.9 ps, on a path inside the block, and +18.0 ps at an output (``scan_out[10]``); the worst hold slack is +8.4 ps at FF inside the block and +10.0 ps at FF from an input (into ``u_buffer_manager._166_/D``). The register group of each clock's ports lies within 26.2 ps (clk_core) and 8.0 ps (clk_noc) of the mean arrival at SS.

Resets
------

Each reset is asynchronous at its pin and passes through a two-flop synchronizer of its own domain (``rp_reset_sync``), and the internal reset is synchronous. A reset acts on its own domain alone, so the two can be applied and released at any time and in either order, alone or together. Each must stay low for its minimum length with its clock running.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - ports quiet
     - ready again
   * - ``rst_core_n``
     - 4 clk_core edges
     - ``s_row_tready``, ``s_page_ready``, ``m_wr_valid`` and ``m_desc_valid`` low from the second edge after the fall
     - ``s_row_tready`` and ``s_page_ready`` high from the third edge after the rise
   * - ``rst_noc_n``
     - 4 clk_noc edges
     - ``noc_rd_out`` zero from the third edge after the fall
     - ``noc_rd_out`` carries the bus again two edges after the domain leaves reset

The interface specification, section Resets, gives the full behaviour. A core reset in mid-traffic drops every row, count row and descriptor not yet accepted at the ports, and it keeps the splitters and the SRAM contents, which must nevertheless be loaded again. In the scan shift mode each reset reaches the registers straight from its pin.

Start-up sequence
-----------------

After ``rst_core_n`` is released, the controller loads the configuration as a stream of configuration beats: the 255 splitters, the key offset and a first page for each of the 256 buckets. The free-page source may start before, during or after this, and the block accepts the configuration either way. Rows may follow directly behind the configuration in the same stream.

A job ends with a flush beat. When ``s_row_tready`` rises after the flush, the count page holds the row count of every bucket and every closed page has been posted or is queued for posting. The next job needs no new first pages, because the buckets keep the pages that the flush gave them.

Supply
------

VDD and VSS reach the block on a mesh of M8 and M9 straps, 1.6 um wide at a 4.0 um pitch for each net, which covers the whole block. Below it, straps on M7 (10.8 um pitch), M6 (5.4 um) and M5 (2.7 um) carry the supply to the M1 and M2 rails, and the M5 straps cross the macros' M4 rails.

The static drop was judged with the grid fed only at bumps, not along every strap. The bumps stand at a 40 um pitch in a checkerboard of VDD and VSS, at x = 23.9, 63.9 and 103.9 um and y = 22.3 to 182.3 um in steps of 40 um, with VDD at the south-west corner (eight VDD and seven VSS bumps). Each bump is modelled as a 16 um pad that feeds the M9 straps of its net under it at points 2.5 um apart, 224 points on VDD and 147 on VSS. The chip's bumps, or its grid over the block, must feed the M9 straps at least this densely.

.. list-table:: static drop at 0.70 V (runs/061)
   :header-rows: 1

   * - rail
     - drop
     - share of the 2% limit
     - left for the chip
   * - VDD
     - 7.4 mV, 1.06%
     - 53%
     - 0.94%
   * - VSS
     - 7.2 mV, 1.02%
     - 51%
     - 0.98%

The sign-off computed the drop from the workload's power of 85.3 mW (runs/061). The nine macros drew 51.2 mW of the 84.6 mW of runs/022 by their typical views, more than the 19.5 mW that the specification takes for them (3 mW for each 64x256 and 1.5 mW for each 128x64 macro). The drops of the levels add, so the chip's grid and bumps must keep their own drop within what is left of the 2%.

Layers
------

Signals are routed on M2 to M7, and runs/061 has no wire on M1. The clock trees above the leaf buffers belong on M6 and M7, but 1.44 um of that clock wire still runs below M6 in runs/061, which is open: one piece on M3 of the clk_noc north branch net ``clk_noc_north_branch_1_out``, between the inputs of two of its leaf buffers 1.6 um apart (``make clock-layer-pieces``). M8 and M9 carry only the supply mesh. The abstract obstructs M1 to M9 over the whole outline, so no chip wire can cross the block on a metal layer. V9 and the pad layer above the block are free for the bumps. The only route through the block is the crossing bus, which enters at ``noc_rd_in`` and leaves at ``noc_rd_out``.

Grade set-up
------------

The block was closed at SS, 0.63 V, 100 C with the grade set-up of the specification: 5% on-chip variation early and late on cells and nets, a late aging derate of 1.04 on every cell (1.092 together), 10% early and late on the SRAM arcs with the aging on top (1.144 late), 10% more on the SRAMs' setup checks with the aging on top (1.144) and on their hold checks (1.10), which makes their 50 ps checks 57.2 ps of setup and 55.0 ps of hold, 120 ps maximum transition on data and 70 ps on clock pins. Hold was closed at SS, TT and FF with the same set-up.

The timing models carry these derates inside their arcs, the SS model with the aging and the TT and FF models without it. The integrating level must not derate the block's models again, and it must add the derates of its own cells and nets, its clock uncertainty, its drivers and loads on the block's pins, and the wires between the block and its neighbours. The block's own hold closure at TT and FF included the aging, but the TT and FF models leave it out. Their hold constraints are therefore smaller than the block's own closure by the aging on the capture clock, and a chip that closes hold with aging at those corners must add that margin at the block's inputs.

Estimates
---------

The kit ships the SRAM macros with a typical view only, which every corner reads with a 10% derate on its arcs and checks. Every figure that passes through an SRAM arc is therefore an estimate. These are the SRAM input and output arcs inside the timing models, the slack of paths from and to the row buffer, tree and state memories, and the macros' power behind the static drop. The register-to-port figures of the other interfaces rest on the kit's corner views.

Test
----

``scan_mode`` and ``scan_en`` are held at 0 in functional operation. In test, the twelve chains shift at 100 MHz with both clocks at 10 ns. Chains 0 to 9 run on clk_core and chains 10 and 11 on clk_noc, so each chain is shifted by its own clock.
