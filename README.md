# Gotham-RP range partitioner

The range partitioner is one block of a sort offload accelerator. It takes one 64-byte row per cycle at 1.0 GHz on an AXI4-Stream, finds each row's bucket in a 256-bucket splitter tree on a 64-bit key, and writes the row into its bucket's open 4 KB page, posting a descriptor for each closed page. A 576-bit read-return bus on a second clock passes through it from north to south. The block is one flat level on ASAP7 with nine SRAM macros, closed at SS, 0.63 V, 100 C with 5% OCV, a 4% end-of-life aging derate, and 10% on the SRAMs' typical-only arcs and setup and hold checks.

**Status: runs/061 passes the `signoff` command, with `--release` too, but the block is not signed off against every target of the specification,** because one of the project's own checks fails: 1.44 um of clock wire above the leaves lies below M6, in one M3 piece between two clk_noc leaf buffers 1.6 um apart. runs/061 is one clean `make signoff` of commit 2a7dba1 from an empty build folder: SIGNOFF PASS with 29 checks passing, the `lock` check among them, with the SRAMs' setup and hold checks derated (57.2 ps setup, 55.0 ps hold). On the same build a `signoff run --record` wrote `runs/signoff.csv` (SIGNOFF PASS, 28 checks and `record` not compared), and a `signoff run --release` after it gave SIGNOFF PASS with 29 checks, `record` among them.

![routed block of runs/061, cells by unit, filler cells left out](doc/images/runs061_routed.png)

The picture of the clock nets above the leaves by layer is `doc/images/runs061_clock_nets.png`. Both are copies, the first of the final stage's picture and the second of `make clock-picture`, on the build of runs/061.

## Targets and results

Figures from runs/061: one clean `make signoff` of commit 2a7dba1 from an empty build folder, with its own checks; the views and integration figures come from the same build. Every SRAM figure rests on a typical-only view and is an estimate.

| target | limit | runs/061 |
|---|---|---|
| row rate, any key distribution | 100% | 100% (bench `+test=workload`) |
| row latency without back-pressure | at most 18 cycles | 10 |
| setup, SS, OCV and aging | slack at least 0 | +15.9 ps, `u_tree_flops._740_` into the level 5 macro with 57.2 ps of setup (estimate); +151.0 ps at TT, +207.8 ps at FF |
| hold, every mode, SS, TT and FF | slack at least 0 | +8.4 ps (FF, into a row buffer macro with 55.0 ps of hold), +9.3 ps (SS), +16.0 ps (TT) |
| SRAM setup and hold checks (specification, Timing budgets) | 57.2 ps and 55.0 ps | 57.2 and 55.0 ps at all 9 macros, SS and FF, both modes (`check-macro-checks`) |
| transition, data and clock | 120 ps | none over (108.0 ps at SS) |
| clock pin slew at TT (sign-off) | 60 ps | 31.3 ps |
| clock-tree pin slew, every corner and mode (specification) | 70 ps | none over: 66.4 ps at SS, 55.9 ps at FF |
| port skew | 50 ps / 45.5 ps from the mean | 26.2 ps clk_core, 8.0 ps clk_noc (func at SS) |
| clock routing above the leaves | M6 and M7 only | **1.44 um below M6** in 1 piece (open) |
| static IR drop, bump feeds | 2% per rail | 1.06% VDD, 1.02% VSS |
| DRC, LVS, routing | no error | pass, pass, pass; 0 router violations |
| SLVT share | at most 28% | 0% |
| outline | 1.6 times taller than wide | 1.601 (core 123.444 x 197.640 um) |
| starting utilization | 52% | 52.0% |
| signal layers | M1 to M7 | M2 to M7, 550,328 um of wire |
| placed cells | about 50,000 | 45,048 |
| power, workload | none | 85.32 mW |
| RTL coverage | 90% lines and branches | 100% and 100% |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 |
| scan shift, four-state simulation | every chain, no unknown control output | pass (12 chains) and pass (RTL and netlist) |

