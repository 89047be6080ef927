Interface
=========

The range partitioner receives 64-byte rows and configuration beats on one AXI4-Stream, sorts each row into one of 256 buckets by a 64-bit key, and writes the row into the bucket's open 4 KB page. Closed pages are reported as descriptors. A separate 576-bit bus on its own clock passes through the block with two register stages. Everything on this page is seen at the ports; the internal structure is described in the specification.

All clk_core ports use valid/ready handshakes. A transfer happens at a rising edge of clk_core where valid and ready are both high. A valid, once asserted, is held with its data until the transfer, and a ready may depend on nothing but registers.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - use
   * - ``clk_core``
     - in
     -
     - main clock, 1.0 GHz
   * - ``rst_core_n``
     - in
     - async
     - resets the clk_core domain, active low
   * - ``clk_noc``
     - in
     -
     - crossing-bus clock, 1.1 GHz, asynchronous to clk_core
   * - ``rst_noc_n``
     - in
     - async
     - resets the clk_noc domain, active low
   * - ``s_row_tdata[511:0]``
     - in
     - clk_core
     - a row, or a configuration beat when ``s_row_tuser`` is 1
   * - ``s_row_tuser``
     - in
     - clk_core
     - 1 marks a configuration beat
   * - ``s_row_tvalid``, ``s_row_tready``
     - in, out
     - clk_core
     - row stream handshake
   * - ``m_wr_addr[39:0]``
     - out
     - clk_core
     - byte address of the written row
   * - ``m_wr_data[511:0]``
     - out
     - clk_core
     - the row, or a count row of a flush
   * - ``m_wr_valid``, ``m_wr_ready``
     - out, in
     - clk_core
     - write handshake
   * - ``m_desc_data[39:0]``
     - out
     - clk_core
     - descriptor of a closed page
   * - ``m_desc_valid``, ``m_desc_ready``
     - out, in
     - clk_core
     - descriptor handshake
   * - ``s_page_data[25:0]``
     - in
     - clk_core
     - a free page number
   * - ``s_page_valid``, ``s_page_ready``
     - in, out
     - clk_core
     - free-page handshake
   * - ``noc_rd_in[575:0]``
     - in
     - clk_noc
     - merge-engine read return, north edge
   * - ``noc_rd_out[575:0]``
     - out
     - clk_noc
     - the same bus two clk_noc edges later, south edge
   * - ``scan_en``
     - in
     - both
     - scan shift enable, 0 in functional operation
   * - ``scan_mode``
     - in
     - both
     - test mode, 0 in functional operation
   * - ``scan_in[11:0]``, ``scan_out[11:0]``
     - in, out
     - both
     - scan chains 0 to 9 on clk_core, 10 and 11 on clk_noc

In the RTL ``scan_out`` is tied low and ``scan_en`` and ``scan_in`` are unused. The chains are stitched in the layout.

Rows
----

A beat with ``s_row_tuser`` = 0 is a row. Its key is the little-endian unsigned 64-bit number whose byte *i* (bit 8\ *i* and up) is byte (``offset`` + *i*) mod 64 of ``s_row_tdata``, where byte *j* is ``s_row_tdata[8j+7:8j]`` and ``offset`` is the key offset last configured. Offsets 57 to 63 wrap around to byte 0.

The key descends a binary tree of 255 splitters in heap order. Node 0 is the root, and node *n* has the children 2\ *n* + 1 (left) and 2\ *n* + 2 (right). At each node the key goes right, with path bit 1, when it is greater than or equal to the node's splitter (unsigned), and left with path bit 0 otherwise. After eight levels the path bits, the first one most significant, form the bucket number 0 to 255.

Each bucket has a state of three fields.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - page
     - 26
     - the bucket's open page
   * - slot
     - 6
     - the next free row of that page, which is also the number of rows in it
   * - count
     - 32
     - rows sent to the bucket since its first page was set or since the last flush, modulo 2\ :sup:`32`

A row to bucket *b* is written on ``m_wr`` to the address below, with ``m_wr_data`` equal to the row's ``s_row_tdata``. Its slot and its count then rise by one. The row that fills slot 63 closes the page. A descriptor with 64 rows is posted, the bucket takes the oldest page of the free-page queue as its new page, and its slot returns to 0.

.. list-table:: write address ``m_wr_addr``
   :header-rows: 1

   * - bits
     - value
   * - [39:38]
     - 0
   * - [37:12]
     - page
   * - [11:6]
     - slot
   * - [5:0]
     - 0

