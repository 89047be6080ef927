Specification
=============

The range partitioner is one block of a sort offload accelerator. It accepts one 64-byte row per cycle at 1.0 GHz on an AXI4-Stream, finds the row's bucket by descending a 256-bucket splitter tree on a 64-bit key, and writes the row into that bucket's open 4 KB page. A chip holds eight of them, one per DDR5-8000 DIMM, and one row per cycle at 1.0 GHz carries that DIMM's 64 GB/s. The block also carries the merge engine's 576-bit read-return bus from its north edge to its south edge, on its own clock, through two register stages.

The block is one flat level on ASAP7. Setup is closed at the slow corner (SS, 0.63 V, 100 C) and hold at the slow and fast (FF) corners, with 5% on-chip variation and a 4% end-of-life aging derate on every cell. What is visible at the ports is specified in the interface specification. This document gives the internal structure, the floorplan, the clocking and the main sizes and margins.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - module
     - contents
   * - ``range_partitioner``
     - top level, the two reset synchronizers and the unit instances
   * - ``rp_pipeline_control``
     - the registered hold and its copies
   * - ``rp_ingress``
     - row register, beat decode, key extraction by byte rotation, ``s_row_tready``
   * - ``rp_tree_flops``
     - tree levels 0 to 4 (31 splitters in flops), 31 compares in parallel, path selection
   * - ``rp_tree_level``
     - one memory level of the tree (three copies, levels 5, 6 and 7), one 128x64 SRAM and one 64-bit compare
   * - ``rp_row_buffer``
     - four 64x256 SRAMs as an even and an odd bank of 512 bits, used as a fixed delay line
   * - ``rp_buffer_manager``
     - bucket state in two 128x64 1R1W SRAMs, forwarding, page and descriptor logic, free-page and descriptor queues, flush sequencer
   * - ``rp_egress``
     - write register E1 and a two-entry skid buffer, count rows
   * - ``rp_noc_stage``
     - one 576-bit register stage on clk_noc (two copies)
   * - ``rp_sram_sp_128x64``, ``rp_sram_sp_64x256``, ``rp_sram_1r1w_128x64``, ``rp_clock_gate``, ``rp_reset_sync``
     - wrappers, the only modules that name a macro or a kit cell

The number of tree levels held in flops is the sizing parameter ``FLOP_LEVELS``, and five are built. With four, the fifth level would have to come from a memory, and each 128x64 memory is read once per row, so a fourth memory level would be needed to keep the row rate. Five levels also give the cell count nearest the requirement's estimate.

Pipeline
--------

A row is accepted at edge 0. Every memory access is placed at the edge at which the macro registers it.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - edge
     - stage
     - work
   * - 0
     - I1
     - row and ``s_row_tuser`` registered
   * - 1
     - I2
     - key extracted and registered; row written to the row buffer
   * - 2
     - T1
     - 31 compares of levels 0 to 4 registered
   * - 3
     - M5
     - path selection gives the level-5 address, which the level-5 SRAM registers
   * - 4
     - M6
     - level-5 data compared with the key, level-6 address registered by its SRAM
   * - 5
     - M7
     - level-6 data compared, level-7 address registered by its SRAM
   * - 6
     - B0
     - level-7 data compared, bucket registered
   * - 7
     - B1
     - bucket state read address registered by the state SRAM
   * - 8
     - B2
     - state updated and written, write address formed, row buffer read registered
   * - 9
     - E1
     - row buffer data and address registered into ``m_wr_*``

The write handshake can complete at edge 10, so the latency is 10 cycles against the limit of 18. The eight spare cycles can pay for a second cycle at a memory level or for extra stages if the layout needs them.

A configuration beat moves down the same pipeline and acts at the stage that uses what it changes. A key offset is loaded at edge 1, where I2 reads it. A flop splitter is loaded at edge 2, where T1 compares. A splitter of levels 5 to 7 is written into its SRAM at the edge where that level would read it, so the beat's own slot carries the write and no row loses its read. A first page is written into the state SRAM at edge 8. Rows ahead of a beat therefore see the old value and rows behind it the new one.

Row buffer
~~~~~~~~~~

