# Dropwort implied-price engine (IPE)

The implied-price engine is one block of the Dropwort derivatives matching ASIC, which carries four of them, one per product group. It holds up to 64 outright legs and 256 two-leg strategies per evaluation lane, six lanes in all. From the legs' top of book it prices implied-out bids and offers for the strategies, and from strategy and leg books it prices implied-in bids and offers for the legs, to a depth of two generations. The block is one flat level, `ipe` (top module `ipe_top`), with 22 SRAM macros, built in ASAP7 with the metal stack cut to M7 and to be closed at 850 MHz at the SS corner.

<img src="doc/images/ipe_placed.png" width="640" alt="Placed layout of ipe_top">

The picture shows the placed block of run R11 (`make image`, scaled down with ImageMagick): lanes 0 to 2 west and 3 to 5 east of the hub, with the definition memory and the leg copy of each lane on the north edge and its strategy book on the south edge, and the four fan-out banks in the middle, leg-link pins north and strategy-link pins south of the hub, clock, reset and scan pins on the west edge.

## Status

The block is **not signed off**. The RTL, the testbench, the constraints by mode and the flow through placement and timing repair are in place, and the back-end stages (timing repair, clock tree, routing, fill, GDS, hand-off views and `make signoff`) are written but have not yet taken a netlist to GDS. RTL freeze has not been declared. The figures below come from commit d01a152 (runs R11), except where a row names another run. `runs/README.rst` lists every run.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Idle latency, first quote after its update | at most 14 cycles | 13 cycles (both paths) | R11, `ipe_tb test=latency_leg`, `latency_strat` | met |
| Sustained update interval | at most 8.0 cycles | 8.20 cycles | R11, `ipe_tb test=workload` | open |
| Evaluations per accepted update (workload) | at least 24.0 | 25.80 | R11 | met |
| Changed share c, implied-in changes k | recorded | 0.31, 0.49 | R11 | recorded |
| Testbench runs | 12 of 12 pass | 10 of 12 (workload rate, conflation at a held `strat_out`) | R11 | open |
| Second-review cases SR-1 to SR-5 | covered by a test | all sequences pass | R11, `doc/design_review.rst` | met |
| Control outputs known after reset (Icarus, four-state) | none unknown | none | R11, `make xcheck` | met |
| Synthesized cells (`size` bar, 1.5 x 100,000, buffers and ties aside) | at most 150,000 | 146,487 (159,097 in all, 37,939 flip-flops) | R11 | met |
| Planned size | about 50,000 placed cells | about three times the plan | R11 | open |
| Macros | 22 | 22 | R11 | met |
| Placed worst setup slack at SS (func, ideal clocks) | no worse than -59 ps (5% of 1,176 ps) | -23.8 ps after the repair stage (TNS -373 ps; -165.5 ps before), hold +6.4 ps | R11 | met |
| Global-route overflow (placed database, five repair passes) | 0 | 235 (177 on M4, 58 on M2; [map](doc/images/ipe_congestion.png)) | R11 | open |
| Starting utilization, outline | 52%, 4:1 | 691.20 x 172.80 um (4.0:1) at 51.75% | R11 | met |
| Scan chains | 16, equal within one flop | 16 of 2,371 or 2,372 flops | R11 | met |
| Nothing above M7 in the reduced kit | none | none | `make check-kit` | met |
| Setup and hold at SS and FF with extracted parasitics | 0 ps | not run | | open |
| SLVT share of cells | at most 28% | not measured on a routed netlist | | open |
| Static IR drop per rail | within 3% | not run | | open |
| No shape or via above M7 in the final GDS | none | no GDS yet | | open |

The open items also stand in `signoff/pending`. The cell count passes the locked bar but stays about three times the planned 50,000: one evaluation per lane per cycle needs about 12,000 cells of arithmetic per lane, and the implied-in table holds 9,088 flip-flops because every macro is taken (specification, section 8.1). Placed timing meets the 5% bar after the repair stage; the worst remaining paths run from the candidate-queue selects of the implied-in table through its table read into the status response and broadcast registers. The update interval missed 8.0 in three attempts (runs R06, R10, R11). While `strat_out` is held, the strategy egress sends the first two waiting quotes of a lane even when newer ones replaced them, which the testbench catches (`test=backpressure`). The scan shift simulation (`scripts/scan_shift.py`) simulates the scan cone of the netlist only (all scan flops, clock gates and the buffers on clock, `scan_en` and chain nets), because Verilator did not build the whole netlist in reasonable time; it passed on the netlist of run R08.

## Test command

```
make ci THREADS=8
```

`.ci/run` calls it on a clean checkout. In a build folder of its own (`build/ci`) it runs, side by side: the reduced kit and its check, the Icarus reset check, `signoff run signoff/ipe.toml --only lock,design,bench`, and the flow from synthesis through the quick global placement and scan stitching, followed by the checks of every mode (an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply fails it), the floorplan and scan check (`scripts/check_floorplan.tcl`) and `signoff run --early` on the stitched database. It took 20 minutes with eight threads on a clean clone of commit 3bd0718. Mutants join once every testbench run passes, and coverage at RTL freeze.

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
