run,date,stage,placement,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,utilization_pct,hold_buffers,result
000a,2026-12-24,place,first,-258.4,-110740.2,,,,,,,noc_rd_out gated by the bus reset: 576 AND gates in front of the south pins
000b,2026-12-24,place,bus from flops,-111.6,,,,,,,,key rotation in the ingress; clk_noc +202 ps
000c,2026-12-24,place,with setup repair,-4.1,-4.1,,,,13718,56,,clk_core one endpoint; clk_noc +202.3 ps; 43199 standard cells
001,2026-12-24,cts,21:33 (chains open),,,,,,,,,tree builder skipped the port-buffered roots (CTS-0105) and cloned the clk_noc port buffer; 346 ps clock slew on the south bus strip
002,2026-12-24,cts,21:33,-3490,,,,,,,,scan enable released for repair: 75-buffer chain timed at 1 ns (CTS stopped before repair)
003,2026-12-24,cts,22:12 (chains stitched),-40,,-173,,,,,9774,SRAM clocks from register-tree leaves at 500 ps; hold repair stopped at the buffer limit (RSZ-0060)
004,2026-12-24,cts,22:12,2.9,0,8.5,,,15463,63,9862,SRAM clocks from the clock-gate tree; 59 slew violations (clock gate SE 196 ps; leaf clock pins 137 ps)
005,2026-12-24,cts,22:12,6.7,0,6.9,,,15466,63,9874,leaf buffers moved to their registers and scan_mode buffered; 12 data slew violations; 2 clock pins over 70 ps (99 ps)
006,2026-12-24,route (global),22:39,,,,1976,,,,,global route at the platform's 25% reserve: overflow 1976 (M7 940; M3 483) over the ingress west of the row buffer; stopped
007,2026-12-24,route (global),23:29,-177.6,-17618.9,-113.0,0,,,,10148,global route at a 15% reserve: no overflow; clock branches above the leaves longer than estimated moved hold (2103 endpoints); hold repair on these parasitics stopped after 20 minutes
008,2026-12-24,cts,23:59,8.0,0,0.3,,,14736,60,10148,clock stage of the routed run; clock gate arrivals 146 to 384 ps and flops 303 to 478 ps at SS; 13 clock pins over 70 ps (79 ps)
009,2026-12-24,route (global),23:59,-110.3,-295,-89.8,0,,,,,setup-only repair on global-route parasitics (from -177.6 ps; hold -113.0 ps before); 190 slew violations on the bus run between the stages (up to 467 ps)
010,2026-12-25,route (detailed),23:59,,,,0,4,,,,detailed route from the global-route checkpoint in 2 h 7 min; 25709 violations after iteration 0 and 4 at the end (M4 spacing at abutting macros)
011,2026-12-25,final and sign-off,23:59,-193.1,,-144.6,0,4,6853,61,,first full sign-off: DRC and LVS pass; setup 39 and hold 920 endpoints miss at SS; bus slew 1599 pins; IR 3.84%; port skew 149 ps; clock pin slew 114 pins over 70 ps (own check)
012,2026-12-25,cts,04:00 (chains by gate),13.7,0,14.4,,,14181,58,6077,"ICGx4 gates with a feed buffer each, groups balanced to 373.9 ps by 100 delay buffers; 3479 hold endpoints before repair (10148 hold buffers in run 008)"
013a,2026-12-25,route (global),04:00 (chains by gate),9.9,0,0.8,0,,,,6077,bus unbuffered on M5 and M3: 461 slew lines (438 at the second bus stage; worst 341 ps); detailed route stopped in iteration 2
013b,2026-12-25,route (global),04:00,-267.9,-11021.7,-136.4,0,,,,6077,M5 closed over the macros and the band: bus on M7 but the trunk and other nets round the block (wire +85000 um); stopped
013c,2026-12-25,route (global),05:14 (repeater channel),10.6,0,2.2,0,,,,6376,576 bus repeaters between the row buffer halves; 127 slew lines (worst 165 ps); wire 651352 um
014,2026-12-25,route (detailed),05:14 (repeater channel),,,,0,1160,,,6376,"detailed route in iteration 14 when the work landed: 1160 violations after iteration 13 (run 010: 167), at the ingress west edge, where the row inputs' hold buffers crowd (224 in one 10 um tile)"
015,2026-12-25,route (global),05:14 rebuilt at 656c518 (early row inputs),-1.8,-7.4,3.2,0,,14163,58,5645,"clock stage and global route only, before repair: wire 628998 um; placement reproduced to the report line in a fresh build folder"
016,2026-12-25,cts,05:14 rebuilt at 656c518 (early row inputs),24.5,0,13.6,,,14096,58,3371,"hold repair with HB1xp67 to HB4xp67 free: 3363 HB4xp67 and 8 BUFx2 against 5645 BUFx2; 1146 against 2598 in the 20 um next to the west edge"
017,2026-12-25,pdn (drop estimate),05:14 rebuilt at 656c518 (early row inputs),,,,,,,,,"grid analysis with run 011 instance power: 3.99% VDD on the old grid at one feed point a strap, 2.48% at seven points a strap under each pad; new grid (M8 and M9 at 4.0 um, M5 at 2.7 um) 1.13% VDD and 1.07% VSS on the placed database"
018,2026-12-25,route (detailed),05:14 rebuilt at 656c518 (early row inputs),30.2,0,4.7,0,0,,,3371,"old grid, HB4xp67 hold buffers: detailed route 0 violations after 9 iterations (27 min 47 s, against a stall in runs/014); 79 nets over the slew limit on the routed wires (worst 152.7 ps)"
019,2026-12-25,eco (trials),05:14 rebuilt at 656c518 (early row inputs),,,,,44,,,,"extraction in the ECO session: 1551156 router violations in iteration 0; extraction in its own session: routed, but DRT-1231 on a scan enable pin and 44 violations left after the retry"
020,2026-12-25,eco,05:14 rebuilt at 656c518 (early row inputs),29.4,0,1.7,0,0,,,3494,"new grid: 85 slew repairs (93 buffers), 123 hold buffers, one clock leaf split in three, two hold buffers ahead of each reset synchronizer, whole block routed again: 0 violations after 7 iterations"
021,2026-12-25,final and sign-off,05:14 rebuilt at 656c518 (early row inputs),20.9,0,9.3,0,0,6259.5,58.4,3494,"SIGNOFF FAIL with 27 of 28 checks passing: electrical 10 slew pins over 120 ps at SS (7 data, 3 clk_noc buffer inputs); IR 1.10% VDD and 1.03% VSS; port skew 27.7 ps; clock pin slew 37 ps at TT"
022,2026-12-25,patch and sign-off,05:14 rebuilt at 656c518 (early row inputs),20.7,0,9.3,0,0,6262.1,58.4,3495,"SIGNOFF OPEN, 27 of 28 checks pass; electrical open with 6 pins over 120 ps at SS (3 on the clk_noc net to the second bus stage); IR 1.10% VDD and 1.03% VSS; own checks: clock-tree pins over 70 ps 37 at SS, clock wire below M6 1928 um"
025,2026-12-25,cts and global route (trials),runs/022 placement and a new one,14.5,0,12.3,0,,,,4077,"clk_noc trunk: strips 0.6 ps apart in the estimate; worst clock pin 69.1 ps; hold buffers 4311 first, 4077 with the row input gate fed from the root; guides of clock nets above the leaves: 1506 um below M6 with overflow passes, none without"
026,2026-12-25,route (detailed) of a clean-clone run; ECO running at landing,clean clone of 74a7305 (eco and patch of 42fd137),-4.6,-4.6,-21.3,0,0,,,3740,"route stage 0 violations after 32 iterations (113 min); its routed database before the ECO stage, extracted, SS without aging or OCV: 6 clock pins over 70 ps (3 on the leaf the ECO splits, 3 on the clk_noc trunk at up to 95.7 ps), clock wire below M6 510.9 um (1928.3 in runs/022), 112 data pins over 120 ps before the ECO repair; attempts 1 to 3 stopped (DPL-0036 in the channel, global placement diverged with the clock pins on M6 and M7)"
027,2026-12-25,signoff (make signoff from a clean clone),clean clone of 156445b,8.7,,5.5,0,0,,58.5,3740,"SIGNOFF FAIL: the clk_noc feed and branch nets were named like their buffers (yosys stops, ten nets without parasitics) and global_connect skipped the dont_touch trunk buffers (grid); electrical 3 pins at SS (135.9 ps); own checks: clock slew pass (trunk parasitics incomplete), clock wire below M6 487.9 um; M5 adjustment out: 23 bus nets over 120 um of guides against 176"
028,2026-12-25,signoff (make signoff from a clean clone),clean clone of 657d021 (939b848 from the patch stage),2.5,,6.4,0,0,6300.6,58.5,3740,"SIGNOFF OPEN, 28 checks pass; electrical 6 pins at SS (193.2 ps at place14290/A; clk_noc turn inputs 126.6 ps, trunk on M5); own checks: clock slew 2 pins at SS and FF, clock wire below M6 227.9 um (widened guides); route stage 0 violations after 9 iterations in 60 min"
029,2026-12-26,route (detailed) of a clean-clone run stopped in its ECO stage; patch-round trials on runs/028's databases,clean clone of 7670d6d (trials: runs/028's patch database),13.2,,7.4,0,0,,,3740,"route stage 0 violations after 10 iterations (50 min); clk_noc root's run and north run on M5 (root among the noc_rd_in wires, north run beside a VDD strap), south run on M7; patch rounds on runs/028: 4 data pins over 120 ps, then 1, then 0"
030,2026-12-26,signoff (make signoff from a clean clone),clean clone of 181caf9,17.1,,5.0,0,2,6319.6,58.6,3739,"SIGNOFF FAIL, 27 checks pass; drc 2 markers of M6.W.3 (the trunk's double width); electrical 2 pins at SS (137.7 ps, one net); own checks: clock slew 2 pins (73.7 ps, trunk on M5 after the ECO's reroute), clock wire below M6 203.8 um; route stage trunk on M7"
031,2026-12-26,route (detailed) trial of M7 clock guides two cells wider,runs/030's clock-stage database at 6 threads,,,,0,0,,,3739,"clock wire below M6 after the route stage 125.9 um against 184.8 um in runs/030's route stage; on M5 under the M7 straps 15.6 um against 68.0 um"
032,2026-12-26,signoff (trial on runs/030's databases: fourth patch round with a buffer beside the slow driver; the trunk's nets routed again at three times the minimum width),runs/030's patch3 database at 6 threads,,,,0,0,,,3739,"every sign-off check passes on the design (electrical and drc only ask to remove their pending rows; lock not applicable in the trial folder); own checks: clock-tree pin slew pass (65.6 ps), clock wire below M6 214.4 um (south run on M5)"
033,2026-12-26,eco (trial of the trunk wires kept as FIXED),runs/030's route database at 6 threads,,,,0,0,,,,"0 router violations after 9 iterations (3515 s); every trunk wire kept as the route stage laid it, the south run on M7 (93.6 um) where the ROUTED kept wire went to M5 in runs/032"
034,2026-12-26,signoff (make signoff from a clean clone),clean clone of 6e2993e,19.1,,7.0,0,66,6315.8,,,"SIGNOFF FAIL, 25 checks pass; electrical passes on the design (0 pins over 120 ps); routing 101 markers, lvs and drc 59 missing wires, all from the trunk wires rewritten as FIXED (patches at the origin, bus wires too close); own checks: clock slew 1 pin (74.2 ps, clk_core root net), clock wire below M6 121.9 um; every trunk run on M7"
035,2026-12-26,eco (trial of the trunk kept as routed at three times the minimum width) and a spacing trial,runs/034's route database at 6 threads,,,,0,0,,,,"ECO 0 router violations after 9 iterations (3318 s), every trunk run on M7 as routed; on its final database lvs and drc pass, routing 50 metal-spacing markers beside the trunk; with the rule at 72 nm and 44 neighbour nets routed again, 45"
036,2026-12-26,route (trial of the clk_core root net on the trunk rule),runs/034's clock-stage database at 6 threads,,,,0,0,,,,"0 router violations after 12 iterations; clkbuf_1_1__f_clk_core/A 51.4 ps at SS against 56.8 ps at runs/034's route stage (74.2 ps after its ECO reroute); 8 leaf pins over 70 ps before the leaf split against 3"
037,2026-12-26,eco (trials of the trunk rule: feeds at minimum width; spacing at the table's plus half the difference of width),runs/035's databases at 3 threads,,,,0,0,,,,"feeds on a 32 nm rule: 10 spacing markers left, all on the runs, branch inputs 25.8 to 28.4 ps; rule spacing 104 nm with 44 neighbour nets routed again beside the kept trunk: routing, lvs and drc pass on the design; the router reads kept wires at the layer's default width"
038,2026-12-26,signoff (make signoff from a clean clone),clean clone of c591c9a,12.6,,6.5,0,0,6379.5,,,"SIGNOFF FAIL, 28 checks pass; routing, drc and lvs pass with the trunk rule at 104 nm; electrical 4 data pins over 120 ps at SS (139.2 ps, row-input hold buffers at the west edge with repair buffers legalized about 20 um away); own checks: clock slew passes (56.0 ps at SS), clock wire below M6 140.6 um"
039,2026-12-26,patch (trial of a fourth patch round),runs/038's third patch database at 4 threads,,,,0,0,,,,"6 buffers in 3 nets, 0 router violations; electrical still 4 pins over 120 ps at SS (wire26439/A 144.0 ps, hold21463/Y 143.7 ps): the new buffers again landed away from the west edge"
040,2026-12-26,eco and patch (trials of legalizing new cells beside their drivers; a swap of slow hold buffers),runs/038's route and second patch databases at 8 and 6 threads,,,,0,,,,,"kept neighbours freed: the row input's BUFx6f 0.8 um from its driver, but the ECO moved 1,434 kept cells (up to 15.9 um) and its extraction read setup -46.4 ps: reverted; a bounded second pass found no place within 3 or 8 um (DPL-0036); hold21463 HB4xp67 to BUFx4 in place: 164.6 to 31.7 ps at SS, hold slack 112.3 to 63.8 ps"
041,2026-12-26,signoff (make signoff; stages to the ECO reused by content from runs/038's build),clone of 237651e,12.6,,6.6,0,0,6378.2,,,"SIGNOFF PASS, 28 checks pass; electrical 0 pins over (107.8 ps at SS) after the patch stage swapped 2 hold buffers; record run SIGNOFF PASS; own checks pass but clock wire below M6 140.6 um"
042,2026-12-27,signoff (make signoff from a clean clone with an empty build folder),clean clone of fade237,11.7,,4.5,0,0,6366.9,,,"SIGNOFF PASS, 28 checks pass, in one make of 1 h 58 min; record and release runs SIGNOFF PASS; own checks pass but clock wire below M6 119.7 um (pending); on a replaced machine, databases differ from runs/041 from the first global route on"
043,2026-12-27,route to final (trial: clock guides off the supply straps; counted clock nets routed again),runs/042 clock-stage database; route at 4 threads then eco to final at 8,-2.9,,,0,,,,,"clock wire below M6 on the final database 56.8 um (119.7 in runs/042), none under straps; route stage 44.8 um (120.2); signoff --only: electrical and routing pass, slack fails at SS (-2.9 ps, 1 endpoint): not taken into the flow"
044,2026-12-27,cts (repeatability),runs/042 placement database,,,,,,,,3739,"two runs of the clock stage on one placement gave two databases (one register mirrored differently): optimize_mirroring orders equal nets by memory address; mirroring moved to a child process, three runs gave runs/042's database"
045,2026-12-27,cts and clock nets routed alone (trials),rebuilds of the flow from synthesis,,,,,,,,,"clock wire below M6 with the clock nets routed alone: 89.2 um (runs/043's guides) to 37.6 um (leaf copies, delay lines and tree cells clear of the strap pairs, gate feed nets guided)"
046,2026-12-27,signoff (make signoff of 6f25490 from an empty build beside the lock; patch to signoff made again for bf85765 in the same build),clean clone of 6f25490,18.5,,5.3,0,0,6324.6,,3836,"SIGNOFF PASS, 29 checks pass (lock among them); first make's sign-off missed hold at SS by 0.3 fs (patch stage read the SDC before the wires), fixed in bf85765; clock wire below M6 33.3 um (119.7 in runs/042); worse than release 1.0 in hold SS (5.9 ps), data slew (115.9 ps), clock-tree pin slew (60.5 ps), clk_core port skew (33.9 ps), VDD drop (1.21%): not released"
047,2026-12-27,signoff (one make signoff of 972a1f2 from an empty build beside the lock),clean clone of 972a1f2 (flow of bf85765),18.5,,5.3,0,0,6324.6,,3836,"SIGNOFF PASS, 29 checks pass; the same layout as runs/046 from synthesis to GDS (stage databases up to the clock stage by hash, route, ECO and final by DEF, netlist and GDS without dates); clock wire below M6 33.3 um"
048,2026-12-27,signoff (one make signoff of c76a63e from an empty build beside the lock),clean clone of c76a63e,13.1,,7.1,0,0,6408.2,,4108,"SIGNOFF PASS, 29 checks pass; state macros on the M5 straps (VDD 1.058%), free tree's top net on the wide rule, patch slew 110 ps and hold 7 ps margins, ECO reads the SDC on its wires; against release 1.0 better in setup, hold (SS 22.8, TT 14.6 ps), port skew (21.2 ps), drop and data slew (107.8 ps), worse in the worst clock-tree pin (69.9 ps at SS), setup at TT and FF (139.2 and 199.6 ps) and power (85.32 mW); clock wire below M6 65.3 um"
049,2026-12-27,patch (trial: slow clock nets widened in the patch stage),runs/048 stages up to the ECO stage,,,,,1415,,,,"nine clock nets over 55 ps at SS on the wide rule; the incremental route among the kept wires ended with 1,415 violations; stopped; widening moved to the ECO stage (379b68e)"
050,2026-12-27,eco to final (trial: slow clock nets widened in the ECO stage),runs/048 stages up to the route stage,17.9,,9.1,0,0,6438.9,,,"SIGNOFF FAIL: electrical (31 data pins over 120 ps at SS, worst 604.7 ps) and record (wire 564,378 um); ten clock nets widened; worst clock-tree pin 67.1 ps at SS; clock wire below M6 211.9 um, 180.1 um of it on the widened nets; widening taken out (6c7995b)"
051,2026-12-27,cts and route (trial: clock nets over 42.5 ps on the clock-stage estimate widened at the end of the clock stage),runs/048 placement database,-45.7,-156.3,-54.7,,,,,,"21 nets on the wide rule; first global route +15.70 / +4.40 ps, after the repairs -45.69 / -54.68 ps (runs/048: -7.45 / -14.56): the widening after the balance moved the clock arrivals apart; stopped at the global route, not taken into the flow"
052,2026-12-27,cts and clock nets routed alone (trials),runs/048 clock stage,,,,,0,,,,"clock nets above the leaves routed alone: 66.4 um below M6 on runs/048's clock stage, 32 of 35 nets with two pins of different cells within 4 um; the loads of pairs 1 to 4.5 um apart moved 5.5 um away: 44.7 um; M7 guides to two strap-free columns with M6 guides six columns beyond their ends: 9.2 um, 0 violations (two narrower widenings stopped with DRT-0229)"
053,2026-12-27,signoff (two clean runs of df4642f and 021cd1d),clean clones,,,-58.6,,,,,,"both stopped in their ECO stage: the route stage's legalization moved the row input gate's delay line 10.8 to 13.0 um, its registers' clock +83 ps at SS, 513 hold endpoints after routing"
054,2026-12-27,signoff (one make signoff of 9fda0a9 from an empty build beside the lock),clean clone of 9fda0a9,9.1,,7.4,0,0,6429.3,59.1,4381,"SIGNOFF FAIL: clocks (clk_core port skew 57.6 ps) and electrical (wire25685/A 123.5 ps at SS); clock wire below M6 9.3 um, 8.3 um of it on the wide-rule clknet_0_clk_core_regs"
055,2026-12-27,cts to signoff (trial: row inputs 30 ps ahead),8ba54ec with stages to placement from runs/054,-1.4,,7.2,0,0,6435.7,59.1,4342,"SIGNOFF FAIL: slack (m_desc_ready budget -1.4 ps at SS) and electrical (10 pins at FF, 127.5 ps, 23 loads of a BUFx16f); port skew 47.8 ps passes; clock wire below M6 49.4 um, all on clknet_0_clk_core_regs, which the ECO stage's round laid on M2"
056,2026-12-28,signoff (clean runs of eef4808 and b6ca20c side by side),clean clones,21.1,,7.2,0,0,6430.7,59.1,4342,"eef4808: SIGNOFF FAIL on clocks (clk_core port skew 52.4 ps); own checks: clock-tree pin 74.4 ps at SS (clkbuf_leaf_0_clk_core/A), clock wire below M6 5.3 um in 4 pieces, one of them a trunk net's that the rounds left alone; setup +21.1 / +167.5 / +222.8 ps, data transition 107.8 ps; make restarted after the ECO stage; b6ca20c (25 ps lead, the same delay line) stopped in its route stage"
057,2026-12-28,route (clean runs of f799354 and 2599462; f10cf41 stopped in its route stage),clean clones,-2.4,,-4.2,,0,,,,"f799354: the round took the trunk rule's nets and cleared the trunk's step, 8.5 um below M6 on 4 nets after the route stage; 2599462: both nets below the clk_core root on the rule, the west one 4.48 um below M6 at its leaf pins, and the round that took it up tore up the clk_noc north run and laid 89.1 um of it on M5 (111.6 um after the route stage); an aim of 15 ps gave the row input line's 9 delay cells again"
058,2026-12-28,signoff (clean runs of 0cc6d5b and 3d23fa0 side by side),clean clones,19.7,,7.2,0,0,6466.5,,4614,"both SIGNOFF PASS, 29 checks pass; 0cc6d5b (main's flow): setup +19.7 / +163.9 / +218.7 ps, hold +7.2 / +14.1 / +15.5 ps, port skew 45.6 ps, data transition 109.1 ps, worst clock-tree pin 63.9 ps, 85.84 mW, clock wire below M6 6.1 um in 4 pieces; 3d23fa0 (rounds leave the rule's nets alone): setup +21.2 ps, clock wire 17.8 um; better than release 1.0 in setup and hold, worse in port skew, data transition, clock-tree pin and power, so not released"
059,2026-12-28,signoff (clean run of 15e80d5; a run of 838ed3c continued at 15e80d5 from the clock stage beside it),clean clone,15.5,,7.7,0,0,6369.9,58.8,3989,"SIGNOFF PASS, 29 checks pass, with the macro checks derated (57.2 ps setup, 55.0 ps hold); both runs gave the same databases at every stage; own checks: clock-tree pin 83.5 ps at SS (13 pins over 70, the buffer manager stage clock BUFx24 into 16 BUFx12f), clock wire below M6 49.2 um (33.0 um on the east half net beside an M7 strap pair); port skew 26.8 / 6.3 ps, data transition 109.9 ps, 85.30 mW"
060,2026-12-28,signoff (clean run of f743ed8; a second run of f743ed8 from runs/059's placement beside it),clean clone,25.1,,8.3,0,0,6364.7,58.8,3962,"both SIGNOFF PASS, 29 checks pass, with the same figures; overloaded largest-size clock drivers split (4 before the balance, 2 after the moves); own checks: clock-tree pin 71.5 and 70.8 ps at SS behind splitter node 4's split pair (FF 50.8 ps), clock wire below M6 15.1 um in 5 pieces; port skew 33.9 / 8.8 ps, data transition 107.9 ps, 85.27 mW"
061,2026-12-29,signoff (clean run of 2a7dba1; --record and --release runs on its build),clean clone,15.9,,8.4,0,0,6370.7,58.8,3966,"SIGNOFF PASS, 29 checks pass, also with --release; clock gates sized with the buffers and slews read after a full timing update; own checks: clock-tree pin 66.4 ps at SS (none over), clock wire below M6 1.44 um in 1 piece between two clk_noc leaf buffers 1.6 um apart; port skew 26.2 / 8.0 ps, data transition 108.0 ps, 85.32 mW"
