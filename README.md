# Dropwort implied-price engine (IPE)

The implied-price engine is one block of the Dropwort derivatives matching ASIC, which carries four of them, one per product group. It holds up to 64 outright legs and 256 two-leg strategies per evaluation lane, six lanes in all. From the legs' top of book it prices implied-out bids and offers for the strategies, and from strategy and leg books it prices implied-in bids and offers for the legs, to a depth of two generations. The block is one flat level, `ipe` (top module `ipe_top`), with 22 SRAM macros, built in ASAP7 with the metal stack cut to M7 and to be closed at 850 MHz at the SS corner.

<img src="doc/images/ipe_placed.png" width="640" alt="Placed layout of ipe_top">

<img src="doc/images/ipe_routed.png" width="640" alt="Routed layout of ipe_top, run R16">

The second picture shows the routed block of run R16 (`make image-final`, scaled down), a first pass on the first floorplan (hub of 67 um) with a bounded detailed route.

The first picture shows the placed block of run R18 (`make image`, scaled down with ImageMagick), on the adopted floorplan with a hub of 165 um: lanes 0 to 2 west and 3 to 5 east of the hub, with the definition memory and the leg copy of each lane on the north edge and its strategy book on the south edge, and the four fan-out banks in the middle, leg-link pins north and strategy-link pins south of the hub, clock, reset and scan pins on the west edge.

## Status

The block is **not signed off**. The RTL is frozen at commit 831ba2e (specification, section 8.2): its netlist gives the outline of 691.20 x 172.80 um (119,439 um2) at 51.77% starting utilization and 4:1. Two runs carry the figures below. Run R17 built the first pass again from an empty build folder with the flow of commit 9a3ff2c, on the first floorplan (hub of 67 um), eight threads up to the global route and fourteen for the detailed route; it repeats R16 up to the tree's repair (total slack 1 ps apart) and then spreads from it by some tens of picoseconds. Its global route leaves an overflow of 152 in one spot east of the hub and its detailed route, bounded to the router's first two iterations, 21,943 violations, so routing, DRC and LVS judge a dirty layout and the timing misses by far. Run R18 (commit 764acf9) widened the hub to 165 um, since the hub's units hold half the flip-flops: the same netlist then routes globally with no overflow and no clock wire loses more than 70 ps, against 226 ps on the first floorplan, and setup at SS at the global route goes from -502.3 to -163.7 ps. That floorplan is adopted; R18 stops at the global route, so the final and signoff figures below are still the first floorplan's. The figures come from R17 unless a row names another run; `runs/README.rst` lists every run, and `runs/R16_rebuilt_first_pass.rst`, `runs/R17_rebuilt_signoff.rst` and `runs/R18_wide_hub.rst` hold the records, with the worst setup and hold paths at SS and FF in R16's.

