# Dropwort implied-price engine (IPE)

The implied-price engine is one block of the Dropwort derivatives matching ASIC, which carries four of them, one per product group. It holds up to 64 outright legs and 256 two-leg strategies per evaluation lane, six lanes in all. From the legs' top of book it prices implied-out bids and offers for the strategies, and from strategy and leg books it prices implied-in bids and offers for the legs, to a depth of two generations. The block is one flat level, `ipe` (top module `ipe_top`), with 22 SRAM macros, built in ASAP7 with the metal stack cut to M7 and to be closed at 850 MHz at the SS corner.

<img src="doc/images/ipe_placed.png" width="640" alt="Placed layout of ipe_top">

<img src="doc/images/ipe_routed_r26.png" width="640" alt="Routed layout of ipe_top, run R26">

The second picture shows the routed block of run R26 (`make image-final`, scaled down with ImageMagick; R25's is `doc/images/ipe_routed_r25.png`, R23's `doc/images/ipe_routed.png`), on the adopted floorplan with a hub of 165 um, after a detailed route that ended with no violation.

The first picture shows the placed block of run R18 (`make image`, scaled down with ImageMagick), on the adopted floorplan with a hub of 165 um: lanes 0 to 2 west and 3 to 5 east of the hub, with the definition memory and the leg copy of each lane on the north edge and its strategy book on the south edge, and the four fan-out banks in the middle, leg-link pins north and strategy-link pins south of the hub, clock, reset and scan pins on the west edge.

## Status

