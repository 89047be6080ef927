# Gotham-RP range partitioner

The range partitioner is one block of a sort offload accelerator. It takes one 64-byte row per cycle at 1.0 GHz on an AXI4-Stream, finds each row's bucket in a 256-bucket splitter tree on a 64-bit key, and writes the row into its bucket's open 4 KB page, posting a descriptor for each closed page. A 576-bit read-return bus on a second clock passes through it from north to south. The block is one flat level on ASAP7 with nine SRAM macros, closed at SS, 0.63 V, 100 C with 5% OCV and a 4% end-of-life aging derate.

**Status: not signed off.** The RTL, testbench, constraints and the flow through placement are in place. Clock tree, routing and a full sign-off run are open.

![placed block](doc/images/placed.png)

## Targets and results

Figures from commit 1014b4f: the bench, coverage and mutants from `signoff run --only lock,design,bench,coverage,mutants` (CI's function step), and the layout figures from `make place` (reports in `build/range_partitioner/place/`). Timing at placement uses ideal clocks and estimated wires, so it is an estimate, and every SRAM figure rests on a typical-only view.

| target | limit | measured | from |
|---|---|---|---|
| row rate, any key distribution | 100% | 100% | bench `+test=workload` |
| row latency without back-pressure | at most 18 cycles | 10 | bench `+test=workload` |
| clk_core setup, SS, OCV and aging | slack at least 0 | -4.1 ps (1 endpoint), placed | place stage |
| clk_noc setup, SS, OCV and aging | slack at least 0 | +202.3 ps, placed | place stage |
| hold at SS and FF | slack at least 0 | not yet measured | open |
| transition | 120 ps data, 70 ps clock | about 1,000 data pins over at placement (bus wires) | place stage |
| clock routing above the leaves | M6 and M7 only | not yet routed | open |
| SLVT share | at most 28% | 0% | place stage |
| outline | 1.6 times taller than wide | 1.600 (core 123.50 x 197.64 um) | floorplan stage |
| starting utilization | 52% | 52.0% (56% placed) | floorplan and place stages |
| signal layers | M1 to M7 | set in the flow; not yet routed | open |
| static IR drop | 2% per rail | not yet analysed | open |
| placed cells | about 50,000 | 43,199 standard cells (32,778 synthesized) | place stage |
| RTL coverage | 90% lines and branches | 100% and 100% | CI function step |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 | CI function step |
| bucket-state update | one cycle | one cycle, with forwarding | bench, all runs |

## Closed and open

| item | state |
|---|---|
| specification, interface, integration notes, review table | written |
| RTL of every unit at full size, with the nine macros behind wrappers | written; lint clean; bench passes |
| self-checking bench and reference model, twelve runs | pass; coverage and mutants above their bars; three survivors explained in the verification page |
| constraints for func and shift, grade set-up | written; `signoff --early` passes on the placed database |
| flow through placement, CI | written; CI runs it from a clean checkout |
| scan chains | stitched by location at placement; the shift simulation on the final netlist is open |
| clock trees, routing, GDS | scripts written; both trees built with the chains stitched; global route has no overflow at a 15% reserve but reads -177.6 ps setup and -113 ps hold (runs/007, with 10,148 hold buffers from the clock stage); no detailed route has finished |
| full sign-off run, hand-off views, grade report | open |

Every check that has not passed stands in `signoff/pending` with its reason.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/range_partitioner.toml --only lock,design,bench,coverage,mutants`, the flow through global and detailed placement with its checks (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected supplies), `signoff run --early` on the placed database and the floorplan and scan check, and closes with one `N passed, N failed` line. It took about 17 minutes on 6 threads from a clean clone.

Other targets:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `final` | one flow stage, each saving its database under `build/range_partitioner/<stage>/`; a stage reruns when the content of its inputs changes |
| `make own-checks` | the project's own checks on the final database: SLVT share, clock-pin slew at every corner and mode, clock wire below M6, grade report, four-state and scan shift simulations |
| `make signoff` | the whole flow from a clean checkout, the `signoff` command and the own checks |
| `make -f flow/checks.mk check-selftest` | each own check on a good and a bad input |

`build/` is a working folder and is never committed.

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
| `runs/` | run table and records of the runs that decided something |
