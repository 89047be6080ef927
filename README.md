# Gotham-RP range partitioner

The range partitioner is one block of a sort offload accelerator. It takes one 64-byte row per cycle at 1.0 GHz on an AXI4-Stream, finds each row's bucket in a 256-bucket splitter tree on a 64-bit key, and writes the row into its bucket's open 4 KB page, posting a descriptor for each closed page. A 576-bit read-return bus on a second clock passes through it from north to south. The block is one flat level on ASAP7 with nine SRAM macros, closed at SS, 0.63 V, 100 C with 5% OCV and a 4% end-of-life aging derate.

**Status: release 1.0 stands. The `signoff` command passes on it, but the block is not signed off against every target of the specification,** because one of the project's own checks stays open (clock wire below M6, below). Release 1.0 is runs/042, one clean `make signoff` of commit fade237 from an empty build folder: SIGNOFF PASS with 28 checks passing, and `signoff run --release` on the same build gives SIGNOFF PASS (28 passed) after the `--record` run.

The flow on main (0cc6d5b's flow files, with the clock stage's script written into two procs in 71fbd22, which gives the same clock-stage database) builds runs/058, one clean `make signoff` from an empty build folder beside the lock: SIGNOFF PASS with 29 checks passing, the `lock` check among them, and every own check passing but the clock wire below M6, which is 6.1 um in 4 pieces of 1.0 to 2.3 um beside clock pins, the lowest figure of any run that passes sign-off (runs/046 and runs/047: 33.3 um; release 1.0: 119.7 um). Against release 1.0 it is better in setup at every corner (+19.7 ps at SS with aging against +11.7 ps, +163.9 ps at TT, +218.7 ps at FF), in hold at every corner (+7.2 ps at FF, +14.1 at SS, +15.5 at TT), in the clock pin slew at TT (28.1 ps) and in the static drop (1.058% VDD, 1.025% VSS). It is worse in four figures, each inside its limit: port skew, 45.6 and 6.5 ps against 32.2 and 5.1 ps (limits 50 and 45.5 ps), the worst data transition, 109.1 against 107.9 ps (limit 120 ps), the worst clock-tree pin, 63.9 ps at SS and 61.6 ps at FF against 57.9 and 49.1 ps (limit 70 ps), and the workload's power, 85.84 against 85.26 mW. The clock wire below M6 is not at zero and the run is not better than release 1.0 in every figure, so no release 1.1 is made, and the hand-off views, the `--record` and `--release` runs and the integration figures were not made for runs/058. A second clean run beside it, of 3d23fa0, whose rounds that route the counted clock nets again leave the trunk rule's nets alone, also passes sign-off, with 17.8 um below M6 (runs/058).

