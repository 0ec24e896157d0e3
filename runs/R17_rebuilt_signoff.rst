.. ----------------------------------------------------------------------------
.. R17_rebuilt_signoff.rst
.. The first pass built again from an empty build folder, and the signoff
.. checks that R16's run had not judged
.. ----------------------------------------------------------------------------

================================================================
R17 The first pass built again, and the checks R16 left unjudged
================================================================

R17 builds the first pass again from an empty build folder with the flow of
commit 9a3ff2c (R16's flow; the tree stage shares its arrival procedure with
the clock-wire list since commit ed9ab7d), eight threads up to the global
route and fourteen for the detailed route. R16's signoff run had not judged
the timing, macros, grid, routing, goals and record checks when it was
stopped, so R17's final database goes through those checks in runs of their
own, side by side (section 6).

1 Up to the clock tree
======================

Synthesis, floorplan, placement, the tree and the hold chains give R16's
figures to the digit; the total negative slack after the tree's repair is
1.0 ps larger.

.. code-block:: text

   synthesis    159015 cells, elapsed 225.91 s
   floorplan: cells 26789 um2, macros 33117 um2, die 691.20 x 172.80 um, core 686.88 x 168.48 um, utilization 51.77%
   macros: slice 103.31 um, hub 67.00 um centred at x = 345.60 um
   global place elapsed 1434.01 s
   repair_place: wns max -0.6, tns max -1.2 (before -132.9, -17811.3)
   cts: balance gates, target 778.4 ps at SS, 774 delay buffers
   cts: balance leaves, target 787.0 ps at SS, 2392 delay buffers
   tree                     ss         -323.0       -61923.8     -108.4
   tree                     ff          180.1            0.0      -88.0
   cts_repair: 33733 hold cells in 29782 chains, 98 endpoints left to the resizer
   repair                   ss         -109.9       -35719.9       10.8
   repair                   ff          175.8            0.0       -4.7
   Design area 65957 um^2 57% utilization.

2 Global route
==============

From the same netlist and placement but for that picosecond, the global
route ends with an overflow of 152 (R16: 161), in the same spot at x 350 to
450 um and y 80 to 160 um, where lane 3's leg-copy read data crosses the
implied-in table. Its timing is worse than R16's: the clock leaves of the
table's gates again lose up to 226 ps on a wire.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2022392        685437           33.89%             2 /  0 /  8
   M3             2964002       1181023           39.85%             0 /  1 /  1
   M4             2558270        780321           30.50%             1 /  0 / 16
   M5             2810152        501765           17.86%             0 /  3 / 56
   M6             2147173        562432           26.19%             2 /  0 / 26
   M7             1918306         39318            2.05%             0 /  3 / 45
   Total         14420295       3750296           26.01%             5 /  7 / 152
   [INFO GRT-0303] Global routing runtime = 00:40:33
   routed                   ss         -502.3      -172887.4     -229.4
   routed                   ff          -66.1         -546.1     -196.8
   elapsed 3496.32 s, peak 8896820 kB

   clock_wires routed: 9488 clock nets, worst wire delay at SS
     wire_ps  fanout box_w_um box_h_um  net / latest load
       226.2      10     60.1     29.7  clknet_3_0__leaf__050061_ / u_leg_best.g_table[0].entry_n[0][1490]$_DFF_P_/CLK
       218.8      14     72.0     26.7  clknet_3_2__leaf__050051_ / u_leg_best.g_table[0].entry_n[0][716]$_DFF_P_/CLK
       218.7      10     59.9     24.3  clknet_3_0__leaf__050064_ / u_leg_best.g_table[0].entry_n[0][1703]$_DFF_P_/CLK

R17's flow differs from R16's only in the tree stage's reorganised code
(commit ed9ab7d, meant to keep its function); whether that or the repair
itself gives the one picosecond was not traced. Either way the global route
turns it into 9 fewer overflows and 85 ps more setup loss, so the figures of
a first pass on this floorplan spread by some tens of picoseconds from run
to run, which changes no verdict.

3 Detailed route
================

