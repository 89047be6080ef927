Release 1.1 candidate: sign-off run of bf85765, not released
===========================================================

``make signoff`` of commit 6f25490 ran in a fresh clone beside the lock folder, with ``build/`` a link to an
empty folder under /var/cache, from the synthesis to the sign-off without a stop (8 threads). The sign-off
found one hold miss of 0.3 fs at SS, which the patch stage had read as +7.2 ps. Commit bf85765 changes only
the patch stage (the SDC is read again on the extracted wires), and ``make signoff`` of bf85765 in the same
build reran the stages from the patch stage on, reusing the stages up to the ECO stage, whose inputs are the
same by content. So the release's database comes from one clean run up to the ECO stage and a second make for
the patch, final and sign-off stages. The stages up to the clock stage of a separate rebuild of the same
flow on this machine hashed the same (runs/044's fix).

Result: **SIGNOFF PASS**, 29 checks pass, ``lock`` among them (not applicable: frozen, antenna, rebuilt, levels,
faults). Of the project's own checks every one passes but the clock wire below M6, 33.3 um (119.7 um in
release 1.0), which stays pending. Setup at SS with aging rises from +11.7 to +18.5 ps, and hold at FF from
+4.5 to +5.3 ps, but five figures are worse than release 1.0's, each within its limit (table below). A release
1.1 is made only if it is no worse than release 1.0 in every figure, so this build is not released: no
``--record`` or ``--release`` run, no views and no integration figures were made on it, and
``runs/signoff.csv`` stays release 1.0's.

Machine: AMD EPYC (AVX2, no AVX-512), 15 cores, 47 GB; OpenROAD 26Q2, Yosys 0.69+post, KLayout 0.30.8,
signoff 1.6d (``build/range_partitioner/machine.txt``).

What changed from release 1.0
-----------------------------

- RTL (d513b57): the row buffer's ``read_bank`` register is copied for each 128-bit slice of the read
  multiplexer. It was runs/042's worst setup path, through six placement buffers of long wire.
- Clock stage (afd9843, 6f25490): mirroring runs in a child process, so the stage repeats (runs/044); leaves
  whose registers lie more than 40 um apart are split among copies of their leaf buffer; each gate's feed
  buffer and delay buffers stand in one line clear of the supply strap pairs; other tree cells move off the
  strap pairs (runs/045).
- Routing (6f25490): runs/043's clock guides, the nets that feed clock gates guided as clock nets, one round
  of routing the counted clock nets again in the route stage and in the ECO stage, and the ECO stage keeps
  the route stage's wires on every clock net above the leaves that its repairs left alone.
- Patch stage (bf85765): the SDC is read again on the extracted wires, so that the port budgets count from
  the same reference register as in sign-off.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - peak memory
     - notes
   * - synth, floorplan, pdn, place
     - 30, 10, 56, 133 s
     - 1.8 GB
     - 32,920 cells, 6,819 flops; die 127.764 x 204.660 um (one site narrower than 1.0)
   * - cts
     - 208 s
     - 1.4 GB
     - 20 leaf buffer copies, 182 delay buffers, 398 tree cells under strap pairs of which 118 stay; worst
       clock pin 53.3 ps on the placement estimate, none over 70 ps
   * - route
     - 2,478 s
     - 12.4 GB
     - setup +19.58 ps, hold +3.71 ps at global route after repair (runs/042: -24.92 and -86.27 ps); 0
       violations; clock wire below M6 85.8 um before the reroute round, 44.5 um after
   * - eco
     - 2,391 s
     - 12.9 GB
     - routed, before repairs: setup +22.89 ps, hold -0.72 ps (runs/042: -11.17 and -56.32 ps); no clock
       leaf split (runs/042: 5 leaf buffers); 95 slew buffers, 19 hold buffers (runs/042: 207 and 65); 518
       clock nets keep their wires; clock wire below M6 48.3 um, 33.3 um after its round
   * - patch, patch2, patch3 (first make)
     - 943, 750, 118 s
     - 13.7 GB
     - 71 and 4 cells; sign-off then missed hold at SS by 0.3 fs (below)
   * - patch, patch2, patch3 (second make)
     - 961, 764, 130 s
     - 14.2 GB
     - 76 and 4 cells, 5 hold buffers in the first round; hold +1.86 ps in the first round's own reading
       after the SDC is read on the wires, +5.32 ps in the second's
   * - final
     - 59 s
     - 0.8 GB
     -