The flow of runs/058 builds on runs/054's (close clock pins taken apart in the clock stage, M7 clock guides to strap-free columns, clock cells held in the route stage; runs/052 to runs/054) and takes each of runs/054's and runs/055's misses at its cause: the free registers' tree top net back at the default width (on the trunk rule its pin stacks gave 8.3 of runs/054's 9.3 um), a BUFx12f halfway to the slow loads of a net behind a strong driver (runs/054 and runs/055 failed `electrical` on such nets), setup repaired to 15 ps in the ECO stage and 14 ps in each patch round with hold buffers not taking setup under 12 ps (runs/054 and runs/055 signed off at +9.1 and -1.4 ps at SS), the east half's net below the clk_core root on the trunk rule (its far leaf, 86 um from its BUFx24, read 74.4 ps at SS at the default width in runs/056), and an ECO step that swaps the row input line's delay cells for RVT while the row input registers stand more than 35 ps ahead of the routed mean (runs/056 failed port skew at 52.4 ps; in runs/058 they stood 29.3 ps ahead and none was swapped). Tried and not kept: both halves' nets on the rule, where the west one stepped below M6 at its leaf pins and a round that took it up tore the clk_noc north run down to M5 (runs/057), and routing the counted nets again together with the signal nets beside their pieces (runs/056; on runs/058's final database it left 4.3 of 6.1 um). On runs/058's final database, routing each counted net again alone, one detailed route each, cleared two of the four nets and left 3.6 um (runs/058); the flow's rounds route them in one detailed route, and the one-at-a-time rounds have not been tried in a full run.

Release 1.0's setup is +11.7 ps at SS with OCV and aging, and its hold is +4.5 ps at FF and +6.1 ps at SS. No data or clock pin exceeds 120 ps (worst 107.9 ps at SS). Port skew is 32.2 ps on clk_core and 5.1 ps on clk_noc, the static drop is 1.10%, and the workload draws 85.3 mW. Every own check passes but one: 119.7 um of the clock wire above the leaves lies below M6. The clock-tree pin slew passes (57.9 ps at SS against 70), as do the SLVT share (0%), the four-state simulations of RTL and netlist and the scan shift through the 12 chains.

Release 1.0's two layouts (runs/041 and runs/042, the same flow) need not have come from two kinds of machine: the clock stage's mirroring took nets of equal length in memory-address order, so the same stage gave either database from run to run on one machine. The flow now mirrors in a child process. Two builds on one machine gave the same databases up to the clock stage (runs/044, runs/046), and a clean rebuild of runs/046's flow gave its layout again from synthesis to GDS, compared by DEF, netlist and GDS without their dates (runs/047). Main's flow no longer builds release 1.0, which commit fade237 rebuilds as one of its two layouts.

![routed block of release 1.0, cells by unit, filler cells left out](doc/images/routed.png)

The routed block of main's flow (runs/058) and its clock nets above the leaves by layer, with the 6.1 um below M6, are `doc/images/runs058_routed.png` and `doc/images/runs058_clock_nets.png`, copies of the final stage's picture and of `make clock-picture` on that run's build.

## Targets and results

Every SRAM figure rests on a typical-only view and is an estimate.

| target | limit | release 1.0, runs/042 (final database, commit fade237) | main's flow, runs/058 (0cc6d5b's flow) |
|---|---|---|---|
| row rate, any key distribution | 100% | 100% (bench `+test=workload`) | 100% |
| row latency without back-pressure | at most 18 cycles | 10 | 10 |
| setup, SS, OCV and aging | slack at least 0 | +11.7 ps (+48.8 ps without aging); +149.9 ps at TT, +207.3 ps at FF | +19.7 ps, at an SRAM input (estimate); +163.9 ps at TT, +218.7 ps at FF |
| hold, every mode, SS, TT and FF | slack at least 0 | +4.5 ps (FF), +6.1 ps (SS), +5.4 ps (TT) | +7.2 ps (FF), +14.1 ps (SS), +15.5 ps (TT) |
| transition, data and clock | 120 ps | none over (107.9 ps at SS) | none over (**109.1 ps** at SS) |
| clock pin slew at TT (sign-off) | 60 ps | 44.5 ps | 28.1 ps |
| clock-tree pin slew, every corner and mode (specification) | 70 ps | 57.9 ps at SS, 49.1 ps at FF | **63.9 ps** at SS, **61.6 ps** at FF |
| port skew | 50 ps / 45.5 ps from the mean | 32.2 ps clk_core, 5.1 ps clk_noc (func at SS) | **45.6 ps**, **6.5 ps** |
| clock routing above the leaves | M6 and M7 only | **119.7 um below M6** (open) | **6.1 um below M6** (open; 4 pieces beside clock pins; the lowest of any run that passes sign-off) |
| static IR drop, bump feeds | 2% per rail | 1.10% VDD, 1.03% VSS | 1.06%, 1.02% |
| DRC, LVS, routing | no error | pass, pass, pass; 0 router violations | pass, pass, pass; 0 router violations |
| SLVT share | at most 28% | 0% | 0% |
| outline | 1.6 times taller than wide | 1.600 (core 123.498 x 197.640 um) | 1.601 (core 123.444 x 197.640 um) |
| starting utilization | 52% | 52.0% | 52.0% |
| signal layers | M1 to M7 | M2 to M7, 550,046 um of wire | M2 to M7, 558,597 um |
| placed cells | about 50,000 | 44,905 (macros aside) | 45,896 |
| power, workload | none | 85.3 mW (85.26) | **85.84 mW** |
| RTL coverage | 90% lines and branches | 100% and 100% | 100% and 100% |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 | the same |
| scan shift, four-state simulation | every chain, no unknown control output | pass (12 chains) and pass (RTL and netlist) | the same |

The figures of runs/058 in bold are those worse than release 1.0's, each inside its limit; the clock wire below M6 is open in both. runs/048 (c76a63e's flow, main's flow before runs/058) had +13.1 ps setup at SS, +7.1 / +22.8 / +14.6 ps hold at FF / SS / TT, 21.2 ps port skew, 69.9 ps at the worst clock-tree pin, 85.32 mW and 65.3 um below M6; runs/046 (bf85765's flow, and runs/047, its clean rebuild) had +18.5 ps setup, 115.9 ps data transition, 60.5 ps at the worst clock-tree pin, 33.9 ps port skew, 1.21% drop on VDD, 84.84 mW and 33.3 um below M6.

