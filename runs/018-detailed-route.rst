Detailed route with hold cells
==============================

The route stage of commit e73522e (the grid of runs/014, hold repair with HB4xp67 from runs/016) ran on 8
threads from the clock stage's database. Global route ended without overflow at 597,795 um (628,998 um with
BUFx2 hold buffers, runs/014). Before repair it read +23.2 ps setup and -10.8 ps hold, and after the
electrical repair (84 buffers in 51 nets) and the setup repair +13.4 ps and +2.8 ps.

The detailed router converged where runs/014 had stalled:

.. list-table::
   :header-rows: 1

   * - iteration
     - runs/014 (BUFx2 hold buffers)
     - this run
     - this run's iteration time
   * - 0
     - 20,748
     - 12,874
     - 9 min 30 s
   * - 1
     - 8,495
     - 1,950
     - 9 min 31 s
   * - 2
     - not listed
     - 1,425
     - 5 min 8 s
   * - 3
     - 4,433
     - 93
     - 1 min 41 s
   * - 8
     - not listed
     - 0
     - 20 s

The route stage took 32 min 29 s (detailed route 27 min 47 s, 10.7 GB at its peak) and left 0 router
violations, 522,531 um of signal wire and 457,906 vias.

Read on the routed wires (OpenRCX, the ECO stage's first report), SS and FF in the functional mode with the
derates: setup +30.2 ps, hold +4.7 ps, no negative total. 79 nets were over the 120 ps transition limit, the
worst at 152.7 ps (``place14603/A``), most of them long nets at the ingress and egress and the bus repeaters'
inputs.

The ECO stage then repaired them (102 buffers in 79 nets, one hold buffer) and took the wires off the 185
touched nets. Its detailed route reported 701,814 violations at 30% of iteration 0 and 1,551,156 at 90%, and
was stopped. The same database routed again unchanged reported none through half of iteration 0, so the
repair steps and not the router's restart cause the violations; runs/019 follows that up.

The route stage's electrical repair now works to a 25% slew margin, so that the routed nets meet the limit
without an ECO round. This run's database is not carried further, since the power grid changed (runs/017).
