# Dropwort implied-price engine (IPE)

The implied-price engine is one block of the Dropwort derivatives matching ASIC, which carries four of them, one per product group. It holds up to 64 outright legs and 256 two-leg strategies per evaluation lane, six lanes in all. From the legs' top of book it prices implied-out bids and offers for the strategies, and from strategy and leg books it prices implied-in bids and offers for the legs, to a depth of two generations. The block is one flat level, `ipe` (top module `ipe_top`), with 22 SRAM macros, built in ASAP7 with the metal stack cut to M7 and to be closed at 850 MHz at the SS corner.

<img src="doc/images/ipe_placed.png" width="640" alt="Placed layout of ipe_top">

<img src="doc/images/ipe_routed.png" width="640" alt="Routed layout of ipe_top, run R15">

The second picture shows the routed block of run R15 (`make image-final`, scaled down), a first pass with a bounded detailed route.

The picture shows the placed block of run R11 (`make image`, scaled down with ImageMagick): lanes 0 to 2 west and 3 to 5 east of the hub, with the definition memory and the leg copy of each lane on the north edge and its strategy book on the south edge, and the four fan-out banks in the middle, leg-link pins north and strategy-link pins south of the hub, clock, reset and scan pins on the west edge.

## Status

The block is **not signed off**. The RTL is frozen at commit 831ba2e (specification, section 8.2): its netlist gives the outline of 691.20 x 172.80 um (119,439 um2) at 51.77% starting utilization and 4:1. Run R15 took the frozen netlist for the first time through the clock tree, global and detailed routing, fill, extraction and GDS, and into `signoff run signoff/ipe.toml`, as a first pass: its detailed route was bounded to the router's first two iterations and left 21,265 violations, and its global route left an overflow of 162, so the routing, DRC and LVS checks judge a dirty layout, and its timing misses by far. The figures below come from run R15 (flow of commits 6c5b423 and f0c3b88 on the placement of R13 and the tree of R14), except where a row names another run. `runs/README.rst` lists every run.

`signoff run signoff/ipe.toml --record` was started on R15's final database and GDS (-j 10) and had not ended when the session closed, after 75 minutes: its static timing runs one mode and corner at a time, and 2 of the 9 had finished. What it judged before then: lock, design, size, structure, placement, equiv, crossings, grid and rtl pass; bench and coverage are open (the workload run); mutants stops on the workload run; gatesim fails only on the workload run; lvs fails with 913 shorts and drc fails 13 rules (first pass of the detailed route, section 4 of runs/R15); antenna, frozen and rebuilt are not applicable. Timing, parasitics, electrical, clocks, sdc, constrained, exceptions, corners, routing, macros, power, ir, goals and record were not reached, so the run has not judged every check. In its two finished timing runs at the typical corner, capture mode misses setup by 87.0 ps and both capture and shift miss hold by 205.2 ps.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Idle latency, first quote after its update | at most 14 cycles | 13 cycles (both paths) | `ipe_tb test=latency_leg`, `latency_strat`, commit 831ba2e | met |
| Sustained update interval | at most 8.0 cycles | 8.20 cycles | `ipe_tb test=workload`, commit 831ba2e | open |
| Evaluations per accepted update (workload) | at least 24.0 | 25.80 | commit 831ba2e | met |
| Changed share c, implied-in changes k | recorded | 0.31, 0.49 | commit 831ba2e | recorded |
| Testbench runs | 12 of 12 pass | 11 of 12 (workload rate) | commit 831ba2e | open |
| Random run over seeds | every seed passes | seeds 1 to 260 pass | `ipe_tb test=random +seed=N`, commit 43689d3 | met |
| Second-review cases SR-1 to SR-5 | covered by a test | all sequences pass | `doc/design_review.rst` | met |
| Control outputs known after reset (Icarus, four-state) | none unknown | none | `make xcheck` in CI | met |
| Coverage of lines and branches | at least 90% | not given: the check stops while a run fails | | open |
| Synthesized cells (`size` bar, 1.5 x 100,000, buffers and ties aside) | at most 150,000 | 146,470 (159,015 in all, 37,939 flip-flops) | R13 | met |
| Planned size | about 50,000 placed cells | about three times the plan | R13 | open |
| Macros | 22 | 22 | R13 | met |
| Placed worst setup slack at SS (func, ideal clocks) | no worse than -59 ps (5% of 1,176 ps) | -0.6 ps after the repair stage (TNS -1.2 ps; -132.9 ps before) | R13 | met |
| Starting utilization, outline | 52%, 4:1 | 691.20 x 172.80 um (4.0:1) at 51.77% | R13 | met |
| Scan chains | 16, equal within one flop | 16 of 2,371 or 2,372 flops | R13 | met |
| Scan shift through every chain (Verilator, scan cone of the netlist) | every chain passes | SCAN PASS 16 chains of 2,371 to 2,372 flops, 4,556 shifts, on the final netlist with its hold cells | R15, `scripts/scan_shift.py` | met |
| Clock skew over registers and SRAMs (own bound) | at most 120 ps | 369.1 ps at SS, 260.0 ps at FF on the final database with extracted parasitics (latest register 1,160.0 ps at SS against a mean of 838.1); 75.6 and 84.9 ps on R14's tree database with estimated parasitics | R15, `scripts/clock_skew.tcl` | open |
| SRAM clock against the registers' mean (own bound) | within 40 ps | -25.9 ps at SS, +26.5 ps at FF on the final database | R15, `scripts/clock_skew.tcl` | met |
| Setup after the clock tree at SS (estimated parasitics) | 0 ps | -109.9 ps (TNS -35.7 ns) after the bounded repair | R15 | open |
| Hold after the clock tree (estimated parasitics) | 0 ps | +10.8 ps at SS, -4.7 ps at FF after 33,733 hold cells and the resizer | R15 | open |
| Global-route overflow | 0 | 162 (M4 18, M5 81, M6 2, M7 61) after 20 extra iterations | R15 | open |
| Detailed-route violations | 0 | 21,265 after the router's first two iterations (bounded) | R15 | open |
| Setup and hold at SS and FF with extracted parasitics | 0 ps | not reached by the signoff run; at the typical corner setup -87.0 ps (capture mode), hold -205.2 ps (capture and shift); on the global route -330.7 ps and -212.4 ps at SS | R15 | open |
| Static IR drop per rail | within 3% | not reached by the signoff run | R15 | open |
| No shape or via above M7 in the final GDS | none | none (39 layers, 228 cells in the final GDS) | R15, `scripts/check_gds_layers.py` | met |
| Power grid's share of the M6 and M7 tracks (own bound) | at most 35% | M6 17.1%, M7 24.6% (final database) | R15, `scripts/track_share.tcl` | met |
| SLVT share of cells | at most 28% | 15.86% of 208,383 cells (final netlist) | R15, `scripts/check_slvt.py` | met |
| Nothing above M7 in the reduced kit | none | none | `make check-kit` | met |