Bounded as in R16 to the router's first two iterations, on 14 threads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 21943.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing      95    675      0   3307      0   1105      0    102      0      8      0      1
   CutSpcTbl            0      0      0      0    302      0    161      0     33      0      7      0
   EOL                  0   1255      0    312      0    155      0     27      0      7      0      1
   Metal Spacing        0    528      0   1384      0    139      0     25      0      6      0      1
   Recheck             12   1005      0    714      0     85      0      6      0      1      0      0
   Short                0    903     18    227      7    274      4     43      2     39      1      3
   eolKeepOut           0   6987      0   1079      0    724      0    132      0     38      0      3
   Total wire length = 2173259 um.
   detail_route: 21943 DRC violations, 0 antenna nets
   elapsed 5172.18 s, peak 23400880 kB

4 Final stage
=============

Fill, database, netlist and extraction took 1,073 s on eight threads, the
GDS stream 68 s. The flow's own timing with extracted parasitics
(``reports/6_final.rpt``, flow constraints):

.. code-block:: text

   6_final                  corner      setup            tns       hold
   6_final                  ss         -550.2      -189436.5     -276.0
   6_final                  ff         -122.2        -5355.5     -197.1
   report_clock_skew: 415.3 ps setup skew at SS, 302.2 ps at FF
   max slew: 2,542 pins above 320 ps (worst _149284_/A1, 811.2 ps)
   max capacitance: 12 pins (worst _212880_/Y, 52.46 fF against 23.04)
   Design area 65957 um^2 57% utilization.

R16 gave -486.1 and -192.8 ps at SS: the worst setup paths are again the
reads of the implied-in table's queue into ``response_beat``, and the worst
hold paths run between the table's own registers, whose clock leaves the
global route lengthened.

5 The project's checks
======================

Run one by one on one thread each (scan shift on two) beside the signoff
runs of section 6:

.. code-block:: text

   power_sources: the M7 feed points written from 6_final.odb (85 VDD, 85 VSS) equal signoff/ipe_sources.toml
   check_gds_layers: PASS, nothing above M7 in build/ipe/6_final.gds (39 layers, 228 cells)
   check_slvt: PASS, SLVT 15.86% of 208,383 cells (limit 28%) in build/ipe/6_final.v
   track_share: PASS, at most 35.0% of each layer (build/ipe/6_final.odb)
     M6 17.1%, M7 24.6%
   check_floorplan: PASS (build/ipe/6_final.odb)

   corner sinks       count    min_ps   mean_ps    max_ps spread_ps
   ss     register    37961     782.6     833.1    1158.5     375.9
   ss     macro          22     803.7     822.2     853.3      49.6
   ff     register    37961     512.0     547.6     771.2     259.2
   ff     macro          22     528.6     547.6     569.4      40.8
   corner      skew_ps    worst_sram_ps   verdict
   ss            375.9            -29.4      FAIL
   ff            259.2             21.9      FAIL
   clock_skew: FAIL (skew limit 120.0 ps, SRAM offset limit 40.0 ps)

and the scan shift simulation of the final netlist passes:

.. code-block:: text

   scan_shift: 208405 instances, 37939 scan flops, 71825 instances in the scan cone, 4556 shifts per chain
   SCAN PASS 16 chains of 2371 to 2372 flops, 4556 shifts

The skew fails as in R16 (365.6 and 334.1 ps), for the long leaves of
section 2; the SRAM clock pins now lie within the 40 ps bound of the
registers' mean at both corners (R16: -53.3 ps at SS).

6 Signoff checks
================

R16's signoff run was stopped before it had judged the checks macros, grid,
routing, corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions, levels, goals, faults and record. The signoff command lets a
step that opens the database run beside another only while its estimate of
memory fits: it counts 60 times the database's size for itself and 22 times
for each such step, against four fifths of the machine's memory. R17's final
database has 700 MB, so the estimate alone exceeds the machine's 48 GB and
every step on the database runs by itself, one after the other; the nine
timing sessions then take about two hours on their own. Most of the
database is filler: of its 1,764,639 instances 1,542,058 are the plain
fillers that the final stage places (``FILLER`` and ``FILLERxp5``; the
routed database before them has 359 MB). Decap cells of several sites,
placed before the detailed route where their M1 can still be routed round,
would take most of that space in far fewer instances; that is left for the
next pass. R17 therefore ran
the checks in runs of their own (``--only``, each with ``--record`` and its
own ``--out``), side by side, as far as the session allowed:

