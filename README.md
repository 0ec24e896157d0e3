# Dropwort implied-price engine (IPE)

The implied-price engine is one block of the Dropwort derivatives matching ASIC, which carries four of them, one per product group. It holds up to 64 outright legs and 256 two-leg strategies per evaluation lane, six lanes in all. From the legs' top of book it prices implied-out bids and offers for the strategies, and from strategy and leg books it prices implied-in bids and offers for the legs, to a depth of two generations. The block is one flat level, `ipe` (top module `ipe_top`), with 22 SRAM macros, built in ASAP7 with the metal stack cut to M7 and to be closed at 850 MHz at the SS corner.

<img src="doc/images/ipe_placed.png" width="640" alt="Placed layout of ipe_top">

The picture shows the placed block of run R08 (`make image`, scaled down with ImageMagick): lanes 0 to 2 west and 3 to 5 east of the hub, with the definition memory and the leg copy of each lane on the north edge and its strategy book on the south edge, and the four fan-out banks in the middle, leg-link pins north and strategy-link pins south of the hub, clock, reset and scan pins on the west edge.

## Status

The block is **not signed off**. The RTL, the testbench, the constraints by mode and the flow through placement are in place; routing, GDS and the full `signoff` run have not been made. The testbench figures below come from commit 9c217cd (run R06), and the synthesis and placement figures from run R08 (the RTL of commit 6d65165). `runs/README.rst` lists every run.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Idle latency, first quote after its update | at most 14 cycles | 12 cycles (both paths) | R06, `ipe_tb test=latency_leg`, `latency_strat` | met |
| Sustained update interval | at most 8.0 cycles | 8.92 cycles | R06, `ipe_tb test=workload` | open |
| Evaluations per accepted update (workload) | at least 24.0 | 25.96 | R06 | met |
| Changed share c, implied-in changes k | recorded | 0.31, 0.50 | R06 | recorded |
| Testbench runs | 12 of 12 pass | 11 of 12 (workload rate) | R06 | open |
| Control outputs known after reset (Icarus, four-state) | none unknown | none in 893 edges | R06, `make xcheck` | met |
| Planned size | about 50,000 placed cells | 234,816 synthesized cells, 43,229 of them scan flops | R08 | open (about 5 times the plan) |
| Synthesized logic cells (`size` bar, 1.5 x 100,000) | at most 150,000 | 218,258 | R08 | open |
| Macros | 22 | 22 | R08 | met |
| Placed worst setup slack at SS (func, ideal clocks) | no worse than -59 ps (5% of 1,176 ps) | -284.1 ps (TNS -731 ns), hold +10.0 ps | R08 | open |
| Global-route overflow | 0 | 174, all on M4 ([map](doc/images/ipe_congestion.png)) | R08 | open |
| Starting utilization, outline | 52%, 4:1 | 52.07%, 734.40 x 183.60 um | R08, `make check-floorplan` | met |
| Scan chains | 16, equal within one flop | 16 of 2,701 or 2,702 flops (43,229) | R08, `make check-floorplan` | met |
| Nothing above M7 in the reduced kit | none | none | `make check-kit` | met |
| Setup and hold at SS and FF with extracted parasitics | 0 ps | not run | | open |
| SLVT share of cells | at most 28% | not measured | | open |
| Static IR drop per rail | within 3% | not run | | open |
| No shape or via above M7 in the final GDS | none | no GDS yet | | open |

The open items also stand in `signoff/pending`. The block is about five times the planned 50,000 cells: the plan's 5,000 cells per lane and 12,000 for the implied-in table do not hold for the function at one evaluation per lane per cycle (runs R01 to R04, specification section 8.1), and the placed timing misses by far more than 5% of the period. The clock tree, detailed routing, the GDS, the IR analysis, the scan shift simulation and the full `signoff` run have not been made.

## Test command

```
make ci THREADS=8
```

`.ci/run` calls it on a clean checkout. It builds and checks the reduced kit, runs the Icarus reset check and runs `signoff run signoff/ipe.toml --only lock,design,bench` (about one minute in all). Mutants join once every testbench run passes. `make ci-full` adds the flow from synthesis through global placement and scan stitching with the checks of every mode (an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply fails it), the floorplan and scan check, and `signoff run --early` on the placed database. Its checks passed on run R08, but it is not in CI yet, because synthesis, global placement and the mode checks take over an hour at this size.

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
| `scripts/` | Kit reduction and its check, floorplan check, reset check |
| `signoff/` | Sign-off configuration, locked limits, pending items |
| `runs/` | Run table and the record of each run that decided something |

`make place` runs synthesis through detailed placement into `build/ipe`, `make check-floorplan` and `make early` judge the placed database, and `make bench` runs the testbench through `signoff`.