The row buffer delays each row by seven moving edges while its bucket is found. A slot counter advances on every edge at which the stages move, bubbles included. The row is written at its edge 1 into slot *s* and read at its edge 8 from the same slot, when the counter has moved on to *s* + 7. Bit 0 of the slot selects the bank. Because 7 is odd, the write of one row and the aligned read of another always fall into different banks, so each single-port macro serves one access per cycle. An assertion checks this in every cycle. Adding or removing a stage must keep the distance odd. The counter, the write and the read stop together whenever the stages stop, so the distance never changes.

Bucket state
~~~~~~~~~~~~

Each bucket has 64 bits of state (page 26, slot 6, count 32). Buckets 2\ *k* and 2\ *k* + 1 are word *k* of the even and the odd state SRAM. A row reads its state at edge 7 and writes the updated state at edge 8, so the update takes one cycle. A read of a word that is written at the same edge returns the old word, so the read is checked against every state write that the macro has not yet made visible, and the newest matching write is forwarded. Rows, first-page beats and the flush walk all write state through the same port and are all checked.

When the row fills slot 63, its page closes. The descriptor is queued with a mark, and the row carries a closing flag to the output. The descriptor is released to ``m_desc_valid`` only when that row's write is accepted, so a consumer never sees a descriptor before the page's last row. The bucket takes the head of the free-page queue as its new page at edge 8, and the descriptor enters the queue at edge 9, as the row enters E1.

Hold
~~~~

The hold stops every stage, every row-buffer and tree SRAM access and the slot counter. It is a register, computed from the block's own occupancy and never from a raw ready, which avoids the deadlock with a receiver that waits for valid. It is set for the next cycle when one of these holds:

- the output register E1 and the skid buffer hold two or more rows,
- the descriptor queue has fewer than two free entries,
- the free-page queue has fewer than two pages while a row is anywhere between I1 and B2.

Each condition leaves room for the one row that moves in the cycle before the hold acts. A row in B2 can close a page, so it needs one free page and one descriptor entry in every cycle. The free-page condition is limited to cycles with a row in the pipeline, so that configuration is accepted before the page source starts. A row needs eight edges to reach B2, and the hold stops it long before.

The hold register is copied near each region (ingress and tree, row buffer, buffer manager, egress), and each copy drives that region's clock gates and SRAM enables in the next cycle. With every stage stopped and the SRAM enables low, macro read data stays valid until the stages move again.

Flush
~~~~~

A flush beat lowers ``s_row_tready`` at its acceptance and waits at B0 until every row ahead of it has written its state and left E1 and the skid buffer. The walk then visits one bucket per step, reading its state, and in the step after the read it processes it. For a bucket with rows in its page, it queues a descriptor and takes a new page, and it writes the state back with slot 0 and a count of 0. One bucket per step keeps to one descriptor and one page per cycle, as for rows, and the 256 steps are short against a job. The counts are gathered into a count row, which enters the output as every sixteenth bucket is passed. The walk pauses while the descriptor queue is full, the free-page queue is empty or the output buffer is full. It pauses on an empty free-page queue even at a bucket that needs no page, which keeps the stop condition to one register compare. The flush ends when count row 15 is accepted, and only then may ``s_row_tready`` rise.

Crossing bus
~~~~~~~~~~~~

``noc_rd_in`` is registered by stage 1 near the north edge and by stage 2 near the south edge, and stage 2 drives ``noc_rd_out``. Both stages are cleared by the clk_noc domain's reset. No signal passes between clk_noc and clk_core.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - uncertainty setup / hold
     - serves
   * - ``clk_core``
     - 1000 ps
     - 30 / 10 ps
     - everything but the crossing bus
   * - ``clk_noc``
     - 909 ps
     - 27 / 10 ps
     - the two bus stages

The clocks are asynchronous to each other. In the scan shift mode both run at 10 ns.

Registers that share an enable are clocked through ``rp_clock_gate``, an integrated clock gate with a test enable. Each flop splitter has its own gate, opened by a load of that node, and the stage registers of each region are gated by the region's copy of the hold. The synchronized reset is ORed into every gate's enable, so a reset clears the stages even while the hold has closed their gates.