Configuration beats
-------------------

A beat with ``s_row_tuser`` = 1 is a configuration beat. Bits [1:0] of ``s_row_tdata`` select one operation, and bits that the operation does not name are ignored.

.. list-table::
   :header-rows: 1
   :widths: 8 20 30 42

   * - [1:0]
     - operation
     - fields
     - effect
   * - 0
     - load splitter
     - node [15:8], value [127:64]
     - sets splitter *node* to *value*; node 255 does not exist and the beat has no effect
   * - 1
     - set key offset
     - offset [13:8]
     - sets the key offset
   * - 2
     - set first page
     - bucket [23:16], page [57:32]
     - sets the bucket's page to *page*, its slot to 0 and its count to 0
   * - 3
     - flush
     - count page [57:32]
     - closes every page that holds rows and writes all row counts, as described below

A configuration beat takes a pipeline slot like a row, and acts in stream order, so every row sees exactly the configuration carried by the beats accepted before it. Configuration produces no write and no descriptor, except for a flush.

After a core reset the key offset is 0, and the splitters and bucket states are undefined (the memories keep their contents, but nothing guarantees that they hold a configuration). The user must load all 255 splitters, and give each of the 256 buckets its first page, before the first row or flush.

A set-first-page beat is allowed once per bucket after each core reset, before any row to that bucket. A later one replaces the page without a descriptor, so that page and any rows in it are lost to the user. Later jobs continue on the pages that the buckets hold after a flush.

Flush
-----

A flush beat closes the current job. It proceeds in this order:

1. From the edge that accepts the flush beat, ``s_row_tready`` is low, so no beat behind the flush is accepted until the flush has ended.
2. Every row accepted before the flush is written and accepted on ``m_wr``.
3. The buckets are visited in ascending order 0 to 255. A bucket whose slot is not 0 has its page closed: a descriptor with *slot* rows is posted, the bucket takes the oldest page of the free-page queue, and its slot becomes 0. Every bucket's count is read and then set to 0.
4. The 256 counts are written as 16 count rows to the count page of the beat. Count row *i* (0 to 15) goes to slot *i* of the count page, and bits [32\ *j*\ +31:32\ *j*] of its data hold the count of bucket 16\ *i* + *j*, as it was before the flush cleared it.
5. The flush ends at the edge that accepts count row 15 on ``m_wr``. ``s_row_tready`` rises no earlier than that edge, and its rise tells the user that the count page holds the counts.

Descriptors of the flush are posted in ascending bucket order. The order between them and the count rows is free. A flush does not wait for ``m_desc_ready``, except that a full descriptor queue stops the walk until an entry is taken. The flush uses one free page for each page it closes, and stops while the free-page queue is empty.

Descriptors
-----------

.. list-table:: ``m_desc_data``
   :header-rows: 1

   * - bits
     - field
   * - [39:32]
     - bucket
   * - [31:6]
     - page
   * - [5:0]
     - rows in the page minus one

Descriptors leave in the order in which their pages were closed. A descriptor is shown on ``m_desc_valid`` from the edge at which it is at the head of the queue and the write of its page's last row has been accepted on ``m_wr``, so a consumer that reads a page on its descriptor finds every row written. The descriptor queue holds four entries.

Free pages
----------

Free pages are accepted on ``s_page`` into a queue of four entries and used in the order in which they arrived, both by page closes and by flushes. ``s_page_ready`` is high while the queue has a free entry, from the third clk_core edge after ``rst_core_n`` rises. Pages in the queue are dropped by a core reset. A row waits while the queue holds fewer than two pages, and a flush while it is empty, even where no page is closed, so a source that offers pages only as this block's descriptors are accepted must hold at least three pages beyond the buckets' open pages.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - rows to one bucket back to back
     - consecutive slots in arrival order, at one row per cycle
   * - the row after a page close, to the same bucket
     - slot 0 of the new page, which is the oldest free page
   * - a set-first-page beat and the next row to that bucket
     - the row goes to slot 0 of the new page, and the count restarts from 1
   * - a configuration beat and the rows around it
     - rows before the beat use the old setting, rows after it the new one
   * - a flush and rows ahead of it
     - every row ahead is written before any count row; their page closes and descriptors come first
   * - a flush and beats behind it
     - not accepted until the flush ends
   * - a descriptor and its page's last write
     - the write is accepted first
   * - writes and descriptors of different pages
     - independent channels; their relative order is free
   * - two page closes in flight
     - free pages are taken in order, and descriptors leave in closing order