The open items also stand in `signoff/pending`. The cell count passes the locked bar but stays about three times the planned 50,000: one evaluation per lane per cycle needs about 12,000 cells of arithmetic per lane, and the implied-in table holds 9,088 flip-flops because every macro is taken (specification, section 8.1). The update interval missed 8.0 in three attempts (runs R06, R10, R11).

The clock tree is balanced by the flow after the tree builder: each early branch is delayed ahead of its gate or leaf buffer (runs R12 to R14). The worst paths after the tree are the clock-gate enables: each gate's clock pin leads the launching register by about 245 ps at SS. Three attempts at them have failed: an unbounded repair (R13), and gate clones near their registers with and without buffered enables and larger gates (R13 variant H, R15 variants I and J), because the tree builder still puts two buffer levels below each clone and the launching registers are late leaves. After the tree, the hold misses (about 30,000 endpoints, most of them scan inputs fed by a chain neighbour on another branch) are mended in one pass by chains of the kit's hold cells (HB4xp67, HB2xp67), which took the stage from over two hours to 43 minutes (R15). On the global route's parasitics setup falls to -330.7 ps and hold to -212.4 ps, because some leaf clock nets are routed long (one loses 212 ps on a single wire); that and the enables are the next work, with a clean detailed route.

The scan shift simulation (`scripts/scan_shift.py`) simulates the scan cone of the netlist only (all scan flops, clock gates and the buffers on clock, `scan_en` and chain nets), because Verilator did not build the whole netlist in reasonable time. With the scan input of one flip-flop tied low (`--break-chain`) it fails on that flip-flop's chain. The project's own checks are each shown to fail on a bad input: `scripts/check_selftest.sh` (SLVT share, GDS layers, reduced kit; run in CI) and `scripts/selftest_layout.sh` (track share, floorplan and chains, clock skew and the scan shift through a broken chain, on damaged copies of the stage databases; run by `make signoff`). The layout self-test has not yet run in one piece (its cases ran one by one on the databases of R13); `scripts/check_floorplan.tcl` now passes chains and test enables through the hold cells, after it had failed every chain of R15's final database while the scan shift simulation of the same netlist passed.

## Test command

```
make ci THREADS=8
```

`.ci/run` calls it on a clean checkout. In a build folder of its own (`build/ci`) it runs, side by side: the reduced kit and its check, the Icarus reset check, `signoff run signoff/ipe.toml --only lock,design,bench,coverage`, the self-test of the project's checks that need no layout (`scripts/check_selftest.sh`), and the flow from synthesis through the quick global placement and scan stitching, followed by the checks of every mode (an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply fails it), the floorplan and scan check (`scripts/check_floorplan.tcl`) and `signoff run --early` on the stitched database. It took 17 minutes with eight threads on a clean clone of commit b19821d, before coverage joined, and 51 minutes on a clean clone of commit f0c3b88 while a detailed route took 14 of the machine's 15 cores. Mutants join once every testbench run passes. Coverage runs from RTL freeze on, and stays open without a figure while the workload run fails.

## Tools

The project needs these installed tools: the `signoff` command (the sign-off of this block; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout and Python 3. `make kit` builds the reduced ASAP7 platform under `build/kit/asap7` from the installed one.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of `ipe_top` and its units, one module per file |
| `model/` | Reference model of the quotes, used by the testbench |
| `tb/` | Top-level testbench, four-state reset check, SRAM simulation models |
| `doc/` | Specification, interface specification, design review table |
| `flow/` | ORFS configuration, constraints by mode, the flow's Tcl stages |
| `scripts/` | Kit reduction and its check, floorplan and scan check, reset check, scan shift, clock skew, track share, SLVT share, GDS layers, feed points, self-tests of these checks |
| `signoff/` | Sign-off configuration, locked limits, pending items |
| `runs/` | Run table and the record of each run that decided something |

`make place` runs synthesis through detailed placement into `build/ipe`, `make repair` the timing repair, `make cts` the clock tree with its branch balance (`4_1_tree.odb`) and its timing repair (`4_cts.odb`), and `make groute`, `route`, `final`, `gds` and `views` the stages after it. `make check-floorplan` and `make early` judge the placed database, `make bench` runs the testbench and coverage through `signoff`, and `make signoff` rebuilds everything with eight threads and runs `signoff` with the project's own checks.
