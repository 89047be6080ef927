Scan enable in timing repair
============================

The placed database releases ``scan_en`` and ``scan_mode`` from their case analysis for repair, and the clock
stage first did the same. Timing repair then started from a setup slack of -3.5 ns.

::

    Startpoint: scan_en (input port clocked by clk_core)
    Endpoint: u_noc_stage1._560_ (rising edge-triggered flip-flop clocked by clk_noc)
         6    8.3   19.6   33.6 10801.1 v wire6426/Y (BUFx6f_ASAP7_75t_L)
        14   16.2   24.3   41.2 10842.3 v load_slew6424/Y (BUFx12_ASAP7_75t_L)
      ... 75 buffers in series ...
                                -3490.2   slack (VIOLATED)

The placement's electrical repair buffered the enable as one chain of 75 buffers, 2.8 ns long. That meets the
10 ns shift mode (4 ns input budget), where the enable is timed, but not the functional 1 ns clock, where the
SDC holds it at 0. Released, it made every scan enable pin a setup endpoint.

Fix: the clock and route stages keep the functional case analysis for timing repair. Electrical repair alone
runs with the test inputs released, so ``scan_mode`` gets buffers to the clock gates (its SE pins had 196 ps of
slew). The scan inputs' setup and hold checks stay active under the functional case analysis (1,677 SI pins
with negative hold slack before repair), so shift paths are still repaired for hold.

Not done: the enable chain itself is left as placement built it. A tree would cut its 2.8 ns, which only the
shift mode sees.
