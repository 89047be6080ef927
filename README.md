# Gotham-RP range partitioner

The range partitioner is one block of a sort offload accelerator. It takes one 64-byte row per cycle at 1.0 GHz on an AXI4-Stream, finds each row's bucket in a 256-bucket splitter tree on a 64-bit key, and writes the row into its bucket's open 4 KB page, posting a descriptor for each closed page. A 576-bit read-return bus on a second clock passes through it from north to south. The block is one flat level on ASAP7 with nine SRAM macros, closed at SS, 0.63 V, 100 C with 5% OCV and a 4% end-of-life aging derate.

**Status: not signed off.** The last complete sign-off run is runs/030: `make signoff` from a clean clone of commit 181caf9, run end to end without a change to the clone, SIGNOFF FAIL with 27 checks passing. `electrical` is open with 2 pins over the 120 ps transition limit at SS, both on one net (`buffered_row[36]`, 137.7 ps at its load), and `drc` fails on 2 markers of M6.W.3 at the ends of a clk_noc trunk wire: the trunk's non-default rule of double width gives wires 64 nm wide, an even multiple of the minimum width, which the deck forbids. Of the project's own checks, the SLVT share, the four-state checks of RTL and netlist and the scan shift simulation pass; the clock-tree pin slew fails on the 2 clk_noc turn buffers (73.7 ps against 70 ps; 126.6 ps in runs/028) and the clock wire below M6 on 203.8 um, 90.0 um of it the trunk's root run, which the route stage had laid on M7 and the ECO stage's reroute of the whole block laid on M5. Setup is +17.1 ps at SS with aging (runs/028: +2.5 ps) and hold +5.0 ps. The grade report of that database is runs/030-grade-report.rst. Release 1.0 is not made, since the block is not signed off; no release run was made from runs/030. The head's flow (commits 049564b and 771fc6d after runs/030's 181caf9) adds a fix for each open class, none yet run end to end (see "Closed and open"). A trial on runs/030's databases with two of them, a BUFx6f beside the slow driver and the trunk at three times the minimum width, passes every sign-off check on the design and the clock-tree pin slew (worst 65.6 ps), while the clock wire below M6 stays open at 214.4 um (runs/032); it is a trial by hand on runs/030's third patch round, not a clean run, and no release can be made from it. The ECO stage with the trunk's wires kept, tried on runs/030's route database, kept the root's and north runs on M7 but laid the south run on M5 again (runs/032).

![routed block, cells by unit, filler cells left out](doc/images/routed.png)

## Targets and results

Every SRAM figure rests on a typical-only view and is an estimate.