Throughput and back-pressure
----------------------------

With ``m_wr_ready``, ``m_desc_ready`` and free pages always available, one beat is accepted on ``s_row`` in every cycle, for any key distribution, including every row to one bucket. ``s_row_tready`` falls only for back-pressure, a flush or a reset.

Back-pressure from ``m_wr_ready`` is absorbed by a three-entry output buffer and stops the whole pipeline one cycle later, so ``m_wr_valid`` may be high, and rows may arrive at the output, while ``m_wr_ready`` is low. The receiver of each channel may wait for that channel's valid before it raises its ready. The pipeline also stops while the descriptor queue has fewer than two free entries, and while it holds at least one row and the free-page queue has fewer than two pages, because any row can close a page. With no row in the pipeline, configuration beats other than a flush are accepted with an empty free-page queue.

The hold acts with one cycle of delay. Cycle *n* is the time between edges *n* and *n* + 1. The pipeline moves at edge *n* + 1 unless it is held in cycle *n*, and it is held in cycle *n* + 1 when one of these is true in cycle *n*:

- it holds at least one row and the free-page queue has fewer than two pages,
- the descriptor queue has fewer than two free entries,
- the output buffer holds two or more writes.

A row is in the pipeline from the edge that accepts it until it enters the output buffer, at the ninth moving edge after its acceptance. A row that closes a page takes the oldest free page at the eighth moving edge after its acceptance, and its descriptor takes an entry of the descriptor queue at the ninth, as the row enters the output buffer. A flush's descriptor takes its entry at the edge at which the walk closes its page, and an entry is freed at the edge that accepts its descriptor on ``m_desc``. A page accepted at edge *n* is in the queue from cycle *n*. Outside a flush and a reset, ``s_row_tready`` is high in exactly the cycles in which the pipeline is not held, and ``s_page_ready`` is high in exactly the cycles in which the free-page queue holds fewer than four pages.

The latency of a row is the number of clk_core edges after the edge that accepts it on ``s_row``, up to and including the edge that accepts its write on ``m_wr``. Without back-pressure it is 10 cycles, and at most 18.

Crossing bus
------------

``noc_rd_out`` equals ``noc_rd_in`` delayed by exactly two clk_noc edges. The bus has no handshake and does not interact with the clk_core domain.

Resets
------

Each reset is asynchronous at its port and synchronized inside its own domain, and acts on that domain alone.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - reset
     - minimum length
     - effect
   * - ``rst_core_n``
     - 4 clk_core edges
     - the pipeline, the output buffer, both queues, a flush in progress and the key offset are cleared. ``s_row_tready``, ``s_page_ready``, ``m_wr_valid`` and ``m_desc_valid`` are low from the second clk_core edge after ``rst_core_n`` falls until the domain is ready again. Memory and splitter contents are kept but must be loaded again.
   * - ``rst_noc_n``
     - 4 clk_noc edges
     - both bus stages are cleared. ``noc_rd_out`` is 0 from the third clk_noc edge after ``rst_noc_n`` falls until two clk_noc edges after the domain leaves reset. It is driven straight from the second stage's flops, so it follows the stages' clear.

The minimum length is counted in rising edges of the domain's clock while the reset is low, with the clock running. Two edges pass through the synchronizer and one clears every register. The fourth is margin for a reset that falls close to an edge.

The domain leaves reset at the second edge after its reset port rises. ``s_row_tready`` and ``s_page_ready`` rise at the third clk_core edge after ``rst_core_n`` rises, one edge after the domain leaves reset, and a transfer offered in the cycle after that edge is accepted. A core reset in mid-traffic drops every row, count row and descriptor not yet accepted at the ports. The crossing bus keeps running through a core reset, and the row pipeline through a bus reset.

Test mode
---------

In functional operation ``scan_mode`` and ``scan_en`` are 0. With ``scan_mode`` at 1 the reset synchronizers are bypassed, so each domain's reset follows its port, and every clock gate is enabled. With ``scan_en`` also at 1 the chains shift on their own clocks. Chains 0 to 9 hold only clk_core registers and chains 10 and 11 only clk_noc registers. The scan flops of the layout have inverting outputs, so the chains invert data between some stages.
