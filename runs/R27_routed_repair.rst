.. ----------------------------------------------------------------------------
.. R27_routed_repair.rst
.. Repair of R26's routed database, whole sign-off and the setup total
.. ----------------------------------------------------------------------------

==================================================================
R27 Repair of R26's routed database and whole sign-off
==================================================================

R27 is run R26's detailed route repaired on its own extracted parasitics and
routed again from its guides, then filled, extracted and streamed
(``make eco final gds image-final ECO=1 THREADS=8 ROUTE_THREADS=14`` in
R26's build folder, with R26's synthesis left as it was, since the frozen
commit c6d7d38 synthesises to another netlist of the same logic). The
netlist is that of 8e2dd46; equiv passes against the frozen RTL of
c6d7d38. The flow is that of commit 91d580c; the useful-skew step that its
``eco.tcl`` held behind ``ECO_SKEW=1`` was off and has since been moved out
of the flow.

1 Repair on the routed parasitics
=================================

The stage report (``reports/5_3_eco.rpt``), with the flow's constraints,
slack at SS and hold at SS and FF in ps, TNS in ps, and the pins above the
slew limit as the timer counts them:

.. code-block:: text

   routed     ss  -111.0  -50020.6    7.2      ff  225.4  0.0   -7.6   slew 368
   design     ss  -133.9  -52227.8    7.2      ff  225.4  0.0   -7.6   slew 116
   setup      ss   -39.1   -1313.8    7.2      ff  225.4  0.0  -12.8
   redesign   ss   -39.1   -1327.2    7.2      ff  225.4  0.0  -12.8   slew 106
   hold       ss   -39.1   -1327.0   10.7      ff  225.4  0.0    8.0   slew 106

The slew repair added 112 and then 31 buffers, the setup repair resized
1,843 cells (1,736 of them threshold swaps), copied 6 gates and split one
load, and the hold repair added 982 delay buffers: 1,132 cells in all, 49
moved and 46 of another footprint, and 10,640 nets (2,863 of them those of
neighbouring cells) routed again. The route of every net from its guide
ended in one round with no violation and no antenna net (4,090 s on 14
threads, 25.9 GB).

The final stage, with both corners' extracted parasitics:

.. code-block:: text

   6_final                  ss         -141.1       -21991.7       -6.6
   6_final                  ff          227.1            0.0      -19.9

The repair's own figures were far better than the route's. It times the
nets that it adds or changes without wires (the extracted parasitics stay
on the old nets; ``EST-0027``), so a gate copy looks fast until its net is
routed. The worst path of the final stage runs through one of the copies:

.. code-block:: text

   R26, detailed route, same endpoint (-105.3 ps):
    16   18.9   38.3   39.5 1421.4 v place34527/Y (BUFx6f_ASAP7_75t_SL)
     5    4.3   40.1   64.1 1485.5 v _156921_/Y (AND5x1_ASAP7_75t_SL)
   R27 (-141.1 ps):
     6    6.7   84.3  104.5 1465.3 v clone48412/Y (AO221x1_ASAP7_75t_R)
     5    4.4   40.0   51.1 1516.4 v _156921_/Y (AND5x1_ASAP7_75t_SL)

from ``u_leg_best.g_queue[5].read_select[1]`` to ``response_beat[36]``,
with the capture clock 106 ps earlier than the launch. The hold figure at
FF comes from two scan hops, each a flip-flop's QN straight into the next
one's SI across two clock-gate groups (a session with the fast corner alone
finds only these two):

.. code-block:: text

   -19.9 g_lane[4].u_lane.quote_n[74]/SI   <- u_strat_tx.g_queue[5].first[49]/QN
    -6.7 g_lane[4].u_lane.res_real_n[29]/SI <- u_strat_tx.g_queue[5].first[45]/QN

The capture clock of the first reaches its flip-flop 75 ps after the launch
clock; the hold repair had left it with its margin of 8 ps on the detailed
route's parasitics, and the clock nets, routed again with every other net,
moved it.

2 Signoff
=========

