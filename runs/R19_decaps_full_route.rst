.. ----------------------------------------------------------------------------
.. R19_decaps_full_route.rst
.. The hub of 165 um routed to the end, with decap cells before the route
.. ----------------------------------------------------------------------------

=====================================================================
R19 The hub of 165 um to GDS: decap fill and a full detailed route
=====================================================================

R19 takes run R18's global route (hub of 165 um, no overflow) through
detailed routing, fill, extraction and GDS. Two changes of the flow, both
from R17's figures:

- ``flow/scripts/detail_route.tcl`` fills the rows before the route with
  decap cells (``DECAPx10`` down to ``DECAPx1``, every threshold flavour), and
  with the plain fillers where a gap is narrower than the smallest decap.
  R17's final database had 700 MB, 1,542,058 of its 1,764,639 instances
  one- and half-site fillers, which made every signoff step on it run alone
  (runs/R17, section 6).
- The detailed router runs to its own end (``DROUTE_END_ITER`` empty) on ten
  threads; R16 and R17 stopped it after its first two iterations.

Netlist, floorplan, placement, clock tree and global route are R18's (RTL of
831ba2e, flow of commit 764acf9 up to the global route, six threads there):
the floorplan and grid stages were run again in R19's build folder and gave
byte-identical databases (``2_2_floorplan.odb``, ``2_3_pdn.odb``), so the
later stage databases of R18 were taken over. The global route is R18's
without repair (``GRT_REPAIR=0``, runs/R18, section 5). A clean rebuild runs
the stages before the detailed route on eight threads, which need not give
these databases again.

1 Repair after the global route, bounded by iterations
======================================================

The first attempt of R19 ran the global route again with its repair
(``GRT_REPAIR=1``) and with the hold repair given ``-max_iterations 200``.
The setup repair ended as in R18's variant (-108.939 ps at SS, TNS -23.4 ns
on the repaired tenth), and the hold repair again reached one endpoint at
-2.2 ps and went on adding a buffer an iteration without gain:

.. code-block:: text

       120 |       0 |     188 |            0 |    +0.0% |  -2.206 |  -2.206 | g_lane[1].u_lane.a_pass[29]$_DFF_P_/SI
       ...
       930 |       0 |     858 |            0 |    +0.1% |  -2.206 |  -2.206 | g_lane[1].u_lane.a_pass[29]$_DFF_P_/SI

So ``-max_iterations`` does not bound ``repair_timing -hold`` in this
OpenROAD. The stage was stopped by hand; the flow keeps ``GRT_REPAIR=0`` as
its default, and the bound of the hold repair is still open (a small
``-max_buffer_percent`` is the next thing to try).

2 Fill before the route
=======================

.. code-block:: text

   [ERROR DPL-0002] Could not fill gap of 453 sites (24.46x0.27 um) at (162.97, 2.16) um between TAP_TAPCELL_ROW_0_3_11323 and PHY_EDGE_ROW_0_3_Right_5847

With decap cells alone the filler placement stopped: every decap is an even
number of sites wide (4, 6, 10, 14 and 22), so an odd gap has no fill. With
``FILLER`` and ``FILLERxp5`` after the decaps in the list:

.. code-block:: text

   [INFO DPL-0001] Placed 314897 filler instances.
   detail_route: 192175 decap cells and 122722 fillers placed

The final stage then places no filler (``DPL-0001 Placed 0 filler
instances``). The routed database has 534,305 instances (R17's final one
1,764,639) and 413 MB (700 MB).

3 Detailed route
================

A first start on twelve threads was stopped by hand in its first iteration,
at 22 GB, when the router, the whole signoff run on R17's database (18 GB)
and one of its timing sessions (9 GB) had left no free memory on the 48 GB
machine. The route was started again on ten threads:

.. code-block:: text

   iteration   violations
   0           86,910
   1           18,676
   2           15,429
   3            1,202
   4              146
   5               16
   6 to 8      1, 1, 0
   [INFO DRT-0267] cpu time = 18:15:04, elapsed time = 02:02:04, memory = 21467.31 (MB), peak = 23387.85 (MB)
   detail_route: 0 DRC violations, 0 antenna nets
   elapsed 8599.81 s, peak 23949160 kB

No violation is left by the router's own count (R17: 21,943 after two
iterations). Wire length 1,972,362 um after the first iteration, 2,327,703
vias after it.

4 Final stage
=============

With extracted parasitics and the flow's constraints (``reports/6_final.rpt``):