.. code-block:: text

   signoff run signoff/ipe.toml -j 2 --only lock,design,bench,coverage,mutants,size --record --out build/signoff-function
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 33 s
   PASS  size         2 of 2 items passed, 55 s
   OPEN  bench        15 of 16 items passed, 609 s
   OPEN  coverage     1 of 2 items passed, 766 s
   OPEN  mutants      0 of 1 items passed, 792 s
   N/A   record       2 figures were written to runs/signoff.csv, not compared
   figures: bench_idle_latency_cycles=13 synth_cells=1.5899e+05

   signoff run signoff/ipe.toml -j 2 --only macros,grid,routing,levels,goals,faults,placement,antenna,frozen,rebuilt,structure,equiv --record --out build/signoff-layout
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  structure    7 of 7 items passed, 164 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 271 s
   PASS  placement    4 of 4 items passed, 1170 s
   PASS  grid         7 of 7 items passed, 1612 s
   PASS  macros       15 of 15 items passed, 2858 s
   FAIL  routing      4 of 45 items passed, 6123 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   ERROR goals        0 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       4 figures were written to runs/signoff.csv, not compared
   figures: die_area_um2=1.1944e+05 core_area_um2=1.1573e+05 cell_area_um2=32426 wire_length_um=2.1733e+06

The routing check tries each strip of the die at three tile sizes (17, 21.3
and 13.1 um) and keeps a marker that shows at every size; each size took
about half an hour here. It passes the die outline, the top layers and
opens (none of 209,483 signal nets), and fails 20,106 rule markers in 41
rule and layer items (most: end-of-line keep-out on M2, 6,984; corner
spacing on M3, 3,305; metal spacing on M3, 1,379; shorts on M2, 905) and
1,425 shorts between nets, as the bounded detailed route left them (21,943
router violations). ``signoff/pending`` lists it as ``ipe:routing``.

Goals can only take figures from the same run, so they were run once more
with the bench beside them:

.. code-block:: text

   signoff run signoff/ipe.toml -j 3 --only bench,goals,levels,faults --record --out build/signoff-goals
   OPEN  bench        15 of 16 items passed, 134 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   ERROR goals        1 of 3 items passed, 0 s
           error bench_fanout_per_update: this run measured no figure bench_fanout_per_update; it has bench_idle_latency_cycles, bench_max_idle_latency_cycles, bench_min_idle_latency_cycles, rtl_simulation_s
           error bench_update_interval_cycles: this run measured no figure bench_update_interval_cycles; ...
   N/A   faults       no [[fault]] is listed for this run

The idle-latency goal passes (13 against at most 14 cycles); the update
interval and the fan-out come from the workload run, which fails its
update-interval check, and signoff takes no figure from a failing run, so
those two goals give an error, listed under ``ipe:goals:*``.

The timing checks were not started: alone they take about two hours here,
which did not fit beside the rebuild. DRC, LVS, gatesim, rtl, crossings,
power and IR were judged on R16's database only (runs/R16, section 6), and
the project's own checks of section 5 stand in for none of them. The layout
self-test ran again on R17's stage databases (two threads), every case as
expected:

.. code-block:: text

   SELFTEST track_share 2_3_pdn.odb expected pass: ok
   SELFTEST track_share bad_grid.odb expected fail: ok
   SELFTEST check_floorplan 3_3_place.odb expected pass: ok
   SELFTEST check_floorplan bad_floorplan.odb expected fail: ok
   SELFTEST check_floorplan bad_chain.odb expected fail: ok
   SELFTEST clock_skew bad_clock.odb expected fail: ok
   SELFTEST scan_shift 6_final.v expected fail: ok

7 Whole signoff run
===================

One whole run then judged R17's final database and GDS from the build
cache, on twelve cores and with ``--record``, beside R19's detailed route:

