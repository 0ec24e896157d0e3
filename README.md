# Dropwort implied-price engine (IPE)

The implied-price engine is one block of the Dropwort derivatives matching ASIC, which carries four of them, one per product group. It holds up to 64 outright legs and 256 two-leg strategies per evaluation lane, six lanes in all. From the legs' top of book it prices implied-out bids and offers for the strategies, and from strategy and leg books it prices implied-in bids and offers for the legs, to a depth of two generations. The block is one flat level, `ipe` (top module `ipe_top`), with 22 SRAM macros, built in ASAP7 with the metal stack cut to M7 and to be closed at 850 MHz at the SS corner.

<img src="doc/images/ipe_placed.png" width="640" alt="Placed layout of ipe_top">

The picture shows the placed block of run R11 (`make image`, scaled down with ImageMagick): lanes 0 to 2 west and 3 to 5 east of the hub, with the definition memory and the leg copy of each lane on the north edge and its strategy book on the south edge, and the four fan-out banks in the middle, leg-link pins north and strategy-link pins south of the hub, clock, reset and scan pins on the west edge.

## Status

The block is **not signed off**, and no run has reached routing yet. The RTL is frozen at commit 831ba2e (specification, section 8.2): its netlist gives the outline of 691.20 x 172.80 um (119,439 um2) at 51.77% starting utilization and 4:1. The RTL, the testbench, the constraints by mode and the flow through placement, timing repair and the balanced clock tree have run on the frozen RTL (run R13). Global and detailed routing, extraction, GDS and the `signoff` run have not yet been run on it, so most sign-off checks have not judged the block. The figures below come from run R13 on the frozen RTL with the flow of commit b19821d, except where a row names another run. `runs/README.rst` lists every run.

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
| Scan shift through every chain (Verilator, scan cone of the netlist) | every chain passes | SCAN PASS 16 chains of 2,371 to 2,372 flops, 4,556 shifts (netlist of the balanced tree) | R13, `scripts/scan_shift.py` | met |
| Clock skew over registers and SRAMs (own bound) | at most 120 ps | 69.9 ps at SS, 72.8 ps at FF (balanced tree, before repair) | R13, `scripts/clock_skew.tcl` | met |
| SRAM clock against the registers' mean (own bound) | within 40 ps | +11.2 ps at SS, +26.6 ps at FF with the SRAMs hung one level higher (skew then 75.6 and 84.9 ps); +49.4 and +49.3 ps in R13 | R14, `scripts/clock_skew.tcl` | met |
| Setup after the clock tree at SS | 0 ps | -105.9 ps (TNS -23.5 ns) after the bounded repair; -306.5 ps (TNS -45.3 ns) before, clock-gate enables worst | R13 | open |
| Hold after the clock tree | 0 ps | -101.1 ps at SS, -98.1 ps at FF before the hold repair, 28,204 endpoints | R13 | open |
| Power grid's share of the M6 and M7 tracks (own bound) | at most 35% | M6 17.1%, M7 24.6% | R13, `scripts/track_share.tcl` | met |
| SLVT share of cells | at most 28% | 16.45% of 173,031 (netlist of the balanced tree) | R13, `scripts/check_slvt.py` | met |
| Global-route overflow (global routing alone, layer adjustments of the routing stage) | 0 | 0 on the repaired placement; with the balanced tree in, overflow was left after 15 extra iterations | R13 | open |
| Setup and hold at SS and FF with extracted parasitics | 0 ps | not run | | open |
| Static IR drop per rail | within 3% | not run | | open |
| No shape or via above M7 in the final GDS | none | no GDS yet | | open |
| Nothing above M7 in the reduced kit | none | none | `make check-kit` | met |

The open items also stand in `signoff/pending`. The cell count passes the locked bar but stays about three times the planned 50,000: one evaluation per lane per cycle needs about 12,000 cells of arithmetic per lane, and the implied-in table holds 9,088 flip-flops because every macro is taken (specification, section 8.1). The update interval missed 8.0 in three attempts (runs R06, R10, R11). The clock tree builder balanced the 515 clock-gate branches against the free flip-flops to within 241 ps only (run R12); the flow now delays each early branch ahead of its gate or leaf buffer, which brought the skew to 70 ps (run R13). The worst paths after the tree are the clock-gate enables, whose gate clock pins lead their registers by up to 250 ps; the repair after the tree gains slowly on them, and cloning the gates near their registers made the tree worse before repair (R13, variant H). That is the next work of the block, ahead of routing. The scan shift simulation (`scripts/scan_shift.py`) simulates the scan cone of the netlist only (all scan flops, clock gates and the buffers on clock, `scan_en` and chain nets), because Verilator did not build the whole netlist in reasonable time. On the netlist of R13's balanced tree it passes all 16 chains, and with the scan input of one flip-flop tied low (`--break-chain`) it fails on that flip-flop's chain. It had failed chains 1 and 5 there first, because it took only the scan outputs that the netlist assigns, while those two are driven by a buffer that the repair put on the port.

The project's own checks are each shown to fail on a bad input: `scripts/check_selftest.sh` (SLVT share, GDS layers, reduced kit; run in CI) and `scripts/selftest_layout.sh` (track share, floorplan and chains, clock skew and the scan shift through a broken chain, on damaged copies of the stage databases; run by `make signoff`). The layout self-test has not yet run in one piece, because its scan case reads the final netlist; its cases ran one by one on the databases of R13 (runs/R13, section 6).

## Test command

```
make ci THREADS=8
```

`.ci/run` calls it on a clean checkout. In a build folder of its own (`build/ci`) it runs, side by side: the reduced kit and its check, the Icarus reset check, `signoff run signoff/ipe.toml --only lock,design,bench,coverage`, the self-test of the project's checks that need no layout (`scripts/check_selftest.sh`), and the flow from synthesis through the quick global placement and scan stitching, followed by the checks of every mode (an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply fails it), the floorplan and scan check (`scripts/check_floorplan.tcl`) and `signoff run --early` on the stitched database. It took 17 minutes with eight threads on a clean clone of commit b19821d, before coverage joined. Mutants join once every testbench run passes. Coverage runs from RTL freeze on, and stays open without a figure while the workload run fails.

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
