Clean rebuild of the release 1.1 candidate: runs/046's layout from one make
============================================================================

runs/046 came from one ``make signoff`` up to the ECO stage and a second make of the patch to sign-off stages
after a fix (bf85765). This run is one ``make signoff`` of commit 972a1f2, whose flow is bf85765's (the commits
between change only records and the README), in a fresh clone beside the lock folder, with ``build/`` a link to
an empty folder under /var/cache, from the synthesis to the sign-off without a stop, at the flow's 8 threads.
Two other flow runs shared the machine for most of it, so its stage times are longer than runs/046's.

Result: **SIGNOFF PASS**, 29 checks pass, ``lock`` among them (not applicable: frozen, antenna, rebuilt,
levels, faults). The own checks pass but the clock wire below M6 (33.297 um in 22 pieces beside pins), so
``make signoff`` ends with an error, as in runs/042 and runs/046. Every figure equals runs/046's.

Machine: AMD EPYC (AVX2, no AVX-512), 15 cores, 47 GB; OpenROAD 26Q2, Yosys 0.69+post, KLayout 0.30.8,
signoff 1.6d (``build/range_partitioner/machine.txt``).

Repeatability
-------------

The layout is runs/046's, compared stage by stage with runs/046's build on the same machine:

- synthesis netlist, floorplan, grid, placement and clock stage databases: the same sha256 (a0e50116a499a521,
  2bc73c00086dab64, 11b0a34a0011f0f2, bbca132bd0d3ed82, 5a0486129ddf0036);
- route stage: the same route guides, global-route report and log (times and memory aside); the database files
  differ in their bytes, and the DEF written from each is the same but for its date line;
- ECO stage: the same summary, the same extracted SPEF but for its date, the same DEF but for its date;
- final: the same DEF but for its date, the same netlist, and the same GDS once its library and structure date
  records are left out (7,431,378 records each).

So the flow repeats on this machine from the synthesis to the GDS, when the route stage, too, runs at 8 threads.
A database file's hash is no measure of this from the route stage on; the records from runs/047 on compare DEF,
netlist and GDS without their dates instead.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak memory
   * - synth, floorplan, pdn, place
     - 24, 7, 49, 171 s
     - 1.8 GB
   * - cts
     - 225 s
     - 1.4 GB
   * - route
     - 2,781 s
     - 12.3 GB
   * - eco
     - 2,184 s
     - 12.7 GB
   * - patch, patch2, patch3
     - 754, 665, 150 s
     - 14.0 GB
   * - final
     - 61 s
     - 0.8 GB
   * - whole ``make signoff``
     - 8,536 s (2 h 22 min)
     - 14.0 GB

Figures
-------

The same as runs/046 (record and grade report there): setup +18.5 ps at SS with aging (clk_noc,
``noc_rd_in[199]`` to ``u_noc_stage1._198_/D``), hold +5.3 ps at FF, +5.9 ps at SS, +9.1 ps at TT; worst data
transition 115.9 ps at SS (``place13401/A``); worst clock-tree pin 60.5 ps at SS and 52.3 ps at FF
(``clock_delay20788/A``), 26.9 ps at TT; port skew 33.9 ps on clk_core and 4.2 ps on clk_noc; static drop 1.206%
on VDD and 0.929% on VSS; 84.84 mW; 542,061 um of wire; 44,645 placed cells; clock wire below M6 33.297 um.

This closes the point that runs/046 left open, that its database did not come from one make. It does not
change the comparison with release 1.0, which stands (runs/046).
