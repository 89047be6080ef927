SRAM clocks
===========

The tree builder puts the SRAMs on a tree of their own, so their clock pins are taken off the clock before the
tree is built and joined to it afterwards, each through a BUFx4 of its own placed beside the pin.

First attempt: each buffer fed from the nearest leaf net of the ungated register tree. The SRAMs were then
clocked at about 500 ps, after most registers (290 to 480 ps), and every SRAM input missed hold.

::

    u_level5.u_sram.u_macro    clk   arr 500.8
    Startpoint: u_tree_flops._1000_   clock network delay 288.7
    Endpoint: u_level5.u_sram.u_macro/wd_in[58]   clock network delay 500.8, library hold time 50.0
                                -173.2   slack (VIOLATED)
    [INFO RSZ-0046] Found 8212 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 9774 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Fix: each SRAM buffer is fed from the nearest net of the tree that clocks the clock gates (arrival 185 to
320 ps). The SRAMs now arrive at 330 to 390 ps, ahead of the gated registers, which gives their inputs the hold
margin that the macros ask for (50 ps) and their read paths more time. The feeding nets drive only clock gates
and the SRAM buffers, so they stay above the leaves and route on M6 and M7.

.. list-table::
   :header-rows: 1

   * - SRAM clock source
     - SRAM clock arrival
     - worst hold before repair
     - hold endpoints
     - hold buffers
     - result
   * - register-tree leaf
     - 459 to 512 ps
     - -173 ps
     - 8,212
     - 9,774
     - repair stopped
   * - clock-gate tree
     - 329 to 389 ps
     - -89 ps
     - 4,314
     - 9,862
     - hold met

Open: the hold buffer count is still high. Most of it comes from the spread of the register latencies
(260 to 430 ps), which the clock gates' subtrees leave unbalanced, and from the scan paths between neighbouring
flops of different gates. The SRAM taps were chosen by distance, not by each macro's setup room.
