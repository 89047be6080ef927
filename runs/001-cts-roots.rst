Clock tree roots
================

The first tree put a buffer beside each clock port and named the buffers' nets and the clock gates' outputs to
the tree builder with ``-clk_nets``, so that the long first wire of each clock is driven by a cell.

::

    [WARNING CTS-0105] Net "clk_core_port21745" already has clock buffer clk_core_port_buffer21747. Skipping...
    net clonenet_1_clk_noc_port21746 iterms 577
      driver clone_1_clk_noc_port_buffer21748 BUFx16f_ASAP7_75t_L
    worst CLK slew 346.1 at u_noc_stage2._509_/CLK, over 70: 615

The builder skips any net that holds one of its own buffer masters, the port buffer included. With a port
buffer of another size it built the clk_noc net, but first cloned the port buffer for the far bus strip and left
the clone's net (577 flops of the second stage) without a tree, because it was not in the list of nets.

Fix: no port buffers and no net list. The builder starts at the ports and ``-repair_clock_nets`` buffers the
long wire from the north port (three BUFx6f in a column). The clk_noc root slew that an earlier tree showed
(232 ps) is gone.

.. list-table::
   :header-rows: 1

   * - tree
     - clock pins over 70 ps
     - worst clock pin slew
   * - port buffers, ``-clk_nets``
     - 615
     - 346 ps
   * - from the ports, ``-repair_clock_nets``
     - 36
     - 137 ps
