Hold buffers from the kit's hold cells
======================================

The detailed route of runs/014 stalled at the ingress west edge, where the row inputs' hold buffers crowd. The
repair had only BUFx2 for them: the flow's list of barred cells takes every ``xp`` cell, the kit's hold
buffers HB1xp67 to HB4xp67 among them. From the FF Liberty (LVT, rise, first table entries), BUFx2 gives about
11 ps and HB4xp67 about 29 ps, on 0.270 and 0.378 um of width.

The clock stage of the head's flow (commit 656c518) was run again on its own placement database with the hold
cells free for the hold repair only, on 4 threads, and its buffers counted by master and by 20 um column of
the core:

.. list-table::
   :header-rows: 1

   * - figure
     - BUFx2 only (flow at 656c518)
     - hold cells free
   * - hold endpoints before repair
     - 3,323
     - 3,323
   * - hold buffers
     - 5,645 (all BUFx2)
     - 3,371 (3,363 HB4xp67, 8 BUFx2)
   * - hold buffers in x 0 to 20 um
     - 2,598
     - 1,146
   * - setup / hold WNS after repair (SS, FF)
     - +19.3 / +13.6 ps
     - +24.5 / +13.6 ps
   * - worst data slew
     - 141 ps (u_noc_stage1)
     - 124 ps (u_noc_stage1)

In the row input path read at FF (``s_row_tdata[5]`` to ``u_ingress._393_``, BUFx2 only), five buffers of 11
to 14 ps each cover the 22 ps by which the late-derated capture clock follows the port's early reference, the
10 ps of uncertainty, the register's 4.6 ps of hold time and the 15 ps margin; HB4xp67 covers the same with
two.

The flow's clock stage and the ECO stage now free the hold cells for hold repair only and bar them again after
it (commit following this record). Setup and electrical repairs still see the flow's list.