The whole run, ``signoff run signoff/ipe.toml -j 8 -D build=build/ipe
--record`` (signoff 1.6d, RTL and testbench of the frozen commit, beside
the project's own checks and two experiment runs), took 3 h 25 min
(12,275 s) and ends:

.. code-block:: text

   SIGNOFF FAIL ipe (not signed off): 24 passed; failed: ir; open: slack,
     clocks, electrical; not applicable: frozen, antenna, rebuilt, levels,
     faults, record

Each check:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  structure    7 of 7 items passed
   PASS  coverage     6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  macros       15 of 15 items passed
   PASS  parasitics   3 of 3 items passed
   OPEN  electrical   16 of 19 items passed
   OPEN  slack        43 of 54 items passed
   PASS  corners      14 of 14 items passed
   PASS  constrained  26 of 26 items passed
   OPEN  clocks       12 of 15 items passed
   PASS  sdc          30 of 30 items passed
   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 3.1306 % (at most 3), 21.9 mV at clkbal_917 (355.428, 126.63)

   PASS  exceptions   3 of 3 items passed
   PASS  routing      6 of 6 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared

The IR miss was not on the pending list when the run started, so the run
ends in FAIL; ``ipe:ir`` now lists it. VSS drops 2.97%, at 223.4 mW in the
workload run at TT (R25: 2.25% on VDD, 2.96% on VSS, at 208 mW); the
cause of VDD's rise was not investigated.

The failures:

.. code-block:: text

   fail setup/func/SS: -0.12361 ns (at least 0),
     u_leg_best.g_queue[5].read_select[1]$_SDFFE_PP0P_/QN to
     response_beat[36]$_SDFF_PN0_/D; 386 of 84946 endpoints miss, by 14.81 ns in all
   fail setup/capture/SS: the same
   fail hold/func/FF: -0.019048 ns (at least 0),
     u_strat_tx.g_queue[5].first[49]$_DFF_P_/QN to
     g_lane[4].u_lane.quote_n[74]$_DFF_P_/SI; 2 of 84946 endpoints miss, by 0.02553 ns in all
   fail hold/func/TT: -0.013315 ns, the same hop, 1 endpoint
   fail hold/func/SS: -0.005555 ns, the same hop, 1 endpoint
     (and the same in shift and capture)
   fail slew/func/SS: 10 pins over; worst _227732_/B 0.3581 ns (at most 0.32),
     place43114/A 0.347 ns (at most 0.32)  (the same in shift and capture)
   fail slew/func/TT (clocks): 60.564 ps (at most 60),
     u_leg_best.g_table[0].entry_n[1][1745]$_DFF_P_/CLK; 3 of 39445 pins over
     (the same in shift and capture)

Against R26 before the repair (its timing reports): setup -90.1 ps on
1,008 endpoints and -29.1 ns became -123.6 ps on 386 endpoints and
-14.81 ns; hold at FF -7.8 ps on 69 endpoints became -19.0 ps on 2; slew
misses 263, 50 and 43 at SS, TT and FF became 10, 0 and 0 (worst 534.5 to
358.1 ps). Against R25 (with its repair): setup -91.3 ps on 160 endpoints
(-2.9 ns), hold met, 23 slew misses at SS (worst 324.8 ps). The worst
``scan_en`` end of capture mode's bound is the clock mux select with
+708.7 ps.

Run R28 is a last round on R27 with the slew and hold repair alone
(``make eco-round FROM=build/ipe BUILD_DIR=build/ipe-r28``:
``ECO_SETUP=0``, only the touched nets routed again). It added 9 slew and
161 hold buffers (1,493 nets touched, 1,298 wires destroyed) and reached
+8.0 ps of hold at FF on the old parasitics. Its route needed rounds for
pins without an access point (one or two new pins a round, about 11
minutes each on 14 threads); the fourth was stopped by the kernel for
memory (25.4 GB beside the signoff run), and ``eco_route.sh`` was started
again by hand on 8 threads with the four pins found so far, which routed
with no violation and no antenna net (1,967 s, 23.9 GB). The final stage:

.. code-block:: text

   6_final                  ss         -138.9       -21599.2       12.3
   6_final                  ff          227.5            0.0        7.4

Its signoff timing run (``--only slack,electrical -D build=build/ipe-r28
-j 6``) had judged three of its nine sessions when this record was
written, from their reports:

.. code-block:: text

   func/FF   setup +233.0 ps  hold +6.3 ps   slew misses 0
   shift/FF  setup +4595 ps   hold +6.3 ps   slew misses 0
   shift/SS  setup +4290 ps   hold +12.3 ps  slew misses 7 (worst _227732_/B 358.0 ps)

The hold misses are mended; the slew misses stay, since the round's slew
repair buffers nets that keep their extracted parasitics and so sees no
gain. R28 has had no DRC, LVS or routing check, and R27 stays the current
layout.

3 Project's own checks
======================

On R27's final database and netlist (the commands of ``make signoff``, four
threads, beside the signoff run):

=====================================  ==========================================================
Check                                  Result
=====================================  ==========================================================
``scripts/clock_skew.tcl``             PASS: spread 72.8 ps at SS and 69.7 ps at FF over 39,467
                                       register clock pins (bound 120 ps); SRAMs within 24.8 and
                                       20.1 ps of the registers' mean (bound 40 ps)
``scripts/check_slvt.py``              PASS: SLVT 16.03% of 206,292 cells (at most 28%)
``scripts/check_gds_layers.py``        PASS: nothing above M7 (39 layers, 246 cells)
``scripts/track_share.tcl``            PASS: M6 17.1%, M7 24.6% (at most 35%)
``scripts/check_floorplan.tcl``        PASS on the final database
``scripts/scan_shift.py``              SCAN PASS: 16 chains of 2,465 to 2,466 flops, 4,697 shifts
``scripts/selftest_layout.sh``         7 of 7 damaged cases fail as expected
``scripts/power_sources.tcl``          the feed points written from the final database equal
                                       ``signoff/ipe_sources.toml``