Stage hashes (sha256, first 16 digits): synth netlist a0e50116a499a521, floorplan 2bc73c00086dab64, pdn
11b0a34a0011f0f2, place bbca132bd0d3ed82, cts 5a0486129ddf0036, route 43628385701f2ee3, eco
677a8974932dfb9b; second make: patch 313d5ec635f4149f, patch2 34848ce91fbe3a94, patch3 and final
d07e8a8ac655398b, GDS 4016f7e6f2ba5b61.

The hold miss of the first make
-------------------------------

The sign-off of 6f25490 passed every check but ``slack``: hold at SS in both modes, ``s_row_tdata[282]`` to
``u_ingress._116_/D``, -0.000285 ns, one endpoint of 15,133. Setup was +18.6 ps at SS (on
``noc_rd_in[199]`` to ``u_noc_stage1._198_``) and hold +4.0 ps at FF, on the same row input.

The port budgets count from the clock arrival at a reference register, which the SDC picks when it is read:
the register whose arrival lies nearest the mean. The patch stage read the SDC before the extracted wires, so
it picked ``u_tree_flops._1453_`` and read the path at +7.23 ps. In the same session, the SDC read again on the
wires picked another register and read -1.55 ps. The sign-off, with one corner loaded, picked
``u_tree_flops._1938_`` and read -0.0003 ns. The patch stage now reads the SDC again on the wires, and its hold
repair found 5 endpoints under its 5 ps margin in the second make.

Worst path, before and after
----------------------------

Timed on the final databases with the project's timing session (func, SS, the grade set-up with aging), each
with its sign-off SPEF.

.. list-table::
   :header-rows: 1

   * - path
     - release 1.0 (runs/042)
     - candidate (runs/046)
   * - worst setup path
     - +11.7 ps, ``u_row_buffer._11_`` (``read_bank``) to ``u_egress._1093_/D``; launch clock 423.3 ps, of it
       52.9 ps in the ECO stage's leaf split ``clock_split25991``; capture 320.6 ps; six placement buffers
       on the select, about 340 ps
     - +18.5 ps, ``noc_rd_in[199]`` to ``u_noc_stage1._198_/D`` (clk_noc): input delay 500 ps from the reference
       register's clock at 206.8 ps, capture clock 171.0 ps after its edge; its largest stage is the hold
       buffer ``hold21770`` (HB4xp67, 109.0 ps) that the clock stage's hold repair put on the input
   * - worst setup path of clk_core
     - the one above
     - +35.6 ps, to ``u_buffer_manager._374_/D``
   * - to ``u_egress._1093_/D``
     - +11.7 ps
     - +181.4 ps, now from ``m_wr_ready``
   * - from the ``read_bank`` copies (``u_row_buffer._8_``, ``_7_``, ``_6_``, ``_3_``)
     - one register, +11.7 ps
     - +294.3, +186.3, +444.6 and +400.7 ps
   * - clk_core register clock pins, late arrival
     - 375.0 to 426.4 ps (51.4 ps)
     - 361.9 to 431.9 ps (70.0 ps)

The select's six buffers are gone, and no leaf was split after routing. The spread of the clk_core registers'
arrivals grew by 18.6 ps: the copies of wide leaves and the tree cells moved off the strap pairs were not
balanced again, and this was not traced further.

Clock wire below M6
-------------------