## Hand-off

The views of runs/061 are built by `make final` and `make views` and read back by `make check-views`: the routed layout (GDS, DEF, database), the abstract LEF, the gate-level netlist, the extracted SPEF, the SDC of each mode written with plain numbers, and the timing models at SS (grade set-up with aging), TT and FF, each arc shifted to the flat block's time with the grade set-up. Every read-back passed: the LEF's 2,323 pins by name, edge and layer, both SDCs in a fresh session without a warning and naming every port, and the SS model within 1.0 ps of the flat block at SS at 12 ports. The grade report is runs/061-grade-report.rst (`make grade-report`), and the integration notes, `doc/integration.rst`, give the figures of runs/061 (`make integration-figures`). The block is handed off with the open own check above, which stands in `signoff/pending`.

## Closed and open

| item | state |
|---|---|
| specification, interface, integration notes, review table | written; the integration notes give pins, clock arrivals, port registers, supply and layers from runs/061 |
| RTL, bench, reference model, coverage, mutants | RTL frozen at db66234 and changed once since, with its reason, at d513b57; the bench and model stand in the lock, and `lock` passes; pass in CI and in runs/061 |
| constraints for func and shift, grade set-up | written; the typical-only macros get 10% on their arcs and on their setup and hold checks, with the aging on the late side (1.144), so their 50 ps checks are timed at 57.2 ps of setup and 55.0 ps of hold; `check-macro-checks` reads them back at every macro and fails on the grade set-up without the check derates (runs/059); `sdc`, `constrained` and `exceptions` pass |
| floorplan, power grid, placement, scan chains | closed: repeater channel for the bus, M8 and M9 mesh and M5 straps, bucket state macros on four VDD straps, chains stitched gate by gate; `placement`, `macros`, `grid` and `ir` pass |
| clock trees | ICGx4 gates or larger with a feed buffer each, balanced by delay buffers; a clk_noc trunk on M7 on the rule `clock_trunk_wide`, which the clk_core root net and the east half's net below it share; buffers and gates sized on the placement estimate after a full timing update, and a BUFx24 whose loads still read over 50 ps split in two; `clocks` passes (port skew 26.2 ps), and every clock-tree pin is within 70 ps (66.4 ps at SS, runs/061) |
| routing | 0 router violations; the clock nets above the leaves keep the guides of a route without overflow passes, widened past the strap pairs; `routing`, `drc` and `lvs` pass. Open: 1.44 um of clock wire below M6, one M3 piece between two clk_noc leaf buffers 1.6 um apart that the clock stage's separation of close pins left (runs/061) |
| ECO and patch stages | the ECO stage repairs on the extracted wires, splits slow clock leaves, adds the reset synchronizers' shift-mode hold buffers and routes the block again; three patch rounds mend slow drivers and repair setup to 14 ps and hold on each round's extracted wires; `electrical` passes (108.0 ps). The rounds do not converge by construction: each round's route can leave a path that only the next round sees, and the last round has none after it (runs/058) |
| final database, GDS, DEF, netlist, views | built by `make final` and `make views` from runs/061's final database, read back by `make check-views` |
| grade report | runs/061-grade-report.rst: slack per mode and clock with and without aging, transitions at SS, TT and FF, clock wire below M6 by layer |
| hold buffers | 3,966 in the clock stage (runs/061) |
| full sign-off run | runs/061, one clean `make signoff` of 2a7dba1 from an empty build folder beside the lock: SIGNOFF PASS, 29 checks pass; on the same build `signoff run --record` wrote `runs/signoff.csv` and `signoff run --release` gave SIGNOFF PASS (29 checks); runs/060 (f743ed8) also gave SIGNOFF PASS and missed the clock-tree pin limit at 2 pins (71.5 ps) with 15.1 um of clock wire below M6 |