clk_core enters at the middle of the west edge. Its tree above the leaf buffers is routed on M6 and M7 only, and the leaf nets use the lower layers. The 65 clock gates are ICGx4 cells or larger in the layout (the RTL names ICGx1, which the flow upsizes to ICGx4 and sizes further for its loads, below), each fed by a buffer of its own, so that the net above every gate counts as a tree net for the router. The tree builder balances the gates' subtrees only coarsely, so the clock stage then brings the mean arrival of each gate's registers, and of each leaf net of the free tree, to the latest large group's mean by buffers ahead of the gate. The row input registers are brought 15 ps ahead of that target, inside the 50 ps port skew limit, since their inputs may change at the mean clock arrival and any latency past it is paid in hold buffers at the west edge. With 45 ps, and the delay line held in place through the route stage, they stood 57.6 ps ahead of the routed mean (runs/054); with 30 ps, 47.8 ps (runs/055) and 52.4 ps (runs/056), and 25 ps gave the same delay line as 30 ps. Scan chains follow the gates (all registers of one gate in a row), so that most shift paths share the clock path down to their gate. The SRAM clock pins are hung on the register tree after the tree is built, at points chosen by the setup room of their input paths, which cuts the hold buffers at about 1,500 SRAM input pins. Each clock pin drives a root buffer (BUFx16f) beside it, so that the port net is a few microns long. The pins stand on M4 (clk_core) and M5 (clk_noc) among the signal pins. On the clock layers, M6 and M7, the global placement of the same netlist ended 19% longer and threw cells across the die in its last iterations (runs/026), so they stay there. The row input registers' gate is fed from the clk_core root itself, so that the balance can delay it to 15 ps ahead of the target rather than leave it wherever the tree puts it. The line grows in steps of one BUFx2, so that aims of 15 to 30 ps gave the same line (runs/056), and the routed mean comes later than the estimate's: the ECO stage therefore measures the lead on the extracted wires and swaps the line's delay cells, one at a time from the gate back, for the RVT BUFx2 of the same footprint and pins (about 5.7 ps each at SS) until the row input registers stand at most 35 ps ahead of the mean. Each buffer and clock gate of both trees is sized for its loads before the balance, one step at a time until its loads see at most 50 ps in the placement estimate, which gives the routed pins room under the 70 ps limit; the gates step through ICGx4, ICGx5, ICGx6p67DC and ICGx8DC. The sizing reads the slews after a full timing update, since after cells are connected or moved in the database the timer can give a pin's slew from before. A driver of the largest size, BUFx24, whose loads still see more than 50 ps gets a copy on the same net above, which takes the loads beyond the median along the net's longer spread, once before the balance and once after the clock cells' moves below. The buffer manager's stage clock BUFx24, which drove 16 BUFx12f over 35 um, read 83.5 ps routed without it (runs/059). The drivers above a split are sized again after the split cells are legalized: a split lengthens the net of the driver above it, and splitter node 4's ICGx4, not sized, drove its split pair at 71.5 ps routed at SS (runs/060), against ICGx5 and 66.4 ps for the worst clock pin of runs/061. The SRAM clock buffers end as BUFx8, against BUFx4 before, whose outputs into the macros' 25 fF clock pins read 85 to 88 ps. The clock stage reports its worst clock pin slew at SS. Three measures keep the clock nets above the leaves off the layers below M6. The detailed router joins two pins of one net that lie 1 to 4 um apart on M2 to M5, off the guides, where that costs less than the stacks up to M6: 32 of the 35 nets with such pieces, routed alone on runs/048's clock stage, had two pins of different cells within 4 um (runs/052). The clock stage therefore moves the load of each such pair 1 to 4.5 um apart 5.5 um away, before the repairs. Where the M7 columns of a run were full of the gated trees' other runs, the router laid it on M5; an M7 guide therefore reaches two strap-free columns on each side, and an M6 guide six columns beyond each end, so that every M7 column of a guide is crossed by an M6 guide (two narrower widenings stopped the router with DRT-0229 on M7 columns that no M6 guide crossed). Routed alone, the clock nets then had 9.2 um below M6 (runs/052). The route stage's legalizations hold the clock trees' cells in place: free, they moved the row input gate's delay line 10.8 to 13.0 um apart, which delayed its registers by 83 ps at SS (runs/053).