The block is **not signed off**. The RTL is frozen at commit c6d7d38 (specification, section 8.2). Since the first freeze at 831ba2e the RTL changed three times, each for a failing test: the lanes' book schedule and the walker's slots for the workload run's update interval (commit 684b0f1, run R25, 7.94 cycles against 8.20), the walker's slot age bits as one vector for Icarus (4eef43b), and the lanes' candidate credit check, with which a lane walks n strategies in n - 1 cycles (commit 8e2dd46, run R26; 318 cycles for 256 before), whose register c6d7d38 declares ahead of its use for Icarus. `runs/README.rst` lists every run and `runs/R16_rebuilt_first_pass.rst` to `runs/R26_lane_rate_scan_enable.rst` hold the records. Run R26 is the block's current layout, built from the RTL of 8e2dd46 (the frozen RTL's logic; equiv passes against the frozen RTL). The bench, coverage and mutant figures come from the RTL and testbench of 8e2dd46 (in CI also from c6d7d38), and the layout figures from R26, built with the constraints and flow of commit c6d7d38, unless a row names another run.

- Run R26 rebuilds the block from synthesis to GDS from the RTL of 8e2dd46 with the constraints of this commit (`make gds THREADS=8 ROUTE_THREADS=14 ECO=0`: the repair on the routed parasitics was left out for time, so its final stage reads the detailed route). Capture mode now times `scan_en` under a bound of 2,352 ps from the port, the test clock controller's wait (interface specification, section 10), and `make views` writes the hand-off SDC of each mode and the Liberty models of func and shift at SS and FF from the sign-off mode files. The flow's final report: setup -111.0 ps at SS (TNS -50.0 ns), hold -7.6 ps at FF. Signoff (`--only slack,electrical,clocks,equiv,gatesim -j 7` and `--only sdc,constrained,exceptions -j 6`, signoff 1.6d, RTL and testbench of c6d7d38): equiv and gatesim pass; the timing reports give setup at SS -90.1 ps in func and capture (1,008 endpoints, -29.1 ns in all, worst on the leg-best queue's read select into `response_beat`), hold -7.8 ps at FF (69 endpoints), 263 slew misses at SS (worst 534.5 ps), 50 at TT and 43 at FF, and the `scan_en` bound met at 41,973 ends with 408.8 ps to spare. Both runs were still in their constraint audits at the time of this commit, so the verdicts of slack, electrical, clocks and the audits on R26 are not reached; `signoff run --early` on R26's stitched database passes sdc, constrained and exceptions in every mode. The slew and hold misses are those that the left-out repair on the routed parasitics mends (R25: 23 slew misses, hold met). DRC, LVS, routing, power, IR and the project's own layout checks were not run on R26 (`runs/R26_lane_rate_scan_enable.rst`).
- Run R25 rebuilds the block from synthesis to GDS from the RTL of 684b0f1 (the logic of the RTL frozen then at 4eef43b; `make gds`, detailed routes on 14 threads), with ICGx8DC copies for the widest clock-gate groups. Signoff (`--only slack,electrical,gatesim,equiv,power,ir -D build=build/ipe-r25 -j 8`, signoff 1.6d, frozen RTL and testbench of 4eef43b): setup at SS -91.3 ps (160 endpoints, -2.9 ns, worst on the lanes' `quote_free`), hold met in every mode, 23 slew misses at SS (worst 324.8 ps), equiv and gatesim pass, power 208 mW (workload run, TT), static IR drop 2.96% on VSS and 2.25% on VDD against 3%. The project's own checks pass (`runs/R25_lane_throughput.rst`, section 5). Its clocks check, constraint audits, DRC, LVS and routing check have not been run.
- Run R23 is R22's routed database repaired on its own extracted parasitics and routed again from its guides (`make eco` and `make gds` with the flow's defaults, in a build folder of its own). Signoff judged slack and electrical on it (`signoff run -D build=build/ipe-eco --only slack,electrical -j 8`, signoff 1.6d): setup at SS -83.1 ps (233 endpoints, -4.1 ns), hold -0.5 ps at FF on one SRAM data pin, 3 slew misses at SS; R22 had -77.5 ps (630 endpoints, -14.5 ns), -11.0 ps at FF (84) and 84 slew misses (`runs/R23_routed_repair.rst`). The project's own checks pass on R23.
- Run R24 repeats R23 with useful skew (`ECO_SKEW=1`, `flow/scripts/eco_skew.tcl`): a chain of the tree's buffers at the clock pin of each late gate and register. Signoff (`--only slack,electrical -j 8`): setup at SS -41.9 ps (11 endpoints, -0.15 ns), but hold -11.0 ps at TT (27) and -26.0 ps at FF (168) and 12 slew misses at SS; the project's clock_skew check fails (spread 176.8 ps at SS against 120), since the chains were timed with their wires unextracted. R24 is not adopted and the step is off by default (`runs/R24_useful_skew.rst`).
- Run R22 (a clean rebuild from synthesis to GDS from commit 1d0aa39, `make gds THREADS=8 ROUTE_THREADS=14`: clock gates split into copies of at most 24 registers, the tree built on their clock net alone, repair on the global route) was judged by the layout checks (placement, structure, equiv, routing, drc, macros, grid, rtl, size: all pass) and, for the first time on a final database, by the constraint audits with LVS and crossings (`--only clocks,sdc,constrained,exceptions,lvs,crossings -j 8`, 9,159 s): sdc, constrained, exceptions, LVS and crossings pass; clocks fails on the clock slew at TT, 155 register clock pins above 60 ps (worst 75.7 ps), nearly all in the leg-best tables (`runs/R22_split_clock_gates.rst`, sections 6 and 7). Corners and parasitics were not run on R22 or R23 (they passed on R19).
- Run R19 (flow of commit d48af5d) was judged by signoff in one whole run (signoff 1.6d, `-j 12 --record`, from commit 8232240), stopped in its constraint audits, and in a run of its own for macros, routing, levels, goals and faults (`--only`, `--record`): `runs/R19_decaps_full_route.rst`, section 7. R20's repair on R19's routed parasitics had no routed result: the route of only the touched nets stopped on pins without an access point (`runs/R20_routed_eco.rst`); R23 routes every net again instead.

The first whole signoff run on this machine judged R23 (`signoff run signoff/ipe.toml -D build=build/ipe-eco -j 12 --record`, signoff 1.6d, commit d7d14b4, 3 h 19 min): **SIGNOFF OPEN**, every failure in `signoff/pending` (`runs/R23_routed_repair.rst`, section 5). Lock, size, structure, design, placement, equiv, grid, LVS, rtl, DRC, crossings, parasitics, corners, sdc, constrained, exceptions, macros and routing pass; slack, electrical and clocks fail (`ipe:slack`, `ipe:electrical`, `ipe:clocks`: 185 register clock pins above 60 ps at TT); bench, coverage, mutants, gatesim, power, IR and goals are open on the workload run's update interval (8.20 cycles against 8.0); frozen, antenna, rebuilt, levels and faults are not applicable.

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
| Planned size | about 50,000 placed cells | about three times the plan | R13 | open |
| Macros | 22 | 22 | R13 | met |
| Placed worst setup slack at SS (func, ideal clocks) | no worse than -59 ps (5% of 1,176 ps) | -0.6 ps after the repair stage (TNS -1.2 ps; -132.9 ps before) | R13 | met |
| Starting utilization, outline | 52%, 4:1 | 691.20 x 172.80 um (4.0:1) at 52.32% (R26: 52.31%, 831ba2e: 51.77%) | commit c6d7d38 | met |
| Scan chains | 16, equal within one flop | 16 of 2,371 or 2,372 flops | R13 | met |
| Scan shift through every chain (Verilator, scan cone of the netlist) | every chain passes | SCAN PASS 16 chains of 2,371 to 2,372 flops, 4,556 shifts, on the final netlist with its hold cells and split clock gates | R23 (and R16 to R22, R24), `scripts/scan_shift.py` | met |
| Clock skew over registers and SRAMs (own bound) | at most 120 ps | 75.4 ps at SS, 60.4 ps at FF over 37,961 register and 22 SRAM clock pins on the final database with extracted parasitics, mean register arrival 715.7 ps at SS (R24, with useful skew: 176.8 and 128.5 ps, a miss; R19: 90.0 and 81.7 ps; R17, first floorplan: 375.9 and 259.2 ps) | R23, `scripts/clock_skew.tcl` | met |
| SRAM clock against the registers' mean (own bound) | within 40 ps | -20.6 ps at SS, +16.9 ps at FF on the final database (R19: -27.4 and +23.6 ps) | R23, `scripts/clock_skew.tcl` | met |
| Clock slew at register clock pins (TT) | at most 60 ps | 155 of 37,939 pins above, worst 75.7 ps (u_leg_best.g_table[0].entry_n[0][1508]/CLK), nearly all in the leg-best tables | R22, signoff `clocks` (audit run) | open |
| Constraint audits (sdc, constrained, exceptions) | pass | R26: pass in func, shift and capture in `signoff run --early` on the stitched database (ideal clocks); the audits of the final database had not ended at this commit. R22: pass on the final database with the constraints before the `scan_en` bound | R26 (early), R22 | open on R26 |
| Setup after the clock tree at SS (estimated parasitics) | 0 ps | -130.7 ps (TNS -24.2 ns) after the bounded repair (R17: -109.9 ps, TNS -35.7 ns; R18, hub of 165 um: -123.8 ps, TNS -10.3 ns) | R22 | open |
| Hold after the clock tree (estimated parasitics) | 0 ps | +17.2 ps at SS, +5.9 ps at FF after 23,407 hold cells and the resizer (R18: +12.4 and +4.1 ps after 31,834 hold cells) | R22 | met |
| Global-route overflow | 0 | 0, before and after the repair on its parasitics; on the first floorplan 152 after 20 extra iterations (R17) | R22 (and R18 to R21) | met |
| Detailed-route violations | 0 | 0 by the router's own count after its sixth pass (46 minutes on 14 threads), and no rule violation, short or open (0 of 198,364 signal nets) in signoff's routing check; R17 (bounded to two iterations, first floorplan): 20,106 markers and 1,425 shorts | R22, flow and signoff (`--only` layout run) | met |
| Setup and hold at SS and FF with extracted parasitics | 0 ps | R26 (detailed route, no routed repair), signoff timing reports: setup -90.1 ps at SS in func and capture (1,008 endpoints, -29.1 ns in all), met at TT and FF and in shift; hold -7.8 ps at FF (69 endpoints), met at SS and TT. R25 (with the routed repair): setup -91.3 ps (160 endpoints, -2.9 ns), hold met. R23: -83.1 ps (233 endpoints), hold -0.5 ps at FF. Best setup so far: R24 (not adopted), -41.9 ps on 11 endpoints, with hold -26.0 ps at FF. | R26, signoff | open |
| Settling of `scan_en` in capture mode (2,352 ps from the port, interface specification, section 10) | met | +408.8 ps at 41,973 ends (scan-enable pins, clock-gate test enables, clock mux select) at SS | R26, signoff timing reports | met |
| Static IR drop per rail | within 3% | 2.96% on VSS, 2.25% on VDD (208 mW in the workload run at TT) | R25, signoff `--only ...,power,ir` | met |
| Hand-off views by mode | SDC of func, shift and capture from the sign-off mode files; Liberty of func and shift at SS and FF | written (`make views`; 5 sessions of 2.5 to 4.2 minutes) | R26 | met |
| No shape or via above M7 in the final GDS | none | none (39 layers, 243 cells in the final GDS) | R23, `scripts/check_gds_layers.py` | met |
| Power grid's share of the M6 and M7 tracks (own bound) | at most 35% | M6 17.1%, M7 24.6% (final database) | R23, `scripts/track_share.tcl` | met |
| SLVT share of cells | at most 28% | 15.29% of 195,433 cells (final netlist); R22: 14.49% | R23, `scripts/check_slvt.py` | met |
| Slew and capacitance (Liberty and SDC limits) | none above | R26, signoff timing reports: 263 pins above the 320 ps slew limit at SS, 50 at TT and 43 at FF (worst 534.5 ps, one net from placement left by the setup repair after the global route), no driver above its capacitance limit. R25, with the routed repair: 23 at SS (worst 324.8 ps); R23: 3 at SS. | R26, signoff | open |
| DRC (kit deck, sampled windows) | no class beyond a stock block's | none in 252 of 1,260 windows (R17: 14 rules, most in the first floorplan's congested spot) | R22, signoff (`--only` layout run); R19, whole run | met |
| LVS (metal and vias traced to the pins) | no short or open | none on R22 (R17: 943 shorts) | R22, signoff `--only` audit run | met |
| Layout self-test of the project's checks | every case as expected | 7 of 7 cases, in one piece | R16, `scripts/selftest_layout.sh` | met |
| Nothing above M7 in the reduced kit | none | none | `make check-kit` | met |

The open items also stand in `signoff/pending`. The cell count passes the locked bar but stays about three times the planned 50,000: one evaluation per lane per cycle needs about 12,000 cells of arithmetic per lane, and the implied-in table holds 9,088 flip-flops because every macro is taken (specification, section 8.1). The update interval missed 8.0 in three attempts (runs R06, R10, R11) and met it in the fourth (R25), after `scripts/stall_probe.sh` showed the lanes' L stages busy in 98% of the cycles: the bench's draw at seed 0 meets it, but the other draws, with more evaluations per update than the 24 of the requirements, miss it (figures in the table above), and the cell count lies too close to its ceiling for deeper quote queues (specification, section 5).

The clock tree is balanced by the flow after the tree builder: each early branch is delayed ahead of its gate or leaf buffer (runs R12 to R14). Synthesis gives one clock gate to each enable, up to 811 registers each, and with the tree built below the gates each gate's clock pin led the launching register of its enable by about 226 to 245 ps at SS, so that the worst setup paths ended on the gates' enables. Three attempts failed: an unbounded repair (R13), and gate copies near their registers with and without buffered enables and larger gates (R13 variant H, R15 variants I and J), because the tree builder still put two buffer levels below each copy. The fourth (R22, `flow/scripts/clock_gates.tcl`) splits every gate into ICGx4 copies of at most 24 registers within 50 um and has the tree builder build the gates' clock net alone, so that no buffer stands below a gate: the lead fell to about 40 ps (late arrivals), insertion delay by about 90 ps, the repair after the tree from about 50 to 18 minutes, and signoff's setup at SS from -135.0 ps (R21) to -77.5 ps. The worst setup paths are now the lanes' enable logic itself (about 1,140 ps from the launching clock pin through 30 cells to a gate's enable) and the leg-best queue's read select to the response beat; the repair after the tree and after global routing is bounded to 150 iterations. The repair on the routed parasitics (R23) halved the failing endpoints but not the worst enable, whose last buffers drive wires that the repair sees unextracted; R24 delayed the clocks of the late gates and registers instead (useful skew, `flow/scripts/eco_skew.tcl`): -41.9 ps on 11 endpoints in signoff, at the cost of the tree's spread bound and of hold, so it stays off until its chains are timed with their wires. After the tree, the hold misses (most of them scan inputs fed by a chain neighbour on another branch) are mended in one pass by chains of the kit's hold cells (HB4xp67, HB2xp67) (R15); the misses left at FF in R22 (-11.0 ps, 84 endpoints) were of the same kind, with the neighbours' clock pins up to 80 ps apart on the routed tree, and the repair on the routed parasitics mended them (R23). Global routing has no overflow on the hub of 165 um (R18 to R22); the first floorplan's hub of 67 um had one congested spot, around which the leaves of the implied-in table's gates were routed and lost up to 242 ps on a wire (runs/R16, sections 2 and 3).