## Release 1.0

Release 1.0 is the routed block of runs/042 (commit fade237, whose flow builds it; main has since changed the RTL and the flow for the candidates of runs/046, runs/048 and runs/058), handed to chip integration as:

- the routed layout (GDS, DEF, database), the abstract LEF, the gate-level netlist, the extracted SPEF, the SDC of each mode written with plain numbers, and the timing models at SS (grade set-up with aging), TT and FF, built by `make final` and `make views` and read back by `make check-views`;
- the grade report, runs/042-grade-report.rst (`make grade-report`), with the pictures of the routed block and of the clock nets above the leaves in `doc/images`;
- the integration notes, `doc/integration.rst`, with figures from runs/042 (`make integration-figures`).

Open at release, and standing in `signoff/pending` with its figure and cause: 119.7 um of clock wire above the leaf buffers lies below M6 (M5 51.6, M4 44.0, M3 21.7, M2 2.4 um). Of it, 90.9 um lies in 52 pieces of 1.0 to 3.6 um within 3 um of a pin of their net, where the route from a clock buffer's pin to M6 steps sideways on M2 to M5, and 23.7 um in 11 vertical M5 pieces under the M7 supply straps, where the vertical run found no M7 track (`make clock-layer-pieces`). Three attempts (runs/025, runs/031, runs/034) reduced it from 1,928 um without reaching zero. A fourth, run after the release in a clone with the change in runs/043-clock-guides-reroute.patch, kept the clock nets' guides off the supply straps and routed the counted nets again: it cleared the pieces under straps and left 56.8 um on its final database, but setup at SS fell from +11.7 to -2.9 ps, so it was not taken into the flow then (runs/043). A fifth, main's flow of runs/046, takes that guide change and adds wide clock leaves split in the clock stage, delay lines and tree cells clear of the strap pairs, the gate feed nets among the guided nets and the route stage's clock wires kept through the ECO stage (runs/045): its candidate has 33.3 um in 22 pieces of 1.0 to 2.8 um beside pins, none under a strap, with setup at +18.5 ps, and is not released (above). Main's flow (runs/048) changes the floorplan, and with it the whole placement: its 65.3 um lie in 20 pieces beside pins, 35.7 um of them in one net (`clknet_1_0_0_u_tree_flops.splitter_node[28].load_clock`, two vertical M5 runs near the west edge from its driver's pin) and 29.6 um in 19 short pieces of runs/046's kind. A sixth attempt (runs/052 to runs/054) found that 32 of the 35 nets with such pieces, routed alone, had two pins of different cells within 4 um, which the router joins on M2 to M5 off the guides; taking those cells 5.5 um apart in the clock stage, widening the M7 guides past the strap pairs and holding the clock cells in the route stage gave 9.3 um in 7 pieces of 1.0 to 2.1 um, 8.3 um of them on the wide-rule net `clknet_0_clk_core_regs`, but that run fails sign-off on port skew and one data pin (runs/054). A seventh and an eighth attempt took that flow's misses at their causes and put the free tree's top net back at the default width (runs/056 to runs/058): main's flow now gives 6.1 um in 4 pieces of 1.0 to 2.3 um beside clock pins with SIGNOFF PASS (runs/058), not zero. The clock-tree pin slew, which these pieces could raise, passes in release 1.0 (57.9 ps at SS against 70 ps).

## Closed and open

