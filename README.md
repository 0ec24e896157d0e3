# Dropwort implied-price engine (IPE)

The implied-price engine is one block of the Dropwort derivatives matching ASIC, which carries four of them, one per product group. It holds up to 64 outright legs and 256 two-leg strategies per evaluation lane, six lanes in all. From the legs' top of book it prices implied-out bids and offers for the strategies, and from strategy and leg books it prices implied-in bids and offers for the legs, to a depth of two generations. The block is one flat level, `ipe` (top module `ipe_top`), with 22 SRAM macros, built in ASAP7 with the metal stack cut to M7 and to be closed at 850 MHz at the SS corner.

<img src="doc/images/ipe_placed.png" width="640" alt="Placed layout of ipe_top">

<img src="doc/images/ipe_routed_r29.png" width="640" alt="Routed layout of ipe_top, run R29">

The second picture shows the routed block of run R29 (`make image-final`, scaled down with ImageMagick), on the adopted floorplan with a hub of 165 um, after a route that ended with no violation.

The first picture shows the placed block of run R18 (`make image`, scaled down with ImageMagick), on the adopted floorplan with a hub of 165 um: lanes 0 to 2 west and 3 to 5 east of the hub, with the definition memory and the leg copy of each lane on the north edge and its strategy book on the south edge, and the four fan-out banks in the middle, leg-link pins north and strategy-link pins south of the hub, clock, reset and scan pins on the west edge.

## Status

The block is **not signed off**. The RTL is frozen at commit c6d7d38 (specification, section 8.2); since the first freeze at 831ba2e it changed three times, each for a failing test (684b0f1, 4eef43b and 8e2dd46 with c6d7d38). The current layout is run **R29**: run R26's detailed route (synthesis to route from the netlist of 8e2dd46, the frozen RTL's logic; equiv passes against c6d7d38), repaired on its own extracted parasitics and routed again (R27, `make eco final gds ECO=1`), given a last round of slew and hold repair (R28, `make eco-round`), and given the via stacks that eight rail stretches beside the macros lacked, with only the nets near them routed again (R29, `make rail-round FROM=build/ipe-r28 BUILD_DIR=build/ipe-r29 THREADS=8 ROUTE_THREADS=14`). A clean rebuild from the frozen commit synthesises another netlist of the same logic (149,771 cells for the size check against 149,650) and has not been laid out; its grid stage draws those via stacks itself. The figures below are those of this commit: the layout's from R29 and its whole signoff run, the bench, coverage and mutant figures from the frozen RTL and testbench in that same run, unless a row names another run. `runs/README.rst` lists every run, and `runs/R29_rail_vias.rst` holds R29's record.