Every check that has not passed stands in `signoff/pending` with its figure and cause. Open now: the clock wire below M6 (1.44 um in runs/061; ten attempts have reduced it from 119.7 um without reaching zero, and a scripted ECO on the routed database that moves one of the two close clk_noc leaf buffers apart has not been written), and the patch rounds, which do not converge by construction. The setup slack at SS fell from +25.1 ps (runs/060) to +15.9 ps (runs/061) on the same path; the cause was not traced.

## Earlier layouts

Release 1.0 (runs/042, commit fade237) timed the SRAMs' setup and hold checks at their typical views' 50 ps, without the grade set-up's 10% and aging, and is superseded by runs/061. Main's flow no longer builds it; commit fade237 does. Two patches of earlier trials stay in `runs/` and are in no build or CI: `runs/043-clock-guides-reroute.patch` applies to fade237 (`git apply`), and `runs/054-clock-wire-changes.patch` is the change from 8c97f1a to 9fda0a9, whose flow main has taken. The run records in `runs/` give each layout's figures and what was learned from it.

## RTL freeze

The RTL was frozen at commit db66234. Its synthesis gives 32,778 cells (6,816 flops) and 11,964 um2 with the macros' Liberty area (runs/022). The die is 127.818 x 204.660 um with a core of 123.498 x 197.640 um (aspect 1.600, 52.0% starting utilization). An RTL change needs a reason from a report, a review or a failing test, written in its commit message. One change has been made since: d513b57 copies the row buffer's `read_bank` register for each 128-bit slice of the read multiplexer, with the sign-off's worst setup path of runs/042 as its reason. Its synthesis gives 32,920 cells (6,819 flops) with this machine's Yosys, which gives 32,910 for db66234, and the floorplan stage then makes the core one site narrower: die 127.764 x 204.660 um, core 123.444 x 197.640 um.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/range_partitioner.toml --only lock,design,bench,coverage,mutants`, the flow through global and detailed placement with its checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), `signoff run --early` on the placed database and the floorplan and scan check, and closes with one `N passed, N failed` line. It took 6 min 0 s on this machine from a clean clone of commit 2a7dba1, with an empty HOME and a sign-off run beside it (4 passed, 0 failed).

Other targets:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `eco`, `patch`, `patch2`, `patch3`, `final` | one flow stage, each saving its database under `build/range_partitioner/<stage>/`; a stage reruns when the content of its inputs changes |
| `make views` | hand-off views from the final database: GDS, abstract LEF, netlist, SPEF, SDC and a timing model for each of SS, TT and FF |
| `make check-views`, `make views-selftest` | read-back of the views: LEF pins and obstructions against the final database, each SDC in a fresh session, the SS model against the flat block with the grade set-up (passes on runs/041's database); and each of these on good and faulty inputs |
| `make integration-figures` | the layout figures of the integration notes from the final database: pins by interface, edge and layer, the clock port nets, the insertion delay at SS, TT and FF (each corner in a session of its own) and the port registers' spread at SS |
| `make own-checks` | the project's own checks on the final database: SLVT share, clock-pin slew at every corner and mode, the setup and hold times at the macros' inputs at SS and FF in both modes (57.2 and 55.0 ps), clock wire below M6, grade report, four-state and scan shift simulations |
| `make signoff` | the whole flow from a clean checkout to GDS, the `signoff` command and the own checks |
| `make -f flow/checks.mk check-selftest` | each own check on a good and a bad input |

`build/` is a working folder and is never committed. The flow runs OpenROAD at a fixed 8 threads (`flow/setup.tcl`), so that runs repeat.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only its `SIGNOFF PASS` counts as signed off. It also uses Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, `jq` and the ASAP7 platform under `$FLOW_HOME`.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | structure, pipeline, floorplan, clocks, resets, power, budgets |
| `doc/interface.rst` | ports, formats, ordering, back-pressure, resets, test mode |
| `doc/integration.rst` | views, start-up, clocks and supplies for chip integration |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `doc/verification.rst` | bench runs, coverage and surviving mutants |
| `runs/` | run table, sign-off records and the records of the runs that decided something |