clk_noc enters at the middle of the north edge and serves only the two bus strips, 190 um apart. Its tree above the leaf buffers is designed from the floorplan and replaces the tree builder's levels. The root drives a run on M7 down to the repeater channel in the middle of the core, where two buffers send equal runs back north and on south to a feed near the middle of each strip. Each feed drives four branch buffers along its strip, and each branch the leaf buffers nearest to it. Every net of this trunk has one or two loads and at most about 100 um of wire, and both strips are reached through the same cells and the same lengths of wire, so they are matched by construction. The trunk's runs and the feeds are routed on M6 and M7 at three times the minimum width (96 nm) on the rule ``clock_trunk_wide``, whose spacing is 104 nm: the 72 nm that the layers' spacing tables ask beside a wire wider than 33 nm, plus half the difference between the rule's width and the layer's. The ECO stage keeps the trunk's wires, and the detailed router reads a wire that it finds in the database at the layer's default width (its reader of existing wires passes over the wire's rule), so it measures its neighbours from a 32 nm wire, 32 nm inside the real edge. At rule spacings of 64 and 72 nm the sign-off found 50 and 45 bus and branch wires and via pads 53 to 64 nm from the feeds and runs (runs/034, runs/035); at 104 nm, on the same ECO database with the neighbour nets routed again, ``routing``, ``lvs`` and ``drc`` pass (runs/037). On the 64 nm grid the wider spacing costs no track at the route stage, where a neighbour stands three tracks from the wide wire's centre at 72 nm as at 104 nm. The clk_core tree's top net (``clknet_0_clk_core``, 160 um from the root at the west edge to the tree's two halves) is on the same rule, so that the ECO stage keeps its route-stage wires too, and so is the east one of the two nets below it, which runs 100 um from its BUFx24 to a leaf buffer 86 um west of it (``clkbuf_leaf_0_clk_core/A``, 74.4 ps at SS at the default width in runs/056). The west one stays at the default width: on the rule its stacks to its leaf buffers' pins left 4.5 um below M6 after the first detailed route (runs/057). The top net of the free registers' tree (``clknet_0_clk_core_regs``, whose BUFx24 feeds the delay lines of its leaves across 91 um) stays at the default width: its far load read 60.5 ps at SS at the default width (runs/046) and 40.7 ps on the rule (runs/048), but on the rule the router stepped to its delay buffers' pins on M4 and M5 beside the wide M6 (8.3 of runs/054's 9.3 um of clock wire below M6), and routed again among the routed block it lay on M2 (49.4 um, runs/055). The rounds that route the counted clock nets again take the nets on the rule too: of two clean runs of one flow, the one whose rounds left them alone ended with 17.8 um below M6 and the other with 6.1 um (runs/058). When a round took up the west half's net, then on the rule, with the trunk, the router tore up the clk_noc north run and laid 89.1 um of it on M5 (runs/057). The clock stage sizes the tree's drivers on its placement estimate, which reads long nets low: the tree builder's top-level nets of 140 to 150 um read 67.5 and 69.9 ps at SS in runs/048. Put on the rule after the route stage, in the patch stage (runs/049) or in the ECO stage (runs/050), such nets did not route cleanly or left the clock layers, and put on it at the end of the clock stage, after the balance, they moved the clock arrivals apart (runs/051), so the flow widens no other such net than the east half's net below the root, which it puts on the rule at the end of the clock stage with the trunk's nets (above; runs/058 signed off with it). At the default width the runs lay between bus bits on M7 and took 14 to 21 fF of coupling, and the turn buffers' inputs saw 95.7 ps at SS (runs/026); double width, which runs/026 to runs/030 used, gives a wire 64 nm wide, an even multiple of the 32 nm minimum, which the deck's M6.W.3 and M7.W.3 forbid (two markers at a wire's ends in runs/030). A run at double width and spacing finds no M7 where the bus wires join a strip's registers to the pins, every other M7 track, above the north strip's registers and below the south strip's; a root placed there, at the pin's side of the north strip, had its whole run laid on M5 at the default width (126.6 ps at the turn buffers' inputs, runs/028), and so had a run beside an M7 strap (runs/029). The root, the feeds and the branch buffers therefore stand four rows inside each strip's registers, on the channel side, and the three runs take columns of their own: the root's at the pin (x 63.9 um), and each turn buffer's with its feed half way between the pin and the nearest M7 strap on its side (x 61.05 um for the north run, 65.79 um for the south run), found by query. In the route stage of runs/030 all three runs and both feeds were routed on M6 and M7 at double width; the ECO stage, which then routed every net again, laid the root's run on M5 at the default width (90.0 um, turn inputs 73.7 ps at SS), so the ECO stage now keeps the trunk's wires from the route stage. Kept as the route stage wrote them, the wires stay open to the router's rip-up: on runs/030's route database, at double width, the root's and north runs stayed on M7 while the router tore up the south run and laid it on M5 (runs/032). Writing the kept wires again with the FIXED wire type kept every run on M7 (runs/033, runs/034), but the rewrite put the router's patches at the origin and the router did not hold the bus wires that it laid beside the fixed wires to their wide-wire spacing, which failed ``routing``, ``lvs`` and ``drc`` (runs/034). The ECO stage therefore keeps the wires with the route stage's wire type. In the clock stage's estimate the strips' mean arrivals are 0.3 ps apart (203.8 and 203.5 ps). A remaining difference over 8 ps would be taken out by delay buffers ahead of the earlier strip's feed.

Resets
------

``rst_core_n`` and ``rst_noc_n`` are asynchronous at their ports. Each passes through a two-flop synchronizer of its own domain, and the internal reset is synchronous, because the kit's scan flops have no asynchronous reset. Only control registers are reset. Because the internal reset is a register output two edges after the port falls, the port valids and readies are also ANDed with it, so they fall at the second edge rather than the third. The flop splitters' clock gates do not take the reset, since a reset keeps the splitter contents. Data registers and memory contents are left as they are, and the configuration must be loaded again after a core reset. The minimum reset length and the port behaviour are given in the interface specification. ``scan_mode`` bypasses each synchronizer, so the test controls the reset from the port.

Test
----

Every flop becomes a scan flop in the layout. Twelve chains are stitched by location after placement, chains 0 to 9 on clk_core and chains 10 and 11 on clk_noc, so no chain crosses between clocks. No chain ends on the first stage of a synchronizer. The kit's scan flops have only an inverting output, so the chains invert between some stages, and the shift simulation accounts for it.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - size (um)
     - area (um2)
   * - tree levels 5, 6, 7
     - fakeram7_128x64
     - 3
     - 16.72 x 21.60
     - 1,083
   * - row buffer
     - fakeram7_64x256
     - 4
     - 33.25 x 46.80
     - 6,224
   * - bucket state
     - fakeregfile_128x64
     - 2
     - 8.36 x 33.60
     - 562

The macro area is 7,870 um2. Levels 5, 6 and 7 use 32, 64 and 128 words of their memories. The kit ships no simulation model of these macros, and only a typical Liberty view, so the project's own models are used. They give read data after the clock edge, hold it while the enable is low, and return the old word on a read of the word written at the same edge. Every SRAM timing figure rests on the typical view with a 10% derate and is an estimate. The signal pins are on one edge on M4, and obstructions cover M1 to M4.

Floorplan
---------

The core is a rectangle 1.6 times taller than wide. Its area is the synthesized netlist's cell area, with every flop counted at the size of its scan twin, plus the macro area, divided by the starting utilization of 0.52. The floorplan stage computes it from the synthesis of the frozen RTL (commit db66234), which ``make synth`` and ``make floorplan`` built for the database of runs/022.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - figure
     - value
   * - cells by unit, the nine macros included, before tie cells and buffering (synthesis statistic)
     - 32,778, of them 6,816 flops
   * - area by unit, with the macros' Liberty area of 7,652 um2
     - 11,964 um2
   * - standard cells of the written netlist
     - 32,901 cells, 4,318 um2
   * - the same with every flop as ``SDFHx1`` (floorplan report)
     - 4,815.0 um2
   * - macro area, from the macros' LEF
     - 7,869.6 um2
   * - core, 12,684.6 um2 at 52%, snapped to sites and rows
     - 123.498 x 197.640 um, 24,408 um2, 52.0%
   * - die, with 2.16 um east and west and 3.51 um north and south
     - 127.818 x 204.660 um, 26,159 um2

The die stays within the sign-off limit on die area of at most 26,200 um2. The margins are 40 sites on the east and west sides and the same times 1.6, rounded to 13 rows, on the north and south sides, so the die keeps the aspect of the core. The plan's estimate of 3,400 um2 of cells gave a core of about 116 by 186 um. The synthesized cells need 42% more area, and each side of the core grew by about 6%.

The requirement's figure of about 50,000 placed cells is an estimate. The placed block of runs/022 holds 44,138 cells, counted by the sign-off with the clock trees, the hold buffers and the repair buffers, against 30,000 to 35,000 in the plan's estimate. The number of tree levels held in flops moves the count most, and the requirements accept four or five after trial synthesis at the same row rate. Five are built, the larger of the two, so no accepted setting brings the block closer to 50,000, and the design is neither padded nor cut. The planned size is therefore corrected to the placed count of about 44,000 cells.

::

              north: noc_rd_in, clk_noc
   +--------------------------------------------------+
   |  bus stage 1                                     |
   |  tree flop levels       L5  L6  L7 SRAMs         |
   |                 +-----------+-----------+        |
 W |  ingress        | even lo   | even hi   |  egress | E
   |  key extract    | odd lo    | odd hi    |  skid   |
   |           pins> +-----------+-----------+ <pins   |
   |  buffer manager, state SRAMs, queues             |
   |  bus stage 2                                     |
   +--------------------------------------------------+
              south: noc_rd_out

The four row-buffer macros form a block of two columns of two in the middle of the core, 66.5 um wide and 99.8 um tall with the repeater channel between its halves. The west column holds the low 256 bits of both banks with its pins facing west to the ingress, and the east column holds the high 256 bits, mirrored, with its pins facing east to the egress. Each data bit therefore crosses the block once on M6, on its write or on its read. A single column of four macros would be 187.2 um tall and would leave 10.4 um of the core's height for the tree SRAMs (21.6 um), the state SRAMs (33.6 um) and both bus strips.

The tree, its three SRAMs and the first bus stage lie north of the block. The buffer manager, the two state SRAMs and the second bus stage lie south of it. The SRAMs face the logic that drives them.

Pins
~~~~

The positions are those that the floorplan stage sets. The integration notes, section Pins, give them by interface.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - span along the edge
   * - west
     - 515 row and configuration pins with ``s_row_tready``
     - M6
     - y 69.6 to 135.4 um
   * - west
     - ``clk_core``, ``rst_core_n``
     - M4
     - y 102.3 and 103.3 um
   * - west
     - 26 scan pins, at the south end
     - M4
     - y 7.5 to 19.5 um
   * - east
     - 554 write pins
     - M6
     - y 64.5 to 135.2 um
   * - east
     - 42 descriptor and 28 free-page pins
     - M6
     - y 38.5 to 47.3 um
   * - north
     - 576 bus inputs
     - M7
     - x 27.0 to 100.6 um
   * - north
     - ``clk_noc``, ``rst_noc_n``
     - M5
     - x 63.9 and 64.9 um
   * - south
     - 576 bus outputs
     - M7
     - x 27.0 to 100.6 um

Row and write pins are ordered by bit along the middle band of the west and east edges, every other M6 track, next to the row-buffer pins that they feed. The descriptor and free-page pins stand further south, beside the buffer manager.

Crossing bus
~~~~~~~~~~~~

The bus runs down the middle of the core on M7, across the row path on M4 and M6 at right angles. Its 576 pins stand on every other M7 track (128 nm), so the band is about 74 um wide and keeps room for the M7 supply straps and the global router's reserve. At one track a bit (a band of 37 um) the router moved about 90 bits to M5. An unbuffered M5 wire of 187 um has about 60 ps of Elmore delay and 132 ps of slew, over the 120 ps limit, and the global router lays a long run on the lowest vertical layer with room, which over the macros is M5. Each bit therefore has a BUFx6f repeater at mid-span, in a channel of standard-cell rows between the row buffer's upper and lower halves (6.24 um between the macros, eight rows inside their halos). The repeaters stand under their pins in five rows of the channel, bit i in row i mod 5, which leaves each repeater 0.64 um and keeps three rows for the clk_noc trunk and for the repair buffers of the nets that cross the row buffer. Six rows of BUFx10 would have been 10 ps faster behind the repeaters, but the route stage's repair buffers then no longer fitted the channel. Each half of a bit is a run of about 98 um. Routed with its neighbours on adjacent tracks of the band, such a run reads about 100 ps of slew at SS, most of it from the wire and its coupling. The global router lays about half of the band's wire on M5 over the macros and half on M7. Taking 90% of M5's capacity there, to keep the bus on M7, whose resistance per micron is two thirds of M5's, made the router send bits round the row buffer instead: 176 bus nets had over 120 um of guides against 23 without it, some routed runs reached 196 to 224 ps, and the detailed router needed 32 iterations at the row buffer's west edge (runs/026, runs/027). The bus nets are kept from the repairs of the placement, clock and route stages and freed for the ECO and patch stages' slew repair on the extracted wires. Left to the router alone, some runs reached 196 ps at SS. A repair buffer on a run finds a site only in the channel or the strips, so these repairs can also leave a run slow (151 ps behind ``wire25554`` in runs/022; in runs/028 the four data pins over the limit were all behind BUFx3 repair buffers driving 46 to 95 um). The slew repairs on routed wires therefore use no buffer weaker than the repeater's BUFx6f, and the patch stage runs three rounds, each on the extracted wires of the round before (runs/030: 37 pins over 120 ps after the ECO's route, 2 after the patch). repair_design judges a net by its own wire estimate and left one net of 35 um behind an AO21x2 at 137.7 ps through all three rounds (runs/030); a net still over the limit whose driver is weaker than BUFx6f therefore gets a BUFx6f beside its driver (tried on runs/030's database in runs/032), and one whose driver is BUFx6f or stronger gets a BUFx12f halfway from the driver to the middle of its loads over the limit, which then drives those loads (runs/054: one load at 123.5 ps at SS behind a BUFx6f; runs/055: 23 loads of a BUFx16f to 127.5 ps at FF on 3.3 kOhm of wire). Where the band of hold buffers along the west edge leaves no free site near the driver, such a BUFx6f was legalized up to 20 um away, and the row inputs' hold buffers then drove that distance at up to 139 ps (runs/038); the repair buffers on those nets had left them 88 to 112 ps of hold slack at FF. A hold buffer on a net over the limit is therefore first swapped in place for the plain buffer of its width, HB4xp67 to BUFx4, unless the hold slack through it would fall below 10 ps (runs/040, runs/041). The two register stages sit in strips of 11 rows near the north and south edges, bit i under its pin. Apart from the repeater channel, no cells are placed where the bus crosses the row buffer. The M7 straps cross the band at their normal pitch and take about 15% of its tracks.

Macro halos and channels leave every standard-cell row either abutting nothing or wide enough for a tap cell within 30 um of every cell.

Power grid
----------

The grid runs from the M1 and M2 rails through straps on M5, M6 and M7 to a mesh on M8 and M9, which carries the block's supply pins. The M5 straps cross the macros' M4 supply rails. The bucket state macros, where the drop is worst, stand at the site within half a strap pitch of their place that puts four VDD straps wholly on their rails: one site of move decides between three and four, and a strap that only partly covers a rail's end got its vias in some places and not in others (runs/046, runs/048). The static drop must stay within 2% of the supply on each rail. At the typical corner's 0.70 V that is 14 mV on VDD and 14 mV on VSS. The grid was planned with each 64x256 macro at 3 mW and each 128x64 macro at 1.5 mW, 19.5 mW in all, on top of the standard cells' power from the workload run. The sign-off analysis takes the macros' power from their typical Liberty views instead, 51.2 mW in all in runs/022, so the drop that it reports is the more pessimistic of the two, and an estimate. The grid is fed at points that model the chip's bumps, not along every top strap. The bumps stand at a 40 um pitch in a checkerboard of VDD and VSS, centred on the die (three columns at x = 23.9, 63.9 and 103.9 um, five rows from y = 22.3 to 182.3 um), so that bumps of one rail are 57 um apart on the diagonal. Each bump is a 16 um pad, and the grid is fed along the M9 straps of its net where they pass under the pad, at points 2.5 um apart (seven on each strap), because a single point on a strap would add a spreading resistance that the pad does not have. The M9 and M8 straps are 1.6 um wide on a 4.0 um pitch for each net, so that three or four straps of a net pass under each pad.

The level and state macros stand 0.96 um from the row buffer. Where they abutted, wires to the pins at the edge of one broke the M4 spacing to the next.

Timing budgets
--------------

At 1000 ps with 30 ps of setup uncertainty, a register-to-register path has 970 ps, less the flop's setup. The late derate is 1.092 on every cell and 1.05 on nets, and 1.144 on the SRAM arcs, which have only a typical view. The macros' setup and hold checks get the same 10%, with the aging on the setup. A macro's clock-to-output of 218 ps in its view is 249 ps after the derate, its 50 ps setup becomes 57.2 ps and its 50 ps hold 55.0 ps. A memory level therefore has about 660 ps for the wire from the macro, the 64-bit compare and the next address.

.. list-table::
   :header-rows: 1

   * - interface
     - delay outside
     - left inside the block
   * - ``s_row_*`` in
     - 450 ps
     - 520 ps to the I1 register, less setup
   * - ``s_page_*`` in
     - 500 ps
     - 470 ps
   * - ``m_wr_ready``, ``m_desc_ready`` in
     - 350 ps
     - 620 ps to the output buffer and queue registers
   * - ``m_wr_*``, ``m_desc_*``, ``s_row_tready``, ``s_page_ready`` out
     - 400 ps
     - 570 ps from the clock edge
   * - ``noc_rd_*`` in and out
     - 500 ps
     - 382 ps in the 909 ps period
   * - ``scan_*``
     - 40% of the period
     - 60% less uncertainty

Port delays count from the mean clock arrival at the registers. Every output is driven by a register, and every input enters a register through no more than a small amount of logic.

After routing, setup is repaired to 15 ps at SS in the ECO stage and to 14 ps at SS in each of the three patch rounds, each on its own extracted wires, and the hold repairs may not take setup below 12 ps. The margins cover the route that follows each repair, which repaired to 0 ps left -1.4 ps at SS (runs/055). In runs/061 the worst setup slack at SS with the aging derate is +15.9 ps, into the level 5 macro's 57.2 ps setup check, and the worst hold slack +8.4 ps at FF, into a row buffer macro's 55.0 ps hold check.

The register group of a port is kept within 30 ps of the mean arrival.

Vt and cells
------------

Cells are mapped to LVT first, and RVT is allowed. SLVT is limited to 28% of the cells and is used by timing repair only where LVT is too slow.

The plan estimated about 20,000 synthesized cells and 30,000 to 35,000 placed. The synthesis of the frozen RTL replaces that estimate (``make synth``, cells by unit with the macros, before tie cells and buffering). The ingress (5,941 against 1,500) and the egress (6,946 against 2,700) came out at more than twice their estimates, the tree flop levels close to theirs (9,806 against 9,500).

.. list-table:: synthesis of the frozen RTL
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area (um2)
   * - ``u_noc_stage1``, ``u_noc_stage2``
     - 2,368 each
     - 576 each
     - 284.8 each
   * - ``u_ingress``
     - 5,941
     - 599
     - 718.9
   * - ``u_tree_flops``
     - 9,806
     - 2,092
     - 1,329.3
   * - ``u_level5`` to ``u_level7``, with their SRAMs
     - 458 to 469
     - 82 to 84
     - 403.6 to 405.0
   * - ``u_row_buffer``, with its four SRAMs
     - 1,247
     - 15
     - 6,190.5
   * - ``u_buffer_manager``, with its two register files
     - 2,680
     - 581
     - 904.5
   * - ``u_egress``
     - 6,946
     - 2,121
     - 1,033.7
   * - ``u_pipeline_control`` and the two reset synchronizers
     - 29
     - 8
     - 4.3
   * - total
     - 32,778
     - 6,816
     - 11,964.0