.. code-block:: text

   6_final                  corner      setup            tns       hold
   6_final                  ss         -179.4       -50353.0       -8.6
   6_final                  ff          247.1            0.0      -23.6
   Design area 65467 um^2 57% utilization.

Against R17's final stage (setup -550.2 ps and TNS -189.4 ns at SS, -122.2 ps
at FF; hold -276.0 ps at SS and -197.1 ps at FF; 2,542 slew and 12
capacitance violators) setup at SS gains 371 ps, TNS falls to a quarter, FF
setup is met by 247 ps, and hold misses by 8.6 and 23.6 ps. The report lists
279 pins above the slew limit and no driver above its capacitance limit; the
worst slews are on the clock multiplexer's inputs (743.5 ps at
``u_clock_mux.u_clock_select/A2``) and on scan-enable pins. The worst setup
paths are the strategy egress queue to ``strat_out_data[65]`` (-179.4 ps,
with wires of 175.5 and 319.2 ps on it), the clock-gate enables (-152.3 and
-149.9 ps) and the implied-in queue to ``response_beat[65]`` (-146.7 ps);
the worst hold path at FF runs inside lane 3 (``wb_real_n[53]`` to
``s2_real[48]``, -23.6 ps). The final stage took 863 s and the GDS 54 s
(240 cells).

The worst setup and hold paths at SS and FF are written by
``scripts/worst_paths.tcl`` to ``reports/6_final_paths.rpt``; the excerpts are
in section 6.

5 The project's checks
======================

On R19's final outputs (one or two threads each, beside the signoff runs):

.. code-block:: text

   power_sources: VSS   85 points on M7
   SOURCES EQUAL
   check_gds_layers: PASS, nothing above M7 in build/ipe/6_final.gds (39 layers, 240 cells)
   check_slvt: PASS, SLVT 14.29% of 205,212 cells (limit 28%) in build/ipe/6_final.v

   clock_skew: build/ipe/6_final.odb, parasitics extracted
   corner sinks       count    min_ps   mean_ps    max_ps spread_ps
   ss     register    37961     757.2     796.8     847.1      90.0
   ss     macro          22     769.4     792.6     813.9      44.5
   ff     register    37961     503.9     525.9     585.7      81.7
   ff     macro          22     511.0     531.6     549.5      38.5
   corner      skew_ps    worst_sram_ps   verdict
   ss             90.0            -27.4      PASS
   ff             81.7             23.6      PASS
   clock_skew: PASS (skew limit 120.0 ps, SRAM offset limit 40.0 ps)
   track_share: PASS, at most 35.0% of each layer (build/ipe/6_final.odb)     (M6 17.1%, M7 24.6%)
   check_floorplan: PASS (build/ipe/6_final.odb)                             (16 chains of 2371 to 2372)

The clock skew passes for the first time (R17 on the first floorplan: 375.9
ps at SS and 259.2 ps at FF): with no overflow no clock leaf is routed round
a congested spot. The ``clock_skew`` row leaves ``signoff/pending``.

The scan shift simulation of R19's final netlist (``scripts/scan_shift.py``,
two threads; the build of the scan cone took 1,374 s beside the other runs):

.. code-block:: text

   scan_shift: 205234 instances, 37939 scan flops, 68895 instances in the scan cone, 4556 shifts per chain
   chain 15: 2371 flops, 2186 bits out, 0 wrong
   SCAN PASS 16 chains of 2371 to 2372 flops, 4556 shifts

6 Worst paths
=============

``make worst-paths`` (``scripts/worst_paths.tcl``) on R19's final database,
with its extracted parasitics and the flow's constraints; lines of
``reports/6_final_paths.rpt`` (launch and capture clock pins, margins,
arrival and slack, in ps):