| target | limit | runs/030 (final database, commit 181caf9) | runs/028 |
|---|---|---|---|
| row rate, any key distribution | 100% | 100% (bench `+test=workload`) | 100% |
| row latency without back-pressure | at most 18 cycles | 10 | 10 |
| setup, SS, OCV and aging | slack at least 0 | +17.1 ps (+34.4 ps without aging) | +2.5 ps |
| hold, every mode, SS, TT and FF | slack at least 0 | +5.0 ps (FF), +13.9 ps (SS) | +6.4 ps (FF), +9.7 ps (SS) |
| transition, data and clock | 120 ps | **2 pins over at SS** (137.7 ps at `place12934/A`, one net), none at TT and FF | 6 pins over at SS (193.2 ps), 4 at TT, 3 at FF |
| clock pin slew at TT (sign-off) | 60 ps | 44.1 ps | 41.9 ps |
| clock-tree pin slew, every corner and mode (specification) | 70 ps | **2 pins over at SS and FF** (the clk_noc turn buffers, 73.7 ps) | 2 pins over (126.6 ps) |
| port skew | 50 ps / 45.5 ps from the mean | 33.5 ps (sign-off's figure; func at SS: 23.6 ps clk_core, 4.0 ps clk_noc) | 28.7 ps |
| clock routing above the leaves | M6 and M7 only | **203.8 um below M6** (90.0 um of it the clk_noc root's run) | 227.9 um below M6 |
| static IR drop, bump feeds | 2% per rail | 1.10% | 1.10% |
| DRC, LVS, routing | no error | **DRC 2 markers (M6.W.3, the trunk's double width)**; LVS pass; 0 router violations | pass, pass, 0 |
| SLVT share | at most 28% | 0% | 0% |
| outline | 1.6 times taller than wide | 1.600 (core 123.498 x 197.640 um) | 1.600 |
| starting utilization | 52% | 52.0% (58.6% final) | 52.0% (58.5% final) |
| signal layers | M1 to M7 | M2 to M7, 545,351 um of wire | M2 to M7, 544,137 um |
| placed cells | about 50,000 | 44,560 (sign-off's count) | 44,510 |
| power, workload | none | 84.9 mW | 84.8 mW |
| RTL coverage | 90% lines and branches | 100% and 100% | 100% and 100% |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 | the same |
| scan shift, four-state simulation | every chain, no unknown control output | pass (12 chains) and pass | pass and pass |

## Closed and open

| item | state |
|---|---|
| specification, interface, integration notes, review table | written; the repeater channel has its own review rows (R10, T1 to T4); the specification's floorplan and cell figures follow the synthesis of the frozen RTL, and the integration notes give pins, budgets, resets, supply and views from runs/022, with the clock arrivals of runs/030 |
| RTL, bench, reference model, coverage, mutants | frozen at db66234; pass in CI and in the full sign-off run |
| constraints for func and shift, grade set-up | written; `sdc`, `constrained` and `exceptions` pass |
| floorplan, power grid, placement, scan chains | closed: repeater channel for the bus, M8 and M9 mesh at 4.0 um and M5 straps at 2.7 um (runs/017), chains stitched gate by gate; `placement`, `macros`, `grid` and `ir` pass |
| clock trees | ICGx4 gates with a feed buffer each, gate groups balanced by delay buffers, row input registers 45 ps early and fed from the root beside the pin, hold repair with HB4xp67 (runs/012, runs/016, runs/025); a clk_noc trunk from the pin through the repeater channel to a feed and four branches in each strip, its root, feeds and branches four rows inside the strips and its three runs in columns of their own between the M7 straps (runs/029; strips 0.3 ps apart in the clock stage's estimate); `clocks` passes (runs/030). Open: the root's run went to M5 in the ECO stage's reroute (turn inputs 73.7 ps against 70 ps), and the double width breaks M6.W.3 and M7.W.3 at wire ends (runs/030). In the head, not yet run end to end: the ECO keeps the trunk's route-stage wires, and the trunk's width is three times the minimum (commit 771fc6d; the width tried in runs/032: no DRC marker, turn inputs within 70 ps) |
| routing | no M5 adjustment over the row buffer (runs/027); the clock nets above the leaves keep the guides of a route without overflow passes (runs/025), widened by one cell on each side (runs/028). Route stage 0 violations after 8 iterations in 47 min (runs/030). Open: 203.8 um of clock wire below M6 (runs/030). In the head, not yet run end to end: M7 guides two cells wider, which cut the route stage's clock wire under the M7 straps from 68.0 to 15.6 um (runs/031, commit 049564b) |
| ECO and patch stages | the ECO stage extracts in its own session, repairs (the bus nets freed for the slew repair, no buffer weaker than BUFx6f), splits slow clock leaves, adds the reset synchronizers' shift-mode hold buffers and routes the block again; the patch stage runs three rounds, each repairing on the extracted wires of the round before and routing only the touched nets, and a round with nothing to repair keeps its wires (runs/029, runs/030: 37 pins over 120 ps after the ECO's route, 2 after the patch). Open: one net whose driver repair_design does not see as slow (runs/030). In the head, not yet run end to end: a BUFx6f beside such a driver (commit 771fc6d, tried in runs/032) |
| final database, GDS, DEF, netlist, views | built by `make final` and `make views`; the views were last built and read back on the final database of runs/028 (LEF pins by name, edge and layer; both SDCs in a fresh session; the SS model within 1.2 ps of the flat block at SS with the grade set-up). Not built from runs/030 |
| grade report | `make grade-report`: slack per mode and clock with and without aging (setup at SS, hold at SS and FF), transitions at SS, TT and FF against 120 and 70 ps, clock wire below M6 by layer and the picture of the clock nets above the leaves (`doc/images/clock_nets.png`). From the final database of runs/030: runs/030-grade-report.rst and the picture |
| hold buffers | classified on the final database of runs/022 (runs/024): 3,499 in all, 1,855 on scan shift paths inside one clock gate, 609 on the row inputs, 1,211 within 20 um of the west edge; 3,739 from the clock stage of runs/030, not reduced |
| full sign-off run | runs/030: SIGNOFF FAIL, 27 checks pass, `drc` failed and `electrical` open; `runs/signoff.csv` holds its figures (`signoff run --record` on its database). Release 1.0 is not made |

Every check that has not passed stands in `signoff/pending` with its figure and cause.

## RTL freeze

The RTL is frozen at commit db66234, the last commit that changed `rtl/` or `tb/`. Its synthesis gives 32,778 cells (6,816 flops) and 11,964 um2 with the macros' Liberty area. The die is 127.818 x 204.660 um with a core of 123.498 x 197.640 um (aspect 1.600, 52.0% starting utilization). From here on an RTL change needs a reason from a report, a review or a failing test, written in its commit message.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/range_partitioner.toml --only lock,design,bench,coverage,mutants`, the flow through global and detailed placement with its checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), `signoff run --early` on the placed database and the floorplan and scan check, and closes with one `N passed, N failed` line. It took 11 min 14 s on this machine from a clean clone of commit 8b0fdeb, with an empty HOME and a route trial running beside it (4 passed, 0 failed); 9 min 35 s for commit 181caf9 alone.

Other targets:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `eco`, `patch`, `patch2`, `patch3`, `final` | one flow stage, each saving its database under `build/range_partitioner/<stage>/`; a stage reruns when the content of its inputs changes |
| `make views` | hand-off views from the final database: GDS, abstract LEF, netlist, SPEF, SDC and a timing model for each of SS, TT and FF |
| `make check-views`, `make views-selftest` | read-back of the views: LEF pins and obstructions against the final database, each SDC in a fresh session, the SS model against the flat block with the grade set-up (passes, runs/023); and each of these on good and faulty inputs |
| `make own-checks` | the project's own checks on the final database: SLVT share, clock-pin slew at every corner and mode, clock wire below M6, grade report, four-state and scan shift simulations |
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