The whole signoff run on R29 (`signoff run signoff/ipe.toml -j 8 -D build=build/ipe-r29 --record`, signoff 1.6d, 3 h 36 min) ends **SIGNOFF OPEN**: 25 checks pass (lock, size, design, bench, structure, coverage, equiv, placement, gatesim, mutants, rtl, crossings, parasitics, corners, drc, lvs, exceptions, constrained, sdc, power, grid, ir, macros, routing, goals); frozen, rebuilt, antenna, levels, faults and record are not applicable; slack, electrical and clocks are open on pending items, and nothing fails outside them. Static IR drop now meets 3% on both rails: VDD 2.50% (17.5 mV, at the supply pin of fan-out bank 1), VSS 2.97% (20.8 mV, at lane 0's definition memory), at 223.4 mW in the workload run at TT. R27's VDD miss (3.13%) came from the VDD rail just outside the halo of the `fakeram_256x64` row, which crossed no M5 strap for up to 43.2 um and fed five branch-delay buffers, a leaf buffer and a clock gate of the tree along its own M1 and M2; the grid stage now draws the via stacks there (specification, section 10; `runs/R29_rail_vias.rst`). Hold now meets in every mode and corner. The project's own checks pass on R29: clock skew, SLVT share, GDS layers, track share, rail via stacks, floorplan and chains, the scan shift through every chain, the feed points and the layout self-test.

What is open (each in `signoff/pending`, with its figures):

- Setup at SS misses by 121.7 ps in func and capture (380 endpoints, -14.5 ns in all), worst from the leg-best queue's read select into `response_beat`; TT, FF and shift meet it (`ipe:slack`). The repair on the routed parasitics times the nets that it adds or changes without their wires, so in R27 it promised -39.1 ps and the route gave -141.1 ps in the flow's own report (a gate copy on the worst path). R25 missed by 91.3 ps on 160 endpoints (-2.9 ns). Two runs of the same flow (R27 record, section 4) put the doubled total after the tree and the global route on R26's netlist, not on the `scan_en` bound or the disabled mux arcs: with R25's constraints it stays (-16.1 against -17.1 ns after the tree), with R25's lanes under R26's constraints it does not (-4.2 ns); it is spread over paths that the credit check does not touch, and that netlist has no deeper logic than R25's.
- Slew: 6 pins above 320 ps at SS in every mode, worst 358.0 ps (`_227732_/B`), none at TT or FF (`ipe:electrical`). A repair on the routed database keeps a net's extracted parasitics when it buffers the net, so it sees no gain there and leaves it.
- Clock slew at TT: 3 of 39,445 register clock pins above 60 ps in every mode, worst 61.7 ps (`u_leg_best.g_table[0].entry_n[0][325]`), in the leg-best tables (`ipe:clocks`; R27: 3 pins, worst 60.6 ps; R23: 185 pins, worst 75.0 ps).
- The planned size: about 150,000 cells against about 50,000 (`planned_cells`).
- The update interval meets 8.0 cycles only at seed 0, the draw that signoff runs; seeds 1 to 5 miss it (table below).
- Weaknesses: the `scan_en` settling bound of capture mode rests on the interface specification's wait alone, since no testbench models the test clock controller; the repair on the routed parasitics is optimistic for new nets (above); `tb/ipe_tb.sv` does not compile in Icarus (the reset check uses its own testbench).

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Idle latency, first quote after its update | at most 14 cycles | 13 cycles (both paths) | `ipe_tb test=latency_leg`, `latency_strat`, commit 831ba2e | met |
| Sustained update interval | at most 8.0 cycles | 7.92 cycles at seed 0, the draw that signoff runs (7.94 at 684b0f1, 8.20 at 831ba2e); the other draws (seeds 1 to 5) have 26.75 to 27.82 evaluations per update and give 8.19 to 8.59 | `ipe_tb test=workload`, commit 8e2dd46 | met at seed 0 |
| Evaluations per accepted update (workload) | at least 24.0 | 26.13 | commit 8e2dd46 | met |
| Changed share c, implied-in changes k | recorded | 0.30, 0.49 | commit 8e2dd46 | recorded |
| Testbench runs | 12 of 12 pass | 12 of 12 | signoff `--only bench`, commit 8e2dd46 (and in CI) | met |
| Lane rate, walk of n strategies in one lane | n - 1 cycles | 255 cycles for 256, and 1, 4 and 8 for 2, 5 and 9 (318, 5 and 10 before commit 8e2dd46) | `ipe_tb test=latency_leg`, commit 8e2dd46 | met |
| Random run over seeds | every seed passes | seeds 1 to 260 pass | `ipe_tb test=random +seed=N`, commit 43689d3 | met |
| Second-review cases SR-1 to SR-5 | covered by a test | all sequences pass | `doc/design_review.rst` | met |
| Control outputs known after reset (Icarus, four-state) | none unknown | none | `make xcheck` in CI | met |
| Coverage of lines and branches | at least 90% | 100% of 1,568 lines and 100% of 485 branches (6 points excluded with reasons in `signoff/ipe.toml`) | signoff `--only bench,coverage,mutants`, commit 8e2dd46 | met |
| Mutants caught | at least 85% (all), 70% (control) | 30 of 30 and 17 of 20; the three control survivors are timing-only changes of the lanes' write-back port decision (the workload run gives 7.94 and 7.99 cycles with them at 684b0f1) and a redundant term of the implied-in table's idle (`runs/R25_lane_throughput.rst`, section 3) | signoff `--only bench,coverage,mutants`, commit 8e2dd46 | met |
| Synthesized cells (`size` bar, 1.5 x 100,000, buffers and ties aside) | at most 150,000 | 149,771 at the frozen commit c6d7d38 (162,097 in all, 39,445 flip-flops); 149,650 at 8e2dd46 (R26), 146,470 at 831ba2e | signoff `size` | met |
| Planned size | about 50,000 placed cells | about three times the plan: 149,650 synthesized cells for the size check, 206,462 in the final netlist | R29 | open |
| Macros | 22 | 22 | R29 | met |
| Placed worst setup slack at SS (func, ideal clocks) | no worse than -59 ps (5% of 1,176 ps) | 0.0 ps after the repair stage (-155.2 ps before) | R26 (R29's placement) | met |
| Starting utilization, outline | 52%, 4:1 | 691.20 x 172.80 um (4.0:1) at 52.32% (R26: 52.31%, 831ba2e: 51.77%) | commit c6d7d38 | met |
| Scan chains | 16, equal within one flop | 16 of 2,465 or 2,466 flops | R26 (R29's placement) | met |
| Scan shift through every chain (Verilator, scan cone of the netlist) | every chain passes | SCAN PASS 16 chains of 2,465 to 2,466 flops, 4,697 shifts, on the final netlist | R29, `scripts/scan_shift.py` | met |
| Clock skew over registers and SRAMs (own bound) | at most 120 ps | 72.4 ps at SS, 69.5 ps at FF over 39,467 register and 22 SRAM clock pins, extracted parasitics, mean register arrival 735.2 ps at SS | R29, `scripts/clock_skew.tcl` | met |
| SRAM clock against the registers' mean (own bound) | within 40 ps | at most 24.6 ps at SS and 20.0 ps at FF | R29, `scripts/clock_skew.tcl` | met |
| Clock slew at register clock pins (TT) | at most 60 ps | 3 of 39,445 pins above in every mode, worst 61.7 ps (u_leg_best.g_table[0].entry_n[0][325]/CLK); every other clock check passes | R29, whole signoff run | open |
| Constraint audits (sdc, constrained, exceptions) | pass | pass in func, shift and capture on the final database | R29, whole signoff run | met |
| Setup after the clock tree at SS (estimated parasitics) | 0 ps | -61.5 ps (TNS -17.1 ns) after the bounded repair | R26 (R29's tree) | open |
| Hold after the clock tree (estimated parasitics) | 0 ps | +17.1 ps at SS, -0.7 ps at FF after the repair (met after the global route's repair) | R26 (R29's tree) | open at this stage |
| Global-route overflow | 0 | 0, before and after the repair on its parasitics | R26 (R29's global route) | met |
| Detailed-route violations | 0 | 0 by the router's own count after each route (R27: every net from its guide, 4,090 s on 14 threads; R28 and R29: the touched nets), and signoff's routing check passes (6 of 6 items) | R29, flow and whole signoff run | met |
| Setup and hold at SS and FF with extracted parasitics | 0 ps | setup -121.7 ps at SS in func and capture (380 endpoints, -14.5 ns in all), met at TT and FF and in shift; hold met in every mode and corner (+12.3 ps at SS, +11.8 ps at TT, +6.3 ps at FF) | R29, whole signoff run | open (setup) |
| Settling of `scan_en` in capture mode (2,352 ps from the port, interface specification, section 10) | met | +708.3 ps at its worst end, the clock mux select, at SS | R29, signoff timing report | met |
| Static IR drop per rail | within 3% | VDD 2.50% (17.5 mV), VSS 2.97% (20.8 mV), at the workload's power (223.4 mW at TT), with the 85 feed points of each rail (R27: VDD 3.13%, failed) | R29, whole signoff run | met |
| Hand-off views by mode | SDC of func, shift and capture from the sign-off mode files; Liberty of func and shift at SS and FF | written (`make views`, five sessions) | R29 | met |
| No shape or via above M7 in the final GDS | none | none (39 layers, 246 cells) | R29, `scripts/check_gds_layers.py` | met |
| Power grid's share of the M6 and M7 tracks (own bound) | at most 35% | M6 17.1%, M7 24.6% | R29, `scripts/track_share.tcl` | met |
| Rail stretches without a via stack to M5 (own bound, specification, section 10) | none over 10 um | none over 4,766 rails (R27 and R28: eight, up to 43.2 um) | R29, `scripts/check_rails.tcl` | met |
| SLVT share of cells | at most 28% | 16.01% of 206,462 cells | R29, `scripts/check_slvt.py` | met |
| Slew and capacitance (Liberty and SDC limits) | none above | 6 pins above the 320 ps slew limit at SS in every mode (worst 358.0 ps), none at TT or FF, no driver above its capacitance limit | R29, whole signoff run | open |
| DRC (kit deck, sampled windows) | no class beyond a stock block's | pass | R29, whole signoff run | met |
| LVS (metal and vias traced to the pins) | no short or open | pass | R29, whole signoff run | met |
| Layout self-test of the project's checks | every case as expected | 9 of 9 cases | R29, `scripts/selftest_layout.sh` | met |
| Nothing above M7 in the reduced kit | none | none | `make check-kit` | met |

The clock tree: synthesis gives one clock gate to each enable, and the flow splits every gate into copies of at most 24 registers within 50 um (ICGx4, ICGx8DC for the widest groups), has the tree builder build the gates' clock net alone, so that no buffer stands below a gate, and delays each early branch ahead of its gate or leaf buffer (`flow/scripts/clock_gates.tcl`, `cts.tcl`; specification, section 11). The worst setup paths are the leg-best queue's read select into the response beat and the lanes' S2 change count into `quote_free`. The hold misses after the tree, most of them scan inputs fed by a chain neighbour on another branch, are mended by hold cells after the tree and by the repairs after the global route and on the routed parasitics. Global routing has no overflow on the hub of 165 um. The run records (runs R12 to R29) give how each step was reached and what was tried and left.

The cell count passes the locked bar but stays about three times the planned 50,000: one evaluation per lane per cycle needs about 12,000 cells of arithmetic per lane, and the implied-in table holds 9,088 flip-flops because every macro is taken (specification, section 8.1). The update interval met 8.0 cycles in the fourth attempt (R25, after runs R06, R10 and R11), and only at the draw that signoff runs; the other draws have more evaluations per update than the 24 of the requirements, and the cell count lies too close to its ceiling for deeper quote queues (specification, section 5).

The scan shift simulation (`scripts/scan_shift.py`) simulates the scan cone of the netlist only (all scan flops, clock gates and the buffers on clock, `scan_en` and chain nets), because Verilator did not build the whole netlist in reasonable time; with the scan input of one flip-flop tied low (`--break-chain`) it fails on that flip-flop's chain. The project's own checks are each shown to fail on a bad input: `scripts/check_selftest.sh` (SLVT share, GDS layers, reduced kit; run in CI) and `scripts/selftest_layout.sh` (track share, rail via stacks, floorplan and chains, clock skew and the scan shift through a broken chain, on damaged copies of the stage databases; run by `make signoff`).

## Test command

```
make ci THREADS=8
```

`.ci/run` calls it on a clean checkout. In a build folder of its own (`build/ci`) it runs, side by side: the reduced kit and its check, the Icarus reset check, `signoff run signoff/ipe.toml --only lock,design,bench,coverage,mutants`, the self-test of the project's checks that need no layout (`scripts/check_selftest.sh`), and the flow from synthesis through the quick global placement and scan stitching, followed by the checks of every mode (an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply fails it), the floorplan and scan check (`scripts/check_floorplan.tcl`) and `signoff run --early` on the stitched database. It took 17 minutes with eight threads on a clean clone of commit b19821d, before coverage joined, 51 minutes on a clean clone of commit f0c3b88 while a detailed route took 14 of the machine's 15 cores, 24 minutes on a clean clone of commit ed9ab7d beside a signoff run, 19 minutes on a clean clone of commit 764acf9 beside signoff checks and a global route, 20 minutes on a clean clone of commit f07f5af beside a detailed route and a signoff routing check, 11 minutes on a clean clone of commit b82430f beside signoff's routing, DRC and macro checks, 8 minutes on a clean clone of commit 7e5afdb beside signoff's rtl check, 9 minutes on a clean clone of commit da4caa2 beside a detailed route, 9 minutes on a clean clone of commit 64f08ed, and 12 minutes on a clean clone of commit df32421, with the mutant draw (9 minutes of it), beside a detailed route, and 10 minutes on a clean clone of commit 55c22dc beside a signoff run.

## Tools

The project needs these installed tools: the `signoff` command (the sign-off of this block; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout and Python 3. `make kit` builds the reduced ASAP7 platform under `build/kit/asap7` from the installed one.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of `ipe_top` and its units, one module per file |
| `model/` | Reference model of the quotes, used by the testbench |
| `tb/` | Top-level testbench, four-state reset check, SRAM simulation models |
| `doc/` | Specification, interface specification, design review table |
| `flow/` | ORFS configuration, constraints by mode, the flow's Tcl stages; `flow/retired/` holds steps tried and left out of the flow (the useful skew of run R24, `eco_skew.tcl`, which runs at commit 91d580c with `ECO_SKEW=1`) |
| `scripts/` | Kit reduction and its check, floorplan and scan check, reset check, scan shift, clock skew, track share, rail via stacks, SLVT share, GDS layers, feed points, self-tests of these checks; setup misses summed by register group (`tns_groups.tcl`, `tns_compare.py`) |
| `signoff/` | Sign-off configuration, locked limits, pending items |
| `runs/` | Run table and the record of each run that decided something |

`make place` runs synthesis through detailed placement into `build/ipe`, `make repair` the timing repair, `make cts` the clock tree with its branch balance (`4_1_tree.odb`) and its timing repair (`4_cts.odb`), and `make groute`, `route`, `final`, `gds` and `views` the stages after it; `make eco` repairs the routed database, and `make final ECO=1` reads the repaired one; `make eco-round FROM=build/ipe BUILD_DIR=build/NAME` runs a last round of slew and hold repair alone on a final database in a folder of its own, routing only the nets that it touches; `make rail-round FROM=build/ipe-r28 BUILD_DIR=build/NAME` draws on a final database the rail via stacks that its grid stage did not (specification, sections 10 and 11.2) and routes only the nets near them. `make views` writes the hand-off views into `build/ipe/views`: GDS, abstract LEF, netlist, SPEF at SS and FF, the SDC of each mode (`ipe_top_func.sdc`, `ipe_top_shift.sdc`, `ipe_top_capture.sdc`) written from the sign-off mode files, and Liberty models of func and shift at SS and FF (`ipe_top_func_ss.lib` and so on), each written in a session of its own mode and corner under those constraints. `make check-floorplan` and `make early` judge the placed database, `make bench` runs the testbench and coverage through `signoff`, and `make signoff` rebuilds everything with eight threads (the detailed route with 14, `ROUTE_THREADS`) and runs `signoff` with the project's own checks.