| item | state |
|---|---|
| specification, interface, integration notes, review table | written; the repeater channel has its own review rows (R10, T1 to T4); the specification's floorplan and cell figures follow the synthesis of the frozen RTL; the integration notes give pins, clock arrivals, port registers, supply and layers from runs/042 (`make integration-figures`) |
| RTL, bench, reference model, coverage, mutants | RTL frozen at db66234 for release 1.0 and changed once since, with its reason, at d513b57 (the row buffer's `read_bank` copied for each slice of the read multiplexer); the bench and model stand in the lock as release 1.0 has them, and `lock` passes (runs/046); pass in CI and in the full sign-off runs |
| constraints for func and shift, grade set-up | written; `sdc`, `constrained` and `exceptions` pass |
| floorplan, power grid, placement, scan chains | closed: repeater channel for the bus, M8 and M9 mesh at 4.0 um and M5 straps at 2.7 um (runs/017), chains stitched gate by gate; in main's flow the bucket state macros stand where four VDD straps lie wholly on their M4 rails, which took the VDD drop from 1.21% (runs/046) to 1.06% (runs/048); `placement`, `macros`, `grid` and `ir` pass |
| clock trees | ICGx4 gates with a feed buffer each, gate groups balanced by delay buffers, row input registers early and fed from the root beside the pin, hold repair with HB4xp67 (runs/012, runs/016, runs/025); a clk_noc trunk from the pin through the repeater channel to a feed and four branches in each strip, in columns of its own between the M7 straps, at three times the minimum width (runs/029, runs/034), on the rule `clock_trunk_wide` with 104 nm spacing (runs/037), which the clk_core tree's top net shares; `clocks` passes (port skew 32.2 ps, runs/042) and every clock-tree pin is within 70 ps at SS and FF (worst 57.9 ps, runs/042). The flow since runs/046 also splits wide leaves among copies of their leaf buffer, puts each gate's feed and delay buffers in one line clear of the supply strap pairs and moves other tree cells off the pairs (runs/045), and mirrors cells in a child process so that the stage repeats (runs/044); its worst clock-tree pin is 60.5 ps at SS. runs/048's flow also put the free registers' top net on the wide rule (40.7 ps at its far load), and its worst clock-tree pins, 69.9 ps and 67.5 ps at SS, are on the tree builder's top-level nets of 140 to 150 um, which the clock stage's placement estimate reads low. Widening such nets after routing was tried in the patch stage (1,415 router violations left, runs/049) and in the ECO stage (their wire left the clock layers, 211.9 um below M6, runs/050), and at the end of the clock stage it moved the clock arrivals apart (hold -54.7 ps on the route stage's global route, runs/051); none of these is in the flow. Main's flow (runs/058) takes clock pins of one net 1 to 4.5 um apart 5.5 um away before the repairs, holds the clock cells in the route stage's legalizations (the delay cells had moved up to 11.8 um in runs/048, runs/053), keeps the free registers' top net at the default width and puts the east half's net below the clk_core root on the trunk rule (its far leaf read 74.4 ps at SS at the default width in runs/056); the row input registers are aimed 15 ps ahead, and the ECO stage swaps their line's delay cells for RVT while they stand more than 35 ps ahead of the routed mean (none swapped in runs/058, where they stood 29.3 ps ahead); worst clock-tree pin 63.9 ps at SS and 61.6 ps at FF, port skew 45.6 ps (runs/058). |
| routing | no M5 adjustment over the row buffer (runs/027); the clock nets above the leaves keep the guides of a route without overflow passes, widened by one cell on M6 and two on M7 (runs/031); route stage 0 violations after 7 iterations in 40 min (runs/042), every trunk run on M7; `routing`, `drc` and `lvs` pass (runs/042). Open: 119.7 um of clock wire below M6, in pieces near clock buffers' pins and under the M7 straps (runs/042), after three attempts; a fourth trial (guides off the supply straps, counted nets routed again) reached 56.8 um with setup at -2.9 ps (runs/043); the flow since runs/046 takes that change, guides the nets that feed clock gates too and keeps the route stage's clock wires through the ECO stage, and runs/046's candidate has 33.3 um in 22 short pieces beside pins (runs/046); main's flow (runs/058) widens the M7 clock guides to two strap-free columns on each side and the M6 guides six columns beyond each end (runs/052), and the rounds that route the counted clock nets again take the trunk rule's nets too: 6.1 um in 4 pieces beside clock pins, against 17.8 um in the run beside it whose rounds left those nets alone (runs/058); open |
| ECO and patch stages | the ECO stage extracts in its own session, repairs (the bus nets freed for the slew repair, no buffer weaker than BUFx6f), splits slow clock leaves, adds the reset synchronizers' shift-mode hold buffers and routes the block again, keeping the route-stage wires of the nets on the trunk rule; the router reads those kept wires at the layer's default width, which the rule's 104 nm spacing allows for (runs/037, runs/038); the patch stage runs three rounds, swaps a hold buffer on a slow net for the plain buffer of its width in place (runs/040) and puts a BUFx6f beside another driver that repair_design leaves slow; `electrical` passes with no pin over 120 ps (runs/041, runs/042). Legalizing new buffers with their kept neighbours free cost 53 ps of setup and was reverted (runs/040). In main's flow the patch stage reads the SDC again on the extracted wires, since read before them it picked another reference register for the port budgets than the sign-off and missed a hold path by 0.3 fs (runs/046); the ECO stage does the same since c76a63e, and the patch stage mends weak drivers from 110 ps on and repairs hold to 7 ps (runs/048: worst data transition 107.8 ps, hold +7.1 ps at FF). Main's flow (runs/058) repairs setup to 15 ps in the ECO stage and to 14 ps at SS in each patch round, the hold buffers not taking setup under 12 ps, and puts a BUFx12f halfway to the loads over the limit of a slow net behind a BUFx6f or stronger driver: +19.7 ps setup at SS, data transition 109.1 ps. The rounds do not converge by construction: each round's route can leave a path that only the next one sees (-19.9 and -26.5 ps between rounds in 3d23fa0's run, -177.5 ps in 0cc6d5b's, both repaired by the following round, runs/058) |
| final database, GDS, DEF, netlist, views | built by `make final` and `make views` from runs/042's final database and read back by `make check-views`: the LEF's 2,323 pins by name, edge and layer, both SDCs in a fresh session without a warning and naming every port, the SS model within 1.0 ps of the flat block at SS with the grade set-up at 12 ports; the release's hand-off (runs/042) |
| grade report | `make grade-report`: slack per mode and clock with and without aging (setup at SS, hold at SS and FF), transitions at SS, TT and FF against 120 and 70 ps, clock wire below M6 by layer and the picture of the clock nets above the leaves (`doc/images/clock_nets.png`). Copy from the sign-off run: runs/042-grade-report.rst; the pictures in `doc/images` (routed block, clock nets) are from runs/042 |
| hold buffers | classified on the final database of runs/022 (runs/024): 3,499 in all, 1,855 on scan shift paths inside one clock gate, 609 on the row inputs, 1,211 within 20 um of the west edge; not reduced. The patch stage swaps one on a slow net for a plain buffer in runs/042 (two in runs/041) |
| full sign-off run | release 1.0, runs/042: one clean `make signoff` of fade237 from an empty build folder, SIGNOFF PASS, 28 checks pass; `--record` run SIGNOFF PASS (`runs/signoff.csv`, e674270); `--release` run SIGNOFF PASS, 28 passed. The own check of clock wire below M6 fails (119.7 um), so make ends with status 2. Candidate, runs/046: `make signoff` of 6f25490 from an empty build folder beside the lock, the patch to sign-off stages made again for bf85765 in the same build, SIGNOFF PASS, 29 checks pass; not released, so no `--record` or `--release` run. runs/047: one clean `make signoff` of 972a1f2 (bf85765's flow) from an empty build folder beside the lock, SIGNOFF PASS, 29 checks pass, runs/046's layout again. Main's flow, runs/048: one clean `make signoff` of c76a63e from an empty build folder beside the lock, SIGNOFF PASS, 29 checks pass; not released (two figures worse than release 1.0's), so no `--record` or `--release` run. runs/054: one clean `make signoff` of 9fda0a9 from an empty build folder beside the lock, SIGNOFF FAIL (clocks, electrical), 27 checks pass; two clean runs of df4642f and 021cd1d were stopped in their ECO stage (runs/053); two clean runs of 8fc3ebf's flow (runs/056: one SIGNOFF FAIL on port skew, one stopped) and three stopped early (runs/057). Main's flow, runs/058: one clean `make signoff` of 0cc6d5b from an empty build folder beside the lock, SIGNOFF PASS, 29 checks pass, and one of 3d23fa0 beside it, SIGNOFF PASS; not released (clock wire below M6 6.1 um, and four figures worse than release 1.0's), so no `--record` or `--release` run |

Every check that has not passed stands in `signoff/pending` with its figure and cause.

## RTL freeze

The RTL was frozen at commit db66234 for release 1.0. Its synthesis gives 32,778 cells (6,816 flops) and 11,964 um2 with the macros' Liberty area (runs/022). The die is 127.818 x 204.660 um with a core of 123.498 x 197.640 um (aspect 1.600, 52.0% starting utilization). An RTL change needs a reason from a report, a review or a failing test, written in its commit message. One change has been made since: d513b57 copies the row buffer's `read_bank` register for each 128-bit slice of the read multiplexer, with the sign-off's worst setup path of runs/042 as its reason. Its synthesis gives 32,920 cells (6,819 flops) with this machine's Yosys, which gives 32,910 for db66234, and the floorplan stage then makes the core one site narrower: die 127.764 x 204.660 um, core 123.444 x 197.640 um.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/range_partitioner.toml --only lock,design,bench,coverage,mutants`, the flow through global and detailed placement with its checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), `signoff run --early` on the placed database and the floorplan and scan check, and closes with one `N passed, N failed` line. It took 5 min 32 s on this machine from a clean clone of commit 13ca4f4, with an empty HOME (4 passed, 0 failed).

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