.. code-block:: text

   signoff run signoff/ipe.toml -j 12 --record --out build/signoff-full
   signoff 1.6d: ipe (block, asap7); logs in /var/cache/ipe-build/signoff-full
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 107 s
   PASS  size         2 of 2 items passed, 108 s
   OPEN  bench        15 of 16 items passed, 146 s
   OPEN  coverage     1 of 2 items passed, 149 s
   PASS  structure    7 of 7 items passed, 187 s
   N/A   antenna      the kit has no antenna rules
   OPEN  mutants      0 of 1 items passed, 438 s
   PASS  equiv        6 of 6 items passed, 520 s
   OPEN  gatesim      22 of 24 items passed, 972 s
   PASS  grid         7 of 7 items passed, 1156 s
   PASS  rtl          6 of 6 items passed, 2562 s
   OPEN  drc          3 of 17 items passed, 3569 s
   OPEN  lvs          6 of 7 items passed, 6058 s
   PASS  placement    4 of 4 items passed, 7931 s
   OPEN  power        0 of 1 items passed, 9424 s
   OPEN  ir           0 of 1 items passed, 9424 s
   PASS  crossings    4 of 4 items passed, 9607 s
   FAIL  electrical   0 of 19 items passed, 10550 s
   PASS  parasitics   3 of 3 items passed, 10556 s
   FAIL  slack        33 of 54 items passed, 10578 s
   PASS  corners      14 of 14 items passed, 10578 s
   (still running at the commit of this record: the constraint audits, macros,
   routing, levels, goals, faults and record)

At the pace above (the shift mode's audit, then macros and the routing
check, each alone, the routing check about an hour and a half) the run could
not end before the session's end, which stops it. The four constraint checks
(clocks, sdc, constrained, exceptions) have therefore never given a verdict;
macros, routing, goals, levels and faults judged R17 in the runs of their own
of section 6.

The nine timing sessions (three modes, SS, TT and FF) ran one after the
other, 13 to 20 minutes each, and then one constraint audit for each mode at
SS, about 75 minutes each. Corners and parasitics pass. Slack fails:

.. code-block:: text

   fail setup/func/SS: -0.49884 ns (at least 0), u_leg_best.g_queue[5].read_select[0]$_SDFFE_PP1P_/QN to response_beat[3]$_SDFF_PN0_/D; 1422 of 79924 endpoints miss, by 155.7 ns in all
   fail hold/func/SS: -0.26677 ns (at least 0), u_leg_best.g_table[0].entry_n[1][492]$_DFF_P_/QN to u_leg_best.g_table[0].entry_n[0][563]$_DFF_P_/SI; 1219 of 79924 endpoints miss, by 49.73 ns in all
   fail pulse_width/func/SS: -0.12607 ns (at least 0), u_leg_best.g_table[0].entry_n[0][1490]$_DFF_P_/CLK; 63 of 37939 endpoints miss, by 3.457 ns in all
   fail setup/func/TT: -0.22732 ns (at least 0), ...; 166 of 79924 endpoints miss, by 20.81 ns in all
   fail setup/func/FF: -0.077466 ns (at least 0), ...; 65 of 79924 endpoints miss, by 2.099 ns in all
   fail hold/func/FF: -0.1854 ns (at least 0), u_leg_best.g_table[0].entry_n[1][1668]$_DFF_P_/QN to u_leg_best.g_table[0].entry_n[0][1455]$_DFF_P_/SI; 4397 of 79924 endpoints miss, by 159.4 ns in all

The capture mode repeats func, and shift passes setup and misses hold as
func does. The worst setup path crosses three wires of 184 to 245 ps (nets
of 46 to 50 fF that the global route led round its overflow); the minimum
pulse width fails at the implied-in table's clock pins, whose slow edges at
the end of the long leaves of section 2 raise the width they need (0.648 ns
low against 0.522 ns). Electrical fails in every mode and corner: 2,293 pins
above the slew limit of 320 ps at SS (1,824 at TT, 1,801 at FF; worst
768.8 ps at ``_177045_/C``) and 10 to 11 drivers above their capacitance
limit (worst ``_212880_/Y``, 49.9 fF against 23.04 fF). DRC now fails 14
rules in the 252 sampled windows (R16: 12), most at x 424 to 435 um and y 86
to 96 um, and LVS 943 shorts, among them VDD and VSS to signal nets (R16:
863). Bench, coverage, mutants, gatesim, power and IR stay open on the
workload run's update interval. Each miss stands in ``signoff/pending``
(``ipe:slack``, ``ipe:electrical``, ``ipe:drc``, ``ipe:lvs:shorts`` and the
workload rows).

8 Verdict
=========

R17 confirms R16's first pass and its misses, and it judged on a final
database, for the first time, grid and macros (both pass), routing (fail),
goals (error on the workload run), levels and faults (not applicable), and
its whole signoff run (section 7) judged the timing checks corners and
parasitics (pass), slack and electrical (fail). The congestion that causes
the clock skew, the hold misses and much of the setup loss is removed by the
wider hub of run R18, which run R19 takes to GDS.