No whole `signoff run signoff/ipe.toml` has ended yet. R16's run (signoff 1.6d, -j 12, started on R16's final database) was stopped at hand-in after it had judged lock, design, size, structure, placement, equiv, rtl and crossings (pass), bench, coverage, mutants and gatesim (open on the workload run's update interval), power and IR (error: the workload run fails on the final netlist, so no activity and no figure), drc (12 rules in 252 of 1,260 sampled windows) and lvs (863 shorts, one of them VDD to VSS), with antenna, frozen and rebuilt not applicable. The signoff command lets a step on the database run beside another only while its memory estimate fits, and counts 60 times the database's size for itself: with a final database of 700 MB every such step runs alone, so its nine timing sessions take about two hours and a whole run over three. On R17's final database, runs of their own (`--only`, `--record`, side by side) judged lock, design, size, structure, equiv, placement, grid and macros (pass), bench, coverage and mutants (open, as on R16), routing (fail, open in `signoff/pending`: 20,106 rule markers in 41 rule and layer items and 1,425 shorts, no open, from the bounded detailed route), goals (error, open: the failing workload run gives no figure for the update-interval and fan-out goals), and levels and faults (not applicable). The eight timing checks (corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions) have never been judged, and record was only written (runs/R17, section 6). The signoff timing figures below are R16's nine timing sessions, read from their reports: setup fails by 432.9 ps at SS in the func mode and is met by 4.1 ps at FF; hold fails by about 190 ps at every corner. R17's own final report with the flow's constraints gives setup -550.2 ps at SS and -122.2 ps at FF, hold -276.0 and -197.1 ps.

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
| Scan shift through every chain (Verilator, scan cone of the netlist) | every chain passes | SCAN PASS 16 chains of 2,371 to 2,372 flops, 4,556 shifts, on the final netlist with its hold cells | R17 (and R16), `scripts/scan_shift.py` | met |
| Clock skew over registers and SRAMs (own bound) | at most 120 ps | 375.9 ps at SS, 259.2 ps at FF on the final database with extracted parasitics (latest register 1,158.5 ps at SS against a mean of 833.1); R16: 365.6 and 334.1 ps | R17, `scripts/clock_skew.tcl` | open |
| SRAM clock against the registers' mean (own bound) | within 40 ps | -29.4 ps at SS, +21.9 ps at FF on the final database (R16: -53.3 and -39.0 ps) | R17, `scripts/clock_skew.tcl` | met |
| Setup after the clock tree at SS (estimated parasitics) | 0 ps | -109.9 ps (TNS -35.7 ns) after the bounded repair; on the hub of 165 um -123.8 ps (TNS -10.3 ns, R18) | R17 (as R16) | open |
| Hold after the clock tree (estimated parasitics) | 0 ps | +10.8 ps at SS, -4.7 ps at FF after 33,733 hold cells and the resizer; on the hub of 165 um +12.4 and +4.1 ps after 31,834 hold cells (R18) | R17 (as R16) | open |
| Global-route overflow | 0 | 152 (M2 8, M3 1, M4 16, M5 56, M6 26, M7 45) after 20 extra iterations, all in one spot at x 350 to 450 um, on the first floorplan; 0 on the hub of 165 um (R18) | R17, R18 | met on the adopted floorplan (R18) |
| Detailed-route violations | 0 | 21,943 after the router's first two iterations (bounded; R16: 21,536); the signoff routing check finds 20,106 rule markers and 1,425 shorts, no open | R17, signoff | open |
| Setup and hold at SS and FF with extracted parasitics | 0 ps | func: SS setup -432.9, hold -188.5; FF setup +4.1, hold -195.5; capture: SS setup -432.9, hold -188.5; FF setup +4.1, hold -195.5; shift: SS setup +4193.0, hold -188.5; FF setup +4543.1, hold -195.5 (ps, signoff timing reports of R16); R17 with the flow's constraints: SS setup -550.2, hold -276.0; FF setup -122.2, hold -197.1 (`reports/6_final.rpt`) | R16, signoff; R17, flow | open |
| Static IR drop per rail | within 3% | no figure: the power and IR checks need the workload run, which fails its update-interval check on the final netlist | R16, signoff | open |
| No shape or via above M7 in the final GDS | none | none (39 layers, 228 cells in the final GDS) | R17, `scripts/check_gds_layers.py` | met |
| Power grid's share of the M6 and M7 tracks (own bound) | at most 35% | M6 17.1%, M7 24.6% (final database) | R17, `scripts/track_share.tcl` | met |
| SLVT share of cells | at most 28% | 15.86% of 208,383 cells (final netlist) | R17, `scripts/check_slvt.py` | met |
| Slew and capacitance at SS (Liberty and SDC limits) | none above | about 2,200 pins above the 320 ps slew limit (2,226 in func at SS) and 8 drivers above their capacitance limit, on nets that routing lengthened, with no repair after the global route; 61 clock pins miss their minimum pulse width at SS | R16, signoff | open |
| DRC (kit deck, sampled windows) | no class beyond a stock block's | 12 rules fail in 252 of 1,260 windows, most in the congested spot | R16, signoff | open |
| LVS (metal and vias traced to the pins) | no short or open | 863 shorts, one of them VDD to VSS | R16, signoff | open |
| Layout self-test of the project's checks | every case as expected | 7 of 7 cases, in one piece | R16, `scripts/selftest_layout.sh` | met |
| Nothing above M7 in the reduced kit | none | none | `make check-kit` | met |

The open items also stand in `signoff/pending`. The cell count passes the locked bar but stays about three times the planned 50,000: one evaluation per lane per cycle needs about 12,000 cells of arithmetic per lane, and the implied-in table holds 9,088 flip-flops because every macro is taken (specification, section 8.1). The update interval missed 8.0 in three attempts (runs R06, R10, R11).

The clock tree is balanced by the flow after the tree builder: each early branch is delayed ahead of its gate or leaf buffer (runs R12 to R14). The worst paths after the tree are the clock-gate enables: each gate's clock pin leads the launching register by about 245 ps at SS. Three attempts at them have failed: an unbounded repair (R13), and gate clones near their registers with and without buffered enables and larger gates (R13 variant H, R15 variants I and J), because the tree builder still puts two buffer levels below each clone and the launching registers are late leaves. After the tree, the hold misses (about 30,000 endpoints, most of them scan inputs fed by a chain neighbour on another branch) are mended in one pass by chains of the kit's hold cells (HB4xp67, HB2xp67), which took the stage from over two hours to 43 minutes (R15). On the global route's parasitics setup falls to -416.9 ps and hold to -218.3 ps (R16), because the leaves of the implied-in table's clock gates, each about ten registers over 50 to 70 um, are routed round the one congested spot of the global route and lose up to 242 ps on a wire, against at most 76 ps on an estimate from placement or on a route of the clock nets alone (runs/R16, sections 2 and 3). The spot lies east of the first floorplan's hub of 67 um, over which the implied-in table spread; on the hub of 165 um (R18) the global route has no overflow and no clock wire loses more than 70 ps, setup at SS is -163.7 ps at the global route and -108.9 ps after the repair on its parasitics (on the clock-gate enables), and hold at FF -33.5 ps before that repair. The clock-gate enables, the repair after the global route and an unbounded detailed route are the next work.

The scan shift simulation (`scripts/scan_shift.py`) simulates the scan cone of the netlist only (all scan flops, clock gates and the buffers on clock, `scan_en` and chain nets), because Verilator did not build the whole netlist in reasonable time. With the scan input of one flip-flop tied low (`--break-chain`) it fails on that flip-flop's chain. The project's own checks are each shown to fail on a bad input: `scripts/check_selftest.sh` (SLVT share, GDS layers, reduced kit; run in CI) and `scripts/selftest_layout.sh` (track share, floorplan and chains, clock skew and the scan shift through a broken chain, on damaged copies of the stage databases; run by `make signoff`). The layout self-test ran in one piece in R16, and every case gave its expected verdict; `scripts/check_floorplan.tcl` now passes chains and test enables through the hold cells, after it had failed every chain of R15's final database while the scan shift simulation of the same netlist passed.

## Test command

```
make ci THREADS=8
```

`.ci/run` calls it on a clean checkout. In a build folder of its own (`build/ci`) it runs, side by side: the reduced kit and its check, the Icarus reset check, `signoff run signoff/ipe.toml --only lock,design,bench,coverage`, the self-test of the project's checks that need no layout (`scripts/check_selftest.sh`), and the flow from synthesis through the quick global placement and scan stitching, followed by the checks of every mode (an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply fails it), the floorplan and scan check (`scripts/check_floorplan.tcl`) and `signoff run --early` on the stitched database. It took 17 minutes with eight threads on a clean clone of commit b19821d, before coverage joined, 51 minutes on a clean clone of commit f0c3b88 while a detailed route took 14 of the machine's 15 cores, 24 minutes on a clean clone of commit ed9ab7d beside a signoff run, and 19 minutes on a clean clone of commit 764acf9 beside signoff checks and a global route. Mutants join once every testbench run passes. Coverage runs from RTL freeze on, and stays open without a figure while the workload run fails.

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
