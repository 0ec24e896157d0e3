.. ----------------------------------------------------------------------------
.. R22_split_clock_gates.rst
.. Clean rebuild with the clock gates split and the tree on their clock net
.. ----------------------------------------------------------------------------

=====================================================================
R22 Clock gates split, tree on their clock net, repair on the route
=====================================================================

R22 rebuilds the block from synthesis to GDS (``make gds THREADS=8
ROUTE_THREADS=14``) from commit 1d0aa39, RTL of 831ba2e. It is the fourth
attempt at the clock-gate enables, after an unbounded repair (R13) and
copies of the gates near their registers (R13 variant H, R15 variants I
and J). Those copies failed because the tree builder still put two buffer
levels below each copy, so that the copy's clock pin still led its
registers by about 245 ps. Two flow changes:

- ``flow/scripts/clock_gates.tcl`` (called by ``cts.tcl``) splits each
  clock gate into copies of at most 24 registers within 50 um (half
  perimeter), on the gate's clock, enable and scan enable, sizes every gate
  to ICGx4_ASAP7_75t_SL and places it at its registers' centre. The tree
  builder is then given the gates' clock net alone (``-clk_nets clk``), so
  that each gate drives its registers with no buffer below it. The flow's
  branch balance, which delays each gate's clock pin by its registers'
  deficit, balances the gated branches. 515 gates became 2,252 (1,737
  copies).
- The repair on the global route's parasitics runs by default
  (``GRT_REPAIR=1``), its hold repair bounded to 1% of the instances in
  buffers. R21 went to detailed routing without it.

1 The tree
==========

On one tree-stage database, run once with the gates as synthesis gave them
(``CLOCK_GATE_SINKS=0``, as R21) and once split. A first form of the split
that still let the tree builder build below the copies (gates of at most 24
registers, ICGx1, as in R13 and R15) was worse, -260.3 ps at the tree and
-168.9 ps in the repair that followed, and was stopped.

.. code-block:: text

   as R21:   cts: balance gates, target 779.9 ps at SS, 451 delay buffers
             tree   ss   -184.7   -47456.5   -91.0
   split:    clock_gates: 515 gates, the largest with 811 registers, 1737 copies added
             cts: balance gates, target 683.9 ps at SS, 2014 delay buffers
             cts: balance leaves, target 691.3 ps at SS, 2340 delay buffers
             tree   ss   -196.9   -71510.8   -111.1

Insertion delay fell by about 90 ps. On the worst enable after the tree, the
gate's clock pin now comes 43 ps (late arrivals at SS) before the launching
register, against 226 ps in R21; what remains of the lead in the report is
the early derate on the two branches below their common point. The enable
nets now reach up to 34 copies each and were not buffered yet at this
stage, which is why setup at the tree is no better: the worst enable net
had a slew of 276 ps and the gate a setup time of 75 ps.

After the repair that follows the tree (``4_cts.odb``), in 18 minutes
(R21: 50):

.. code-block:: text

   repair                   ss         -130.7       -24226.0       17.2
   repair                   ff          158.9            0.0        5.9

The same stage as R21, stopped after 140 setup iterations, stood at
-129.8 ps with a TNS of -242.7 ns in the repair's own count; the split
one at -150.3 ps and -192.3 ns at the same point. The hold chains took
23,407 hold cells.

2 Global route and its repair
=============================

No overflow. Before the repair setup at SS was -142.7 ps (TNS -65.9 ns);
repair_design buffered 121 nets for slew, the bounded setup repair ended at
-84.4 ps on ``_251342__split_13/ENA``, and the hold repair reached its
margin of 5 ps. The stage took 48 minutes.

.. code-block:: text

   repair                   ss          -88.5       -20884.0       12.0
   repair                   ff          199.6            0.0        4.6

26 pins stay over the slew limit of 320 ps (worst place40722/A, 364.1 ps),
since the setup and hold repair came after repair_design.

The ``equiv`` and ``structure`` checks were run on the repaired tree-stage
database (``signoff run --only equiv,structure``, with that database given
as the final one): both pass, with the split gates proved as enables.

3 Detailed route and final stage
================================

The detailed route (14 threads) ended with no violation after its sixth
optimization iteration, in 2774 s (R21: 7553 s on 12 threads), at a peak of
24.5 GB; the final stage took 382 s and the GDS 23 s. Stage times before:
synthesis 197 s, global placement 706 s, repair 172 s, tree 410 s, repair
after the tree 1090 s, global route with its repair 2870 s. The final
database holds 194,521 cells (final netlist) in a design area of 64,640 um2
(56%).

Flow figures (final stage, flow constraints, extracted parasitics):