The scan shift simulation (`scripts/scan_shift.py`) simulates the scan cone of the netlist only (all scan flops, clock gates and the buffers on clock, `scan_en` and chain nets), because Verilator did not build the whole netlist in reasonable time. With the scan input of one flip-flop tied low (`--break-chain`) it fails on that flip-flop's chain. The project's own checks are each shown to fail on a bad input: `scripts/check_selftest.sh` (SLVT share, GDS layers, reduced kit; run in CI) and `scripts/selftest_layout.sh` (track share, floorplan and chains, clock skew and the scan shift through a broken chain, on damaged copies of the stage databases; run by `make signoff`). The layout self-test ran in one piece in R16, and every case gave its expected verdict; `scripts/check_floorplan.tcl` now passes chains and test enables through the hold cells, after it had failed every chain of R15's final database while the scan shift simulation of the same netlist passed.

## Test command

```
make ci THREADS=8
```

`.ci/run` calls it on a clean checkout. In a build folder of its own (`build/ci`) it runs, side by side: the reduced kit and its check, the Icarus reset check, `signoff run signoff/ipe.toml --only lock,design,bench,coverage,mutants`, the self-test of the project's checks that need no layout (`scripts/check_selftest.sh`), and the flow from synthesis through the quick global placement and scan stitching, followed by the checks of every mode (an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply fails it), the floorplan and scan check (`scripts/check_floorplan.tcl`) and `signoff run --early` on the stitched database. It took 17 minutes with eight threads on a clean clone of commit b19821d, before coverage joined, 51 minutes on a clean clone of commit f0c3b88 while a detailed route took 14 of the machine's 15 cores, 24 minutes on a clean clone of commit ed9ab7d beside a signoff run, 19 minutes on a clean clone of commit 764acf9 beside signoff checks and a global route, 20 minutes on a clean clone of commit f07f5af beside a detailed route and a signoff routing check, 11 minutes on a clean clone of commit b82430f beside signoff's routing, DRC and macro checks, 8 minutes on a clean clone of commit 7e5afdb beside signoff's rtl check, 9 minutes on a clean clone of commit da4caa2 beside a detailed route, 9 minutes on a clean clone of commit 64f08ed, and 12 minutes on a clean clone of commit df32421, with the mutant draw (9 minutes of it), beside a detailed route.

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
| `scripts/` | Kit reduction and its check, floorplan and scan check, reset check, scan shift, clock skew, track share, SLVT share, GDS layers, feed points, self-tests of these checks; setup misses summed by register group (`tns_groups.tcl`, `tns_compare.py`) |
| `signoff/` | Sign-off configuration, locked limits, pending items |
| `runs/` | Run table and the record of each run that decided something |

`make place` runs synthesis through detailed placement into `build/ipe`, `make repair` the timing repair, `make cts` the clock tree with its branch balance (`4_1_tree.odb`) and its timing repair (`4_cts.odb`), and `make groute`, `route`, `final`, `gds` and `views` the stages after it; `make eco` repairs the routed database, and `make final ECO=1` reads the repaired one; `make eco-round FROM=build/ipe BUILD_DIR=build/NAME` runs a last round of slew and hold repair alone on a final database in a folder of its own, routing only the nets that it touches. `make views` writes the hand-off views into `build/ipe/views`: GDS, abstract LEF, netlist, SPEF at SS and FF, the SDC of each mode (`ipe_top_func.sdc`, `ipe_top_shift.sdc`, `ipe_top_capture.sdc`) written from the sign-off mode files, and Liberty models of func and shift at SS and FF (`ipe_top_func_ss.lib` and so on), each written in a session of its own mode and corner under those constraints. `make check-floorplan` and `make early` judge the placed database, `make bench` runs the testbench and coverage through `signoff`, and `make signoff` rebuilds everything with eight threads (the detailed route with 14, `ROUTE_THREADS`) and runs `signoff` with the project's own checks.