.. list-table::
   :header-rows: 1

   * - point of the flow
     - release 1.0 (runs/042)
     - candidate (runs/046)
   * - clock nets routed alone on the clock-stage database
     - 242.4 um (runs/043)
     - 37.6 um (runs/045, trial 5, the same flow)
   * - route stage, after detailed route
     - 120.2 um
     - 85.8 um on 47 nets
   * - route stage, after its reroute round
     -
     - 44.5 um on 29 nets (0 router violations)
   * - ECO stage, after its route / after its round
     -
     - 48.3 / 33.3 um
   * - final database, ``make clock-layer-pieces``
     - 119.7 um: 52 pin pieces 90.9 um, 11 under straps 23.7 um, 2 other 5.1 um
     - 33.3 um: 22 pin pieces 1.0 to 2.8 um (M3 25.1, M5 4.6, M2 2.2, M4 1.4 um), none under a strap

What remains are steps beside pins: 11 of the 22 on the nets of delay lines and gate feeds, and the rest at
tree buffers. The longest is 2.8 um of M3 from ``delaybuf_28_clk_core/A``.

Checks
------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (runs/042)
     - candidate (runs/046)
   * - setup, SS with aging / without
     - +11.7 / +48.8 ps
     - +18.5 / +35.5 ps
   * - hold, FF / SS / TT
     - +4.5 / +6.1 / +5.4 ps
     - +5.3 / **+5.9** / +9.1 ps
   * - worst data transition, SS
     - 107.9 ps
     - **115.9 ps** (``place13401/A``)
   * - clock-tree pin slew (own), SS / FF
     - 57.9 / 49.1 ps
     - **60.5 / 52.3 ps** (``clock_delay20788/A``)
   * - clock pin slew at TT (sign-off)
     - 44.5 ps
     - 26.9 ps
   * - port skew, clk_core / clk_noc
     - 32.2 / 5.1 ps
     - **33.9** / 4.2 ps
   * - static drop, VDD / VSS
     - 1.10 / 1.03%
     - **1.21** / 0.93% (at ``u_buffer_manager.u_state_odd``)
   * - power, workload
     - 85.3 mW
     - 84.8 mW
   * - wire, placed cells
     - 550,046 um, 44,905
     - 542,060 um, 44,645
   * - hold buffers of the clock stage / ECO stage
     - 3,739 / 65
     - 3,836 / 19

Figures in bold are worse than release 1.0's. The own checks: SLVT share 0%, clock-tree pin slew within 70 ps
at SS and FF in both modes, and the clock-layer check fails at 33.297 um; the four-state simulations of RTL and netlist pass (306 clk_core and 337 clk_noc cycles), and the scan shift passes
through the 12 chains of 6,819 flops. The second make took 3,535 s from the patch stage to the own checks (14.2
GB), and ended with make's status 2 from the clock-layer check alone. The grade report is
runs/046-grade-report.rst, and the pictures of the candidate are ``doc/images/candidate_routed.png`` (the final
stage's picture) and ``doc/images/candidate_clock_nets.png`` (``make clock-picture``).

Not run
-------

- ``--record``, ``--release``, ``make views``, ``make check-views`` and ``make integration-figures`` on this
  build: it is not released.
- A clean run of bf85765 from an empty folder: its patch, final and sign-off stages ran in the build of
  6f25490, whose stages up to the ECO stage have the same inputs.
- The cause of the five worse figures, but one: the worst clock-tree pin, ``clock_delay20788/A`` (60.5 ps
  at SS), is one of eight delay buffers that the balance put at the heads of the free tree's leaves (the
  leaf copies among them), all on the net of ``clkbuf_0_clk_core_regs`` (BUFx24), which now runs from
  x 22 to 113 um. The delay lines stand beside the leaf buffers, so the net above them spans the block. The
  larger spread of the clk_core arrivals, the port skew and the drop at ``u_buffer_manager.u_state_odd``
  were read, not traced.
- A repeat of the route and ECO stages: repeatability was shown up to the clock stage only.