.. code-block:: text

   6_final                  corner      setup            tns       hold
   6_final                  ss          -92.8       -25506.4       12.8
   6_final                  ff          184.4            0.0      -10.6

4 Signoff
=========

``signoff run signoff/ipe.toml --only slack,electrical -j 12`` (signoff
1.6d), on the final database of this run, 3131 s:

.. code-block:: text

   fail setup/func/SS: -0.077508 ns (at least 0), g_lane[4].u_lane.s2_combo_n[279]$_DFF_P_/QN to _251342__split_13/ENA; 630 of 81660 endpoints miss, by 14.52 ns in all
   fail hold/func/TT: -0.001129 ns (at least 0), u_strat_tx.g_queue[4].store[3][2]$_DFF_P_/QN to u_strat_tx.g_queue[4].store[0][5]$_DFF_P_/SI; 1 of 81660 endpoints miss
   fail hold/func/FF: -0.011028 ns (at least 0), ... 84 of 81660 endpoints miss, by 0.2014 ns in all
   fail slew/func/SS: 84 pins over; worst place38754/A 0.4383 ns (at most 0.32), place34489/A 0.3876 ns (at most 0.32)
   fail slew/func/TT: 1 pins over; worst place38754/A 0.3377 ns (at most 0.32)
   fail slew/func/FF: 3 pins over; worst _230206_/C2 0.3204 ns (at most 0.32), _230198_/C2 0.3202 ns (at most 0.32)
   figures: period_ns=1.176 setup_slack_ns=-0.077508 hold_slack_ns=-0.011028

The same misses stand in shift and capture mode (setup at SS in capture
only); hold at SS, setup at TT and FF and every capacitance limit are met.
Against R21: setup at SS from -135.0 to -77.5 ps (926 to 630 endpoints,
-26.1 to -14.5 ns), hold at FF from -22.6 to -11.0 ps (144 to 84
endpoints), slew misses at SS from 163 to 84.

A run of the layout checks on the same database followed (section 6).

5 Worst paths and project checks
================================

``make worst-paths`` (``scripts/worst_paths.tcl``) on the final database,
lines of ``reports/6_final_paths.rpt`` (launch and capture clock pins,
margins, arrival and slack, in ps):