.. code-block:: text

   ==== worst setup path at SS
   Startpoint: u_strat_tx.g_queue[5].held[1]$_SDFF_PP0_
   Endpoint: strat_out_data[65]$_DFF_P_
                   17.2    0.3  791.8 ^ u_strat_tx.g_queue[5].held[1]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                               2016.8   data arrival time
                   15.3    1.2 1887.1 ^ strat_out_data[65]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                         -35.0 1852.1   clock uncertainty
                          29.0 1881.1   clock reconvergence pessimism
                         -43.7 1837.4   library setup time
                               -2016.8   data arrival time
                               -179.4   slack (VIOLATED)
   ==== worst hold path at SS
   Startpoint: g_lane[0].u_lane.a_pass[6]$_DFF_P_
   Endpoint: g_lane[0].u_lane.s1_pass[11]$_DFF_P_
                   24.5    4.8  673.3 ^ g_lane[0].u_lane.a_pass[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                730.8   data arrival time
                   41.4   11.2  786.6 ^ g_lane[0].u_lane.s1_pass[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                           8.0  794.6   clock uncertainty
                         -66.2  728.4   clock reconvergence pessimism
                          10.9  739.4   library hold time
                               -730.8   data arrival time
                                 -8.6   slack (VIOLATED)
   ==== worst setup path at FF
   Startpoint: rst_n (input port clocked by clk_core)
   Endpoint: u_strat_tx.out_pair$_SDFFE_PP0P_
                   10.4    0.8  526.1 ^ g_lane[5].u_lane.x_real_part[30]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                               1344.6   data arrival time
                   10.2    0.6 1636.9 ^ u_strat_tx.out_pair$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                         -35.0 1601.9   clock uncertainty
                           0.0 1601.9   clock reconvergence pessimism
                         -10.2 1591.7   library setup time
                               -1344.6   data arrival time
                                247.1   slack (MET)
   ==== worst hold path at FF
   Startpoint: g_lane[3].u_lane.wb_real_n[53]$_DFF_P_
   Endpoint: g_lane[3].u_lane.s2_real[48]$_DFF_P_
                   28.4    7.3  460.2 ^ g_lane[3].u_lane.wb_real_n[53]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                514.2   data arrival time
                   18.2    1.4  565.9 ^ g_lane[3].u_lane.s2_real[48]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                           8.0  573.9   clock uncertainty
                         -42.6  531.3   clock reconvergence pessimism
                           6.5  537.8   library hold time
                               -514.2   data arrival time
                                -23.6   slack (VIOLATED)

The setup miss at SS is a data path of 1,225 ps from a register of the
strategy egress queue, with two wires of 175.5 and 319.2 ps on buffered nets
of 41 and 40 fF. The hold misses come from clock skew inside a lane: the
capture clock pin is 113.3 ps (SS) and 105.7 ps (FF) later than the launch
clock pin, less 66.2 and 42.6 ps of common path. The worst setup path at FF
starts at the reset input, whose input delay counts from the clock's arrival
at the registers (specification, section 11).

7 Signoff checks
================

``signoff run signoff/ipe.toml -j 3 --only routing,drc,lvs --out
build/signoff-r19-layout`` (no ``--record``) was started on R19's database
and GDS beside the whole run on R17's. Twelve minutes in, the kernel's
out-of-memory killer stopped it (its own process had 11.9 GB, beside the
whole run's 18 GB, a timing audit's 6 GB and the scan shift's build), since
it had been marked as the first to go.

A later start ran one whole run on R19's final database and GDS
(commit 8232240), with only the repair of run R20 beside it:

.. code-block:: text

   signoff run signoff/ipe.toml -j 12 --record --out build/signoff-full
   signoff 1.6d: ipe (block, asap7); logs in /var/cache/ipe-r19-build/signoff-full
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 91 s
   PASS  design       14 of 14 items passed, 94 s
   OPEN  coverage     1 of 2 items passed, 119 s
   OPEN  bench        15 of 16 items passed, 123 s
   PASS  structure    7 of 7 items passed, 174 s
   PASS  placement    4 of 4 items passed, 244 s
   OPEN  mutants      0 of 1 items passed, 404 s
   PASS  equiv        6 of 6 items passed, 511 s
   OPEN  gatesim      22 of 24 items passed, 981 s
   OPEN  power        0 of 1 items passed, 1006 s
   OPEN  ir           0 of 1 items passed, 1006 s
   PASS  rtl          6 of 6 items passed, 2513 s
   FAIL  drc          3 of 4 items passed, 2684 s
           fail pending/*: nothing fails under the pending row ipe:drc: remove the row
           note: the deck ran on 252 of the die's 1260 windows; --seed draws others
   PASS  crossings    4 of 4 items passed, 5643 s
   FAIL  lvs          7 of 8 items passed, 5828 s
           fail pending/shorts: nothing fails under the pending row ipe:lvs:shorts: remove the row
   OPEN  electrical   9 of 19 items passed, 8018 s
           fail slew/func/SS: 204 pins over; worst u_clock_mux.u_clock_select/A2 0.7371 ns (at most 0.32), u_clock_mux.u_clock_select/B2 0.7305 ns (at most 0.32)
           fail slew/func/TT: 103 pins over; worst u_clock_mux.u_clock_select/A2 0.6146 ns (at most 0.32), ...
           fail slew/func/FF: 105 pins over; worst u_clock_mux.u_clock_select/A2 0.5586 ns (at most 0.32), ...
           (the same in the modes shift and capture)
           fail port_buffers: 14 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], scan_out[11], scan_out[12], scan_out[13] and 9 more
   PASS  parasitics   3 of 3 items passed, 8034 s
   OPEN  slack        43 of 54 items passed, 8053 s
           fail setup/func/SS: -0.14921 ns (at least 0), u_strat_tx.g_queue[5].held[1]$_SDFF_PP0_/QN to strat_out_data[65]$_DFF_P_/D; 1014 of 79923 endpoints miss, by 31.42 ns in all
           fail hold/func/SS: -0.008042 ns (at least 0), g_lane[0].u_lane.a_pass[6]$_DFF_P_/QN to g_lane[0].u_lane.s1_pass[11]$_DFF_P_/SI; 8 of 79923 endpoints miss, by 0.02669 ns in all
           fail hold/func/TT: -0.008843 ns (at least 0), ...; 31 of 79923 endpoints miss, by 0.107 ns in all
           fail hold/func/FF: -0.022259 ns (at least 0), g_lane[3].u_lane.wb_real_n[53]$_DFF_P_/QN to g_lane[3].u_lane.s2_real[48]$_DFF_P_/SI; 232 of 79923 endpoints miss, by 0.9876 ns in all
           (setup at SS the same in capture; hold the same in shift and capture)
   PASS  corners      14 of 14 items passed, 8053 s
   PASS  grid         7 of 7 items passed, 8290 s

DRC and LVS pass on R19 for the first time: the only failing item of each is
the pending row that R17 left (``ipe:drc``, ``ipe:lvs:shorts``), and both
rows leave ``signoff/pending``. The timing checks agree with the flow's final
report within 30 ps: setup at SS -149.2 ps in func and capture (flow
-179.4 ps; 1,014 endpoints, R17 1,422), met at TT and FF, and met in shift;
hold -8.0 ps at SS, -8.8 ps at TT and -22.3 ps at FF on scan inputs inside
the lanes; no minimum pulse width miss is left (R17: -126.1 ps). The
electrical check fails 204 slew pins at SS, worst on the clock multiplexer's
inputs, and a new item, ``port_buffers``: the 14 ``scan_out`` ports that
the chains' last flops drive directly, since the chains are stitched after
global placement, where the flow's port buffers already stand.

The run then started its constraint audits, one mode at a time, each alone
under the command's memory estimate (60 times the database's size). The
capture mode's audit had run for 90 minutes without an end when the run was
stopped, so that the routing check and run R20 could run:
at that pace the three audits need about five hours after the 2 h 18 min
above, and with macros and routing after them a whole run takes longer
than eight hours. Clocks, sdc, constrained and exceptions have therefore never
given a verdict. Macros, routing, levels, goals and faults then judged R19
in a run of their own (section 7.1).

7.1 Routing and the other layout checks
---------------------------------------

The layout checks that the whole run had not reached judged R19 in a run of
their own, with the bench for the goals, beside R20's route:

.. code-block:: text

   signoff run signoff/ipe.toml -j 4 --only macros,routing,levels,goals,faults,bench --record --out build/signoff-r19-layout
   OPEN  bench        15 of 16 items passed, 86 s
   PASS  macros       15 of 15 items passed, 2035 s
   FAIL  routing      6 of 7 items passed, 3011 s
           fail pending/*: nothing fails under the pending row ipe:routing: remove the row
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        1 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       2 figures were written to runs/signoff.csv, not compared
   figures: bench_idle_latency_cycles=13 wire_length_um=1.9667e+06

The routing check finds no rule marker, short or open in R19's final
database (R17: 20,106 markers and 1,425 shorts), so ``ipe:routing`` leaves
``signoff/pending`` with ``ipe:drc`` and ``ipe:lvs:shorts``. The goals stay
open on the workload run, as before (``ipe:goals:*``).

8 Verdict
=========

On the adopted floorplan the block routes to its end with no router
violation, and signoff finds R19's layout clean: routing, DRC (252 sampled
windows) and LVS pass, as do macros, grid, placement, crossings, corners and
parasitics. Setup at SS improves by 350 ps over R17 in signoff's figures and
is met at TT and FF, hold comes within 23 ps, and the clock skew meets its
bound. Left: setup at SS (-149.2 ps in signoff; the clock-gate enables after
three failed attempts, and long buffered wires), hold at every corner (up to
-22.3 ps at FF), 204 slew misses at SS and the 14 unbuffered ``scan_out``
ports, which the repair on the routed database (run R20) takes on, and the
four constraint checks, which no run has yet judged.