``make views``                         written (five sessions)
=====================================  ==========================================================


4 Setup total against R25
=========================

After the global route's repair R26 missed by -99.2 ps and -30.0 ns in all,
R25 by -74.1 ps and -16.4 ns. R26 changed both the RTL (the lanes'
candidate credit check) and the constraints (the ``scan_en`` bound of 2,352
ps, with its 40,000-pin net under a timed bound, and the mux select's arcs
disabled). Two runs of the same flow, from the stages that each change
reaches, separate them:

- E1: R26's netlist (8e2dd46) with R25's flow constraints (``scan_en``
  and ``scan_mode`` under a setup false path, mux arcs enabled), from
  global placement to the global route's repair, with ``IPE_FLOW_SDC``;
- E2: the lanes of e3cbc38 (R25's logic, without the credit check) with
  R26's constraints, from synthesis to the global route's repair, in a
  worktree of c6d7d38 with ``rtl/ipe_lane.sv`` of e3cbc38.

Each ran on 8 threads, as R25 and R26 did. The flow's own figures (slack at
SS in ps, TNS in ns):

=======================  =========  =============  ===============  ================
Run                      Lanes      Constraints    Tree repaired    Global route
                                                                    repaired
=======================  =========  =============  ===============  ================
R25                      684b0f1    R25            -61.5, -8.3      -74.1, -16.4
E2                       e3cbc38    R26            -65.0, -4.2      -78.6, -13.8 (1)
E1                       8e2dd46    R25            -91.2, -16.1     -84.3, -21.9
R26                      8e2dd46    R26            -61.5, -17.1     -99.2, -30.0
=======================  =========  =============  ===============  ================

(1) At the end of the setup repair: E2's hold repair, which runs after it
in that stage, was stopped after 770 iterations that added buffers on one
scan input (-36.5 ps) without gain. The other figures are the stage's last,
after its hold repair.

``scripts/tns_groups.tcl`` sums the failing endpoints of a stage database by
register group, with the same placement estimate for every run, and
``scripts/tns_compare.py`` sets the reports side by side. After the tree's
repair (TNS in ns, failing endpoints before it):

.. code-block:: text

                                                 R26               E1               E2
   all failing endpoints                    925  -17.0 ns    855  -15.9 ns    359  -4.2 ns
   clock gates (synthesis names)            245   -3.3 ns    225   -3.6 ns     10  -0.1 ns
   g_lane[*].u_lane.s2_work[*]               62   -1.0 ns    120   -3.0 ns     42  -0.4 ns
   g_lane[*].u_lane.quote_n[*]              179   -3.0 ns    161   -2.4 ns     71  -0.7 ns
   response_beat[*]                          71   -2.7 ns     70   -1.9 ns     70  -1.0 ns
   broadcast[*]                             102   -2.1 ns     64   -1.0 ns     39  -0.4 ns
   u_leg_best.g_side[*].read_level[*]        85   -1.5 ns     52   -0.9 ns     24  -0.3 ns
   g_lane[*].u_lane.quote_free[*]            24   -0.9 ns     24   -0.9 ns     21  -0.6 ns
   g_lane[*].u_lane.cands_unused[*]           5   -0.1 ns      5   -0.2 ns      0   0.0 ns

The constraints do not cause it. With the same lanes, R25's constraints
give -16.1 ns after the tree against R26's -17.1, and R26's constraints
with R25's lanes give -4.2 ns against R25's -8.3. After the global route
the two pairs point different ways (R26's constraints 8.1 ns worse with the
new lanes, 2.6 ns better with the old ones), within the spread between two
placements of one netlist.

The lanes' netlist does: both runs with R26's netlist end the tree's
repair near -16 ns and the global route's near -22 to -30 ns, both with
R25's lanes near -4 to -8 and -14 to -16 ns. Yet the credit check's own
paths are not where the time goes: ``cands_unused`` has 5 failing endpoints
and -0.1 to -0.2 ns, ``quote_free`` is alike in all three runs, and the
growth is spread over groups that it does not touch, most of them long
wires (the leg-best queue's read select into ``response_beat``, the
implied-in table's input register ``in_quote`` into the clock gates'
enables, ``broadcast``). Nor is R26's netlist deeper: timed with ideal
clocks and no wires (``TNS_NETLIST``, endpoints within 300 ps of the
period), it has less below that bar than R25's lanes (-70.1 ns on 1,516
endpoints against -82.6 ns on 2,005), and the frozen commit's netlist has
-94.0 ns on 1,914. The change of netlist moves the placement and the tree
as a whole, and this netlist's placement comes out with longer wires on
those paths; the two runs of it (R26, E1) agree, so the figure is the
netlist's, not chance between two runs.

After the repair on the routed parasitics R27 misses by -14.81 ns in all
in signoff, against R25's -2.9 ns: listed as a miss, with this cause.