.. code-block:: text

   ==== worst setup path at SS
   Startpoint: g_lane[4].u_lane.s2_combo_n[279]$_DFF_P_
   Endpoint: _251342__split_13
                   53.6    3.6  697.9 ^ g_lane[4].u_lane.s2_combo_n[279]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                               1841.6   data arrival time
                   11.1    0.1 1758.5 ^ _251342__split_13/CLK (ICGx4_ASAP7_75t_SL)
                         -35.0 1723.5   clock uncertainty
                          60.1 1783.5   clock reconvergence pessimism
                         -34.7 1748.9   library setup time
                               -1841.6   data arrival time
                                -92.8   slack (VIOLATED)
   ==== worst hold path at SS
   Startpoint: u_strat_tx.g_queue[4].store[3][2]$_DFF_P_
   Endpoint: u_strat_tx.g_queue[4].store[0][5]$_DFF_P_
                   49.8    2.1  619.6 ^ u_strat_tx.g_queue[4].store[3][2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                736.5   data arrival time
                   67.3    6.7  747.9 ^ u_strat_tx.g_queue[4].store[0][5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                           8.0  755.9   clock uncertainty
                         -48.7  707.2   clock reconvergence pessimism
                          16.6  723.7   library hold time
                               -736.5   data arrival time
                                 12.8   slack (MET)
   ==== worst setup path at FF
   Startpoint: rst_n (input port clocked by clk_core)
   Endpoint: u_strat_tx.favoured[0]$_SDFFE_PP1P_
                   26.6    3.9  469.5 ^ g_lane[0].u_lane.walk_third[75]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                               1346.3   data arrival time
                   11.9    1.3 1578.6 ^ u_strat_tx.favoured[0]$_SDFFE_PP1P_/CLK (SDFHx1_ASAP7_75t_L)
                         -35.0 1543.6   clock uncertainty
                           0.0 1543.6   clock reconvergence pessimism
                         -12.9 1530.8   library setup time
                               -1346.3   data arrival time
                                184.4   slack (MET)
   ==== worst hold path at FF
   Startpoint: u_strat_tx.g_queue[4].store[3][2]$_DFF_P_
   Endpoint: u_strat_tx.g_queue[4].store[0][5]$_DFF_P_
                   29.0    2.3  408.3 ^ u_strat_tx.g_queue[4].store[3][2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                464.7   data arrival time
                   40.1    6.9  488.1 ^ u_strat_tx.g_queue[4].store[0][5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                           8.0  496.1   clock uncertainty
                         -31.2  465.0   clock reconvergence pessimism
                          10.4  475.3   library hold time
                               -464.7   data arrival time
                                -10.6   slack (VIOLATED)

The worst setup path runs 1,144 ps from the launching clock pin to the
gate's enable through about 30 cells of the lane's walk logic; the gate's
clock pin (early arrival 582.5 ps) stands 115 ps before the launching one
(late arrival 697.9 ps), of which the reconvergence credit returns 60 ps.
The worst hold path is a scan input whose chain neighbour sits under
another clock gate, on another branch of the tree: 80 ps apart at FF, one
HB2xp67 in the path.

Project checks on the final database: ``scripts/clock_skew.tcl`` PASS
(spread over 37,961 register clock pins 74.9 ps at SS and 59.9 ps at FF,
mean arrival 719.8 ps at SS against about 800 ps in R21; SRAMs -20.5 and
+16.7 ps from the registers' mean), ``scripts/check_gds_layers.py`` PASS
(39 layers, 239 cells), ``scripts/check_slvt.py`` PASS (14.49% of 194,521
cells), ``scripts/track_share.tcl`` PASS (M6 17.1%, M7 24.6%),
``scripts/check_floorplan.tcl`` PASS (16 chains of 2,371 to 2,372 flops,
every clock gate's test enable on ``scan_en``), ``scripts/scan_shift.py``
SCAN PASS (16 chains, 4,556 shifts, 64,253 instances in the scan cone). The
picture is ``doc/images/ipe_routed.png`` (``make image-final``).

6 Layout checks
===============

``signoff run signoff/ipe.toml --only placement,structure,equiv,routing,drc,macros,grid -j 12``
(signoff 1.6d) on R22's final database: all seven pass.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 50 s
   PASS  placement    4 of 4 items passed, 91 s
   PASS  equiv        6 of 6 items passed, 110 s
   PASS  grid         7 of 7 items passed, 404 s
   PASS  macros       15 of 15 items passed, 681 s
   PASS  drc          3 of 3 items passed, 1244 s
   PASS  routing      6 of 6 items passed, 1595 s
   figures: die_area_um2=1.1944e+05 core_area_um2=1.1573e+05 cell_area_um2=31109 wire_length_um=1.974e+06

Routing: 0 of 198,364 signal nets open, no short, no rule violation, no net
above M7. DRC: the deck ran on 252 of the die's 1,260 windows and found no
marker outside the 17 rules that stock blocks break too. Equiv proves the
split clock gates as enables (compared with ``scan_en`` and ``scan_mode``
at 0). ``--only rtl,size -j 8`` then passed too: rtl 6 of 6 items in
695 s (the final netlist matches the RTL, with ``scan_en`` and
``scan_mode`` at 0), size 2 of 2 (synth_cells 1.5899e+05 in the check's
count). Corners and parasitics were not run on R22; the bench, coverage,
mutants, gatesim, power, IR and goals stay open on the workload run as for
R19.

7 Constraint audits, LVS and crossings
======================================

``signoff run signoff/ipe.toml --only clocks,sdc,constrained,exceptions,lvs,crossings -j 8``
(signoff 1.6d) on R22's final database, 9,159 s in all. It is the first run
in which the four constraint checks judged a final database; each mode's
audit took about 33 minutes at SS, one mode at a time.

.. code-block:: text

   PASS  crossings    4 of 4 items passed, 1556 s
   PASS  lvs          7 of 7 items passed, 1939 s
   PASS  exceptions   3 of 3 items passed, 9157 s
   PASS  constrained  26 of 26 items passed, 9159 s
   FAIL  clocks       12 of 15 items passed, 9159 s
           fail slew/func/TT: 75.681 ps (at most 60), u_leg_best.g_table[0].entry_n[0][1508]$_DFF_P_/CLK; 155 of 37939 pins over
           fail slew/shift/TT: 75.681 ps (at most 60), ...; 155 of 37939 pins over
           fail slew/capture/TT: 75.681 ps (at most 60), ...; 155 of 37939 pins over
   PASS  sdc          30 of 30 items passed, 9159 s
   figures: timed_endpoints=2.4591e+05 exceptions=6 excepted_endpoints=0

The clock slew limit of 60 ps at TT is missed at 155 register clock pins,
154 of them in the leg-best tables (``u_leg_best.g_table[*].entry_n``). A
timer session on R23's final database (same tree) traced them to ICGx4 gate
copies of 23 or 24 registers in boxes of about 21 to 32 um by 15 to 26 um,
with clock slews of 91 to 98 ps at SS; most copies of the same size
elsewhere stay under 40 ps at TT. The split (``clock_gates.tcl``) sizes
every copy alike; larger gates or fewer registers a copy for these tables
are the fix, and are not made yet (``ipe:clocks`` in ``signoff/pending``).
