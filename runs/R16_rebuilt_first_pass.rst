.. ----------------------------------------------------------------------------
.. R16_rebuilt_first_pass.rst
.. The first pass rebuilt from a clean build folder, and a signoff run
.. ----------------------------------------------------------------------------

================================================
R16 The first pass rebuilt, and a signoff run
================================================

R16 rebuilds the first pass of R15 from an empty build folder with the
committed flow (commits 71eb41d and 2516556: the route bounds of R15 as
defaults of the Makefile, and a list of the clock nets' routed wire delays
after the global route), eight threads up to the global route and fourteen
for the detailed route, and takes it into a signoff run.

1 Rebuild up to the clock tree
==============================

Every stage up to the repair after the tree gives R13's and R15's figures to
the digit at the pinned thread counts: the flow repeats.

.. code-block:: text

   synthesis    159015 cells, elapsed 295.69 s
   floorplan: cells 26789 um2, macros 33117 um2, die 691.20 x 172.80 um, core 686.88 x 168.48 um, utilization 51.77%
   global place elapsed 1920.89 s
   repair_place: wns max -0.6, tns max -1.2 (before -132.9, -17811.3)
   cts: balance gates, target 778.4 ps at SS, 774 delay buffers
   cts: balance leaves, target 787.0 ps at SS, 2392 delay buffers
   tree                     ss         -323.0       -61923.8     -108.4
   tree                     ff          180.1            0.0      -88.0
   cts_repair: 33733 hold cells in 29782 chains, 98 endpoints left to the resizer
   repair                   ss         -109.9       -35718.9       10.8
   repair                   ff          175.8            0.0       -4.7
   Design area 65957 um^2 57% utilization.

2 Leaf clock wires
==================

R15 lost up to 212 ps on one leaf clock wire after the global route. The
tree database was timed three ways at SS (worst wire delay of each clock net,
from the driver's to the latest load's arrival):

========================================  =========  =============  =============
Parasitics of the tree database           Worst      Nets >= 40 ps  Nets >= 60 ps
========================================  =========  =============  =============
Estimated from placement (clock on M5)    68.6 ps    53             2
Global route of the 9,489 clock nets      76.2 ps    15             2
alone (signal nets taken out)
========================================  =========  =============  =============

The clock nets alone route with no overflow and within a few picoseconds of
the estimate, so the tree itself is not long; the loss comes from the full
route, where the clock nets share the congested layers with the signal nets.
The longest estimated leaves are the clock-gate groups of the implied-in
table (``u_leg_best.g_table``), 12 to 14 registers spread over about 55 by
55 um. The global route now lists the routed wire delays of the clock nets
(``reports/5_1_clock_wires.rpt``).

3 Global route
==============

The global route (eight threads, 20 extra iterations, ``GRT_REPAIR=0``) ends
with an overflow of 161, about R15's 162. All 31 congested regions that the
router lists lie in one spot, x 350 to 450 um and y 80 to 160 um, where the
read data of lane 3's leg copy (``g_lane[3].u_lane.leg_rdata``) crosses the
clock leaves of the implied-in table.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2022391        682696           33.76%             1 /  0 /  5
   M3             2964002       1175538           39.66%             0 /  1 /  1
   M4             2558270        774159           30.26%             2 /  0 / 15
   M5             2810152        498197           17.73%             0 /  3 / 59
   M6             2147173        570054           26.55%             2 /  0 / 26
   M7             1918306         42086            2.19%             0 /  3 / 55
   Total         14420294       3742730           25.95%             5 /  7 / 161
   [INFO GRT-0303] Global routing runtime = 00:39:33
   routed                   ss         -416.9      -155738.4     -195.2
   routed                   ff           28.9            0.0     -218.3
   elapsed 3499.47 s, peak 8942940 kB

The new list of clock wires (``reports/5_1_clock_wires.rpt``) shows where
the clock time goes: 339 clock nets now lose more than 20 ps on their wire
(239 on the estimate from placement), and every one of the 25 worst is a leaf of a clock
gate of the implied-in table, losing 154 to 242 ps where the estimate gave
at most 63 ps:

.. code-block:: text

   clock_wires routed: 9488 clock nets, worst wire delay at SS
     wire_ps  fanout box_w_um box_h_um  net / latest load
       242.2       9     63.1     22.7  clknet_3_0__leaf__050053_ / u_leg_best.g_table[0].entry_n[0][856]$_DFF_P_/CLK
       222.7      12     61.8     34.0  clknet_3_0__leaf__050055_ / u_leg_best.g_table[0].entry_n[0][1050]$_DFF_P_/CLK
       197.8      13     54.2     44.8  clknet_3_1__leaf__050050_ / u_leg_best.g_table[0].entry_n[0][644]$_DFF_P_/CLK
   clock_wires routed:   60 to   80 ps     36 nets
   clock_wires routed:   80 to  100 ps     42 nets
   clock_wires routed:  100 to  120 ps     30 nets
   clock_wires routed:  120 to  140 ps     26 nets
   clock_wires routed:  140 to  160 ps     18 nets
   clock_wires routed:  160 to  180 ps     11 nets
   clock_wires routed:  180 to  200 ps      5 nets
   clock_wires routed:  220 to  240 ps      1 nets
   clock_wires routed:  240 to  260 ps      1 nets

So the leaves of the table's gates, each about ten registers spread over 50
to 70 um, are routed round the congested spot with the signal nets, on equal
terms, and arrive late; the hold misses (-218.3 ps at FF) and the skew
follow. The fix is for the next pass: route the clock nets first and keep
their routes, and give the table's gates leaves of a smaller diameter.

4 Detailed route
================

Detailed routing ran on 14 threads, bounded as in R15 to the router's first
two iterations (``DROUTE_END_ITER=1``, now the Makefile's default): 93,246
violations after the first and 21,536 after the second (R15: 21,265), about
84 minutes in all.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 21536.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing      93    653      0   3218      0   1083      0    114      0      4      0      1
   CutSpcTbl            0      0      0      0    303      0    149      0     33      0      5      0
   EOL                  0   1235      0    358      0    145      0     34      0      7      0      1
   Metal Spacing        0    532      0   1414      0    176      0     29      0      5      0      1
   Recheck              8    950      0    643      0     70      0      1      0      0      0      0
   Short                0    861     30    231      5    271      7     48      0     35      1      1
   eolKeepOut           0   6745      0   1199      0    651      0    150      0     33      0      3
   Total wire length = 2168933 um.
   detail_route: 21536 DRC violations, 0 antenna nets
   elapsed 5023.47 s, peak 23326168 kB

5 Final stage and the project's checks
======================================

The final stage (fill, database, DEF, netlist, extraction at SS and FF; eight
threads, 15 minutes) and the GDS stream (59 s) ran on the routed database.
With extracted parasitics the flow's own timing (``reports/6_final.rpt``,
flow constraints) gives:

.. code-block:: text

   6_final                  corner      setup            tns       hold
   6_final                  ss         -486.1      -171070.3     -192.8
   6_final                  ff          -44.5          -46.8     -208.2
   max slew: 2,474 pins above 320 ps (worst place41312/A, 1,313.7 ps)
   max capacitance: 10 pins (worst _214212_/Y, 32.22 fF against 23.04)
   Design area 65957 um^2 57% utilization.

Since the global route's repair was left out (``GRT_REPAIR=0``), nothing
mended the slew and capacitance of the nets that routing lengthened. The
project's own checks on the final outputs (run one by one beside the signoff
run, two threads, one for the skew):

.. code-block:: text

   power_sources: the M7 feed points written from 6_final.odb equal signoff/ipe_sources.toml
   check_gds_layers: PASS, nothing above M7 in build/ipe/6_final.gds (39 layers, 228 cells)
   check_slvt: PASS, SLVT 15.86% of 208,383 cells (limit 28%) in build/ipe/6_final.v
   track_share: PASS, at most 35.0% of each layer (build/ipe/6_final.odb)
     M6 17.1%, M7 24.6%
   check_floorplan: PASS (6_final.odb)

   corner sinks       count    min_ps   mean_ps    max_ps spread_ps
   ss     register    37961     800.1     872.9    1165.6     365.6
   ss     macro          22     819.7     839.1     888.0      68.3
   ff     register    37961     525.3     581.0     859.4     334.1
   ff     macro          22     541.9     560.7     603.8      61.8
   corner      skew_ps    worst_sram_ps   verdict
   ss            365.6            -53.3      FAIL
   ff            334.1            -39.0      FAIL
   clock_skew: FAIL (skew limit 120.0 ps, SRAM offset limit 40.0 ps)

The skew fails as in R15 (369.1 and 260.0 ps), for the leaf wires of
section 3, and the SRAM clock pins now lie 53.3 ps ahead of the registers'
mean at SS (R15: -25.9 ps), because the registers' mean moved later with those
leaves.

The layout self-test ran in one piece for the first time, on R16's stage
databases and final netlist (``scripts/selftest_layout.sh``, two threads):

.. code-block:: text

   SELFTEST track_share 2_3_pdn.odb expected pass: ok
   SELFTEST track_share bad_grid.odb expected fail: ok
   SELFTEST check_floorplan 3_3_place.odb expected pass: ok
   SELFTEST check_floorplan bad_floorplan.odb expected fail: ok
   SELFTEST check_floorplan bad_chain.odb expected fail: ok
   SELFTEST clock_skew bad_clock.odb expected fail: ok
   SELFTEST scan_shift 6_final.v expected fail: ok

and the scan shift simulation of the final netlist passes:

.. code-block:: text

   scan_shift: 208405 instances, 37939 scan flops, 71825 instances in the scan cone, 4556 shifts per chain
   SCAN PASS 16 chains of 2371 to 2372 flops, 4556 shifts

The routed picture (``make image-final``, scaled down) is
``doc/images/ipe_routed.png``.

6 Signoff run
=============

``signoff run signoff/ipe.toml -j 12 --record --out build/signoff`` (signoff
1.6d) was started at 07:45 on R16's final database and GDS. It runs its
static timing one mode and corner at a time on one thread, about 12 minutes
each, and holds the later ones back while its heavier checks run (crossings
alone took 136 minutes). It had not ended when the results were taken at hand-in (10:41): the checks macros, grid, routing, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, levels, goals, faults, record had no verdict yet, (all nine timing runs had ended, and their reports are read in runs/R16, but the timing checks had not been judged). The verdicts it had printed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 136 s
   PASS  size         2 of 2 items passed, 145 s
   OPEN  bench        15 of 16 items passed, 173 s
   OPEN  coverage     1 of 2 items passed, 173 s
   PASS  structure    7 of 7 items passed, 202 s
   N/A   antenna      the kit has no antenna rules
   OPEN  mutants      0 of 1 items passed, 448 s
   PASS  equiv        6 of 6 items passed, 582 s
   PASS  placement    4 of 4 items passed, 848 s
   OPEN  gatesim      22 of 24 items passed, 1114 s
   PASS  rtl          6 of 6 items passed, 2578 s
   ERROR power        0 of 1 items passed, 2929 s
   ERROR ir           0 of 1 items passed, 2929 s
   OPEN  drc          3 of 17 items passed, 3171 s
   OPEN  lvs          6 of 7 items passed, 3222 s
   PASS  crossings    4 of 4 items passed, 8163 s

Bench, coverage, mutants and gatesim stay open on the workload run's update
interval (8.20 against 8.0 cycles), as in R15. The power check runs the
workload on the final netlist to get the activity, and stops on the same
miss, so neither power nor IR drop has a figure; the requirements have that
run give the activity for power, so no other run stands in. DRC fails 12
rules in the 252 windows that the deck drew (R15: 13), most of them at x 424
to 433 um and y 86 to 96 um, in the congested spot of the global route. LVS
finds 863 shorts (R15: 913), one of them between VDD and VSS, left by the
bounded detailed route.

Worst slack of each timing run that had ended, from its setup.rpt,
hold.rpt, max_slew.rpt and max_capacitance.rpt (pins counted once):

=======  ======  ==========  ==========  ===========  =========
Mode     Corner  Setup (ps)  Hold (ps)   Slew pins    Cap pins
=======  ======  ==========  ==========  ===========  =========
func     SS      -432.9      -188.5      2,226        8
func     TT      -155.3      -185.9      1,797        8
func     FF      +4.1        -195.5      1,767        8
capture  SS      -432.9      -188.5      2,226        8
capture  TT      -155.3      -185.9      1,797        8
capture  FF      +4.1        -195.5      1,767        8
shift    SS      +4193.0     -188.5      2,226        8
shift    TT      +4422.7     -188.2      1,797        8
shift    FF      +4543.1     -195.5      1,767        8
=======  ======  ==========  ==========  ===========  =========

Setup fails at SS (-432.9 ps in func) and TT (-155.3 ps); at FF it is met
by 4.1 ps. Hold
fails by about 190 ps at every corner: the leaves of the implied-in table's
clock gates arrive late (section 3), so registers there capture late against
their chain neighbours. The clock pins of some of those registers also miss
their minimum pulse width (61 pins at SS and 31 at FF in func, worst -151.6 ps at SS on
``u_leg_best.g_table[0].entry_n[0][856]``), since the long leaves slow their
clock edges. About 2,200 pins exceed the slew limit of 320 ps at SS and 8
drivers their capacitance, on nets that routing lengthened with no repair
after it. Capture mode gives func's figures at every corner, since both time the
same paths with scan_en low.

7 Worst paths
=============

The worst setup and hold paths of the func mode at SS and FF, cut from the
signoff run's reports (``timing/func/SS`` and ``timing/func/FF``, setup.rpt
and hold.rpt); ``...`` stands for clock-tree stages left out. Times are in
ns.

Setup at SS: a read of the implied-in table's queue into ``response_beat``.
Two nets that routing lengthened (``place34722``, 73.9 fF, and the input of
``_156333_``, 425 ps) take most of the loss.

.. code-block:: text

   Startpoint: u_leg_best.g_queue[5].read_select[5]$_SDFFE_PP0P_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: response_beat[57]$_SDFF_PN0_
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        1   20.4082    0.0891    0.0505    0.0505 ^ clk_core (in)
        1   21.9301    0.0282    0.0271    0.0776 ^ wire46516/Y (BUFx12f_ASAP7_75t_SL)
      ...
       21   52.9900    0.0629    0.0683    0.8085 ^ clkbuf_4_10_0_clk_regs/Y (BUFx12_ASAP7_75t_SL)
       11   10.0705    0.0229    0.0637    0.8723 ^ clkbuf_leaf_180_clk_regs/Y (BUFx12_ASAP7_75t_SL)
                       0.0232    0.0012    0.8735 ^ u_leg_best.g_queue[5].read_select[5]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
        3    2.2831    0.0415    0.0730    0.9465 ^ u_leg_best.g_queue[5].read_select[5]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
        3    6.4698    0.0454    0.0424    0.9889 ^ place45088/Y (BUFx2_ASAP7_75t_L)
       10   11.0129    0.0296    0.0379    1.0268 ^ place45087/Y (BUFx6f_ASAP7_75t_L)
        1    0.5876    0.0187    0.0577    1.0845 ^ _155125_/Y (OA222x2_ASAP7_75t_R)
        1    1.5669    0.0318    0.0449    1.1294 ^ _155128_/Y (AND3x1_ASAP7_75t_R)
        1    5.2399    0.0357    0.0265    1.1559 v _155129_/Y (INVx2_ASAP7_75t_R)
        1   13.9565    0.0296    0.0363    1.1922 v place36875/Y (BUFx6f_ASAP7_75t_L)
        2   40.8538    0.0515    0.0501    1.2423 v place36874/Y (BUFx6f_ASAP7_75t_L)
        1    0.6799    0.0263    0.1443    1.3865 v _155135_/Y (AO22x1_ASAP7_75t_SL)
        2    1.7520    0.0218    0.0341    1.4207 v _155148_/Y (OR3x1_ASAP7_75t_SL)
        1    1.2459    0.0221    0.0322    1.4529 v _155157_/Y (AO221x1_ASAP7_75t_SL)
        7   17.6823    0.0347    0.0267    1.4797 v place35293/Y (BUFx6f_ASAP7_75t_L)
        6    5.9542    0.0240    0.0648    1.5445 v place35292/Y (BUFx3_ASAP7_75t_SL)
        3    3.6702    0.0369    0.0369    1.5814 v _155356_/Y (AND5x1_ASAP7_75t_SL)
        6   73.9073    0.0671    0.0477    1.6292 v place34722/Y (BUFx5_ASAP7_75t_L)
        1    0.8055    0.0366    0.4246    2.0538 v _156333_/Y (AO32x1_ASAP7_75t_R)
        1    2.8615    0.0331    0.0480    2.1017 v _156335_/Y (OR4x1_ASAP7_75t_SL)
        1    0.6708    0.0171    0.0376    2.1394 v _156342_/Y (OR4x1_ASAP7_75t_SL)
        1    1.7847    0.0193    0.0343    2.1737 v _156372_/Y (OR3x2_ASAP7_75t_SL)
        2   29.6376    0.0342    0.0222    2.1958 v place32052/Y (BUFx6f_ASAP7_75t_SL)
        1    9.4365    0.0531    0.1336    2.3294 v _174281_/Y (AO21x2_ASAP7_75t_SL)
        1    0.5838    0.0164    0.0347    2.3641 v _174282_/Y (AO21x1_ASAP7_75t_SL)
                       0.0164    0.0000    2.3642 v response_beat[57]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
                                           2.3642   data arrival time

                                 1.1760    1.1760   clock clk_core (rise edge)
                                 0.0000    1.1760   clock source latency
        1   19.9114    0.0869    0.0445    1.2205 ^ clk_core (in)
        1   21.4333    0.0278    0.0244    1.2448 ^ wire46516/Y (BUFx12f_ASAP7_75t_SL)
      ...
        1    1.0503    0.0127    0.0302    1.8341 ^ clkbal_267/Y (BUFx12_ASAP7_75t_SL)
        1    1.4705    0.0110    0.0190    1.8531 ^ clkbal_268/Y (BUFx12_ASAP7_75t_SL)
        1    0.9842    0.0193    0.0214    1.8745 ^ _178656_/GCLK (ICGx1_ASAP7_75t_R)
        4   14.2625    0.0228    0.0245    1.8990 ^ clkbuf_0__050198_/Y (BUFx12_ASAP7_75t_SL)
        4    9.2579    0.0180    0.0298    1.9288 ^ clkbuf_2_2_0__050198_/Y (BUFx12_ASAP7_75t_SL)
       18   10.6049    0.0192    0.0252    1.9540 ^ clkbuf_4_8__f__050198_/Y (BUFx12_ASAP7_75t_SL)
                       0.0194    0.0010    1.9550 ^ response_beat[57]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0350    1.9200   clock uncertainty
                                 0.0298    1.9498   clock reconvergence pessimism
                                -0.0186    1.9313   library setup time
                                           1.9313   data required time
   -------------------------------------------------------------------------------------
                                           1.9313   data required time
                                          -2.3642   data arrival time
   -------------------------------------------------------------------------------------
                                          -0.4329   slack (VIOLATED)

Hold at SS: a scan input between two registers of the implied-in table, whose
capture clock comes 332 ps after the launch clock through a gate
(``_178469_``) whose output wire was routed long (23.9 fF, 374 ps slew).

.. code-block:: text

   Startpoint: u_leg_best.g_table[0].entry_n[1][466]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_leg_best.g_table[0].entry_n[1][180]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        1   19.9114    0.0869    0.0445    0.0445 ^ clk_core (in)
        1   21.4333    0.0278    0.0244    0.0688 ^ wire46516/Y (BUFx12f_ASAP7_75t_SL)
      ...
        1    1.0515    0.0106    0.0184    0.6291 ^ clkbal_621/Y (BUFx12_ASAP7_75t_SL)
        1    1.6735    0.0111    0.0186    0.6476 ^ clkbal_622/Y (BUFx12_ASAP7_75t_SL)
        1    1.2915    0.0237    0.0235    0.6711 ^ _178473_/GCLK (ICGx1_ASAP7_75t_R)
        4   18.7562    0.0275    0.0272    0.6983 ^ clkbuf_0__050015_/Y (BUFx12_ASAP7_75t_SL)
        2    2.9475    0.0132    0.0278    0.7262 ^ clkbuf_2_1_0__050015_/Y (BUFx12_ASAP7_75t_SL)
        1    0.9579    0.0106    0.0191    0.7453 ^ clkbal_2792/Y (BUFx12_ASAP7_75t_SL)
        7    6.5607    0.0151    0.0201    0.7654 ^ clkbuf_3_2__f__050015_/Y (BUFx12_ASAP7_75t_SL)
                       0.0187    0.0036    0.7690 ^ u_leg_best.g_table[0].entry_n[1][466]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.3539    0.0306    0.0581    0.8271 v u_leg_best.g_table[0].entry_n[1][466]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    0.4740    0.0195    0.0523    0.8794 v hold_chain_4472/Y (HB2xp67_ASAP7_75t_R)
                       0.0195    0.0000    0.8795 v u_leg_best.g_table[0].entry_n[1][180]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.8795   data arrival time

                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        1   20.4082    0.0891    0.0505    0.0505 ^ clk_core (in)
        1   21.9301    0.0282    0.0271    0.0776 ^ wire46516/Y (BUFx12f_ASAP7_75t_SL)
      ...
        4   34.5241    0.0297    0.0403    0.6660 ^ clkbuf_leaf_110_clk/Y (BUFx12_ASAP7_75t_SL)
        1    2.4484    0.0212    0.0831    0.7492 ^ clkbal_567/Y (BUFx12_ASAP7_75t_SL)
        1   23.8571    0.3736    0.1679    0.9171 ^ _178469_/GCLK (ICGx1_ASAP7_75t_R)
        4   25.5056    0.0506    0.0890    1.0061 ^ clkbuf_0__050011_/Y (BUFx12_ASAP7_75t_SL)
        2    3.7279    0.0158    0.0378    1.0439 ^ clkbuf_2_1_0__050011_/Y (BUFx12_ASAP7_75t_SL)
        7   26.2908    0.0284    0.0263    1.0702 ^ clkbuf_3_2__f__050011_/Y (BUFx12_ASAP7_75t_SL)
                       0.0969    0.0312    1.1014 ^ u_leg_best.g_table[0].entry_n[1][180]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    1.1094   clock uncertainty
                                -0.0616    1.0478   clock reconvergence pessimism
                                 0.0202    1.0679   library hold time
                                           1.0679   data required time
   -------------------------------------------------------------------------------------
                                           1.0679   data required time
                                          -0.8795   data arrival time
   -------------------------------------------------------------------------------------
                                          -0.1885   slack (VIOLATED)

Setup at FF (met by 4.1 ps):

.. code-block:: text

   Startpoint: u_leg_best.g_queue[3].even_part[0][54]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: response_beat[57]$_SDFF_PN0_
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        1   20.9045    0.0393    0.0285    0.0285 ^ clk_core (in)
        1   22.4263    0.0107    0.0148    0.0434 ^ wire46516/Y (BUFx12f_ASAP7_75t_SL)
      ...
        1    1.5204    0.0075    0.0148    0.5113 ^ clkbal_389/Y (BUFx12_ASAP7_75t_SL)
        1    2.5100    0.0078    0.0137    0.5250 ^ clkbal_390/Y (BUFx12_ASAP7_75t_SL)
        1    1.5692    0.0119    0.0136    0.5386 ^ _178605_/GCLK (ICGx1_ASAP7_75t_R)
        8   24.4678    0.0185    0.0177    0.5563 ^ clkbuf_0__050147_/Y (BUFx12_ASAP7_75t_SL)
        1    1.5122    0.0084    0.0222    0.5785 ^ clkbal_2388/Y (BUFx12_ASAP7_75t_SL)
        6   11.3759    0.0114    0.0158    0.5943 ^ clkbuf_3_0_0__050147_/Y (BUFx12_ASAP7_75t_SL)
                       0.0120    0.0013    0.5957 ^ u_leg_best.g_queue[3].even_part[0][54]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.7839    0.0170    0.0338    0.6295 v u_leg_best.g_queue[3].even_part[0][54]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        2    2.4253    0.0120    0.0219    0.6514 v _145220_/Y (OA222x2_ASAP7_75t_SL)
        5   39.4948    0.0682    0.0196    0.6709 v _145221_/Y (AND3x2_ASAP7_75t_SL)
        3    2.5701    0.0814    0.2225    0.8934 ^ _154889_/Y (NAND3x1_ASAP7_75t_R)
        1    0.8089    0.0123    0.0199    0.9133 ^ _154890_/Y (AND4x1_ASAP7_75t_SL)
        5    4.3944    0.0247    0.0189    0.9323 ^ _154893_/Y (AO21x1_ASAP7_75t_SL)
        3    2.8358    0.0063    0.0140    0.9463 ^ place36024/Y (BUFx6f_ASAP7_75t_L)
        1    1.9996    0.0163    0.0167    0.9630 ^ _155217_/Y (AO32x1_ASAP7_75t_SL)
        2    2.1279    0.0131    0.0122    0.9752 ^ _155240_/Y (OR3x1_ASAP7_75t_SL)
        2    2.0354    0.0081    0.0129    0.9881 ^ place35505/Y (BUFx2_ASAP7_75t_SL)
        1    1.5682    0.0203    0.0063    0.9944 v _155266_/Y (AOI21x1_ASAP7_75t_SL)
       14   25.9385    0.0100    0.0138    1.0081 v place35273/Y (BUFx6f_ASAP7_75t_SL)
        3    4.0976    0.0260    0.0746    1.0827 v _155356_/Y (AND5x1_ASAP7_75t_SL)
        6   74.5268    0.0162    0.0254    1.1082 v place34722/Y (BUFx5_ASAP7_75t_L)
        1    0.9296    0.0197    0.3651    1.4733 v _156333_/Y (AO32x1_ASAP7_75t_R)
        1    2.9855    0.0189    0.0254    1.4987 v _156335_/Y (OR4x1_ASAP7_75t_SL)
        1    0.7950    0.0094    0.0210    1.5197 v _156342_/Y (OR4x1_ASAP7_75t_SL)
        1    2.0302    0.0108    0.0187    1.5384 v _156372_/Y (OR3x2_ASAP7_75t_SL)
        2   29.8372    0.0077    0.0118    1.5502 v place32052/Y (BUFx6f_ASAP7_75t_SL)
        1    9.5578    0.0330    0.1098    1.6601 v _174281_/Y (AO21x2_ASAP7_75t_SL)
        1    0.6946    0.0094    0.0233    1.6834 v _174282_/Y (AO21x1_ASAP7_75t_SL)
                       0.0094    0.0000    1.6834 v response_beat[57]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
                                           1.6834   data arrival time

                                 1.1760    1.1760   clock clk_core (rise edge)
                                 0.0000    1.1760   clock source latency
        1   20.4604    0.0386    0.0251    1.2011 ^ clk_core (in)
        1   21.9822    0.0106    0.0133    1.2144 ^ wire46516/Y (BUFx12f_ASAP7_75t_SL)
      ...
        1    1.3116    0.0085    0.0206    1.6188 ^ clkbal_267/Y (BUFx12_ASAP7_75t_SL)
        1    1.7896    0.0075    0.0124    1.6312 ^ clkbal_268/Y (BUFx12_ASAP7_75t_SL)
        1    1.2456    0.0100    0.0113    1.6425 ^ _178656_/GCLK (ICGx1_ASAP7_75t_R)
        4   15.3081    0.0133    0.0143    1.6568 ^ clkbuf_0__050198_/Y (BUFx12_ASAP7_75t_SL)
        4   10.3035    0.0116    0.0205    1.6772 ^ clkbuf_2_2_0__050198_/Y (BUFx12_ASAP7_75t_SL)
       18   12.2779    0.0119    0.0165    1.6937 ^ clkbuf_4_8__f__050198_/Y (BUFx12_ASAP7_75t_SL)
                       0.0125    0.0012    1.6949 ^ response_beat[57]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0350    1.6599   clock uncertainty
                                 0.0372    1.6971   clock reconvergence pessimism
                                -0.0096    1.6875   library setup time
                                           1.6875   data required time
   -------------------------------------------------------------------------------------
                                           1.6875   data required time
                                          -1.6834   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0041   slack (MET)

Hold at FF:

.. code-block:: text

   Startpoint: u_leg_best.g_table[0].entry_n[0][958]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk_core)
   Endpoint: u_leg_best.g_table[0].entry_n[0][887]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk_core)
   Path Group: clk_core
   Path Type: min

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        1   20.4604    0.0386    0.0251    0.0251 ^ clk_core (in)
        1   21.9822    0.0106    0.0133    0.0384 ^ wire46516/Y (BUFx12f_ASAP7_75t_SL)
      ...
        1    1.4345    0.0074    0.0121    0.4590 ^ clkbal_536/Y (BUFx12_ASAP7_75t_SL)
        1    2.3698    0.0078    0.0124    0.4714 ^ clkbal_537/Y (BUFx12_ASAP7_75t_SL)
        1    1.9530    0.0143    0.0134    0.4848 ^ _178512_/GCLK (ICGx1_ASAP7_75t_R)
        4   12.8148    0.0124    0.0155    0.5003 ^ clkbuf_0__050054_/Y (BUFx12_ASAP7_75t_SL)
        2   10.1676    0.0112    0.0179    0.5181 ^ clkbuf_2_0_0__050054_/Y (BUFx12_ASAP7_75t_SL)
        1    1.2529    0.0075    0.0138    0.5320 ^ clkbal_2681/Y (BUFx12_ASAP7_75t_SL)
        9   21.1111    0.0139    0.0137    0.5457 ^ clkbuf_3_0__f__050054_/Y (BUFx12_ASAP7_75t_SL)
                       0.0425    0.0119    0.5576 ^ u_leg_best.g_table[0].entry_n[0][958]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.1692    0.0136    0.0323    0.5900 v u_leg_best.g_table[0].entry_n[0][958]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    0.7140    0.0105    0.0241    0.6141 v hold_chain_20100/Y (HB2xp67_ASAP7_75t_R)
                       0.0105    0.0001    0.6141 v u_leg_best.g_table[0].entry_n[0][887]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.6141   data arrival time

                                 0.0000    0.0000   clock clk_core (rise edge)
                                 0.0000    0.0000   clock source latency
        1   20.9045    0.0393    0.0285    0.0285 ^ clk_core (in)
        1   22.4263    0.0107    0.0148    0.0434 ^ wire46516/Y (BUFx12f_ASAP7_75t_SL)
      ...
        1    2.1840    0.0077    0.0136    0.5196 ^ clkbal_533/Y (BUFx12_ASAP7_75t_SL)
        1    2.7096    0.0079    0.0141    0.5337 ^ clkbal_534/Y (BUFx12_ASAP7_75t_SL)
        1    2.2827    0.0163    0.0158    0.5495 ^ _178511_/GCLK (ICGx1_ASAP7_75t_R)
        4   14.6730    0.0135    0.0177    0.5672 ^ clkbuf_0__050053_/Y (BUFx12_ASAP7_75t_SL)
        2   11.3291    0.0108    0.0206    0.5878 ^ clkbuf_2_0_0__050053_/Y (BUFx12_ASAP7_75t_SL)
        1    1.4545    0.0076    0.0160    0.6037 ^ clkbal_2674/Y (BUFx12_ASAP7_75t_SL)
        9   56.4774    0.0107    0.0156    0.6193 ^ clkbuf_3_0__f__050053_/Y (BUFx12_ASAP7_75t_SL)
                       0.6584    0.2188    0.8381 ^ u_leg_best.g_table[0].entry_n[0][887]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0080    0.8461   clock uncertainty
                                -0.0573    0.7888   clock reconvergence pessimism
                                 0.0209    0.8097   library hold time
                                           0.8097   data required time
   -------------------------------------------------------------------------------------
                                           0.8097   data required time
                                          -0.6141   data arrival time
   -------------------------------------------------------------------------------------
                                          -0.1955   slack (VIOLATED)

8 Next
======

- Clock first at global route: route the clock nets before the signal nets
  and keep their routes, and give the gates of the implied-in table leaves of
  a smaller diameter, so that the leaves do not detour round the congested
  spot at x 350 to 450 um (section 3).
- The congested spot itself: the read data of lane 3's leg copy crossing the
  implied-in table.
- The repair on the global route's parasitics, for the slew, capacitance and
  setup that routing moved, which needs a faster path than ``repair_design``
  on routed parasitics.
- A full detailed route, for the shorts (among them a VDD to VSS short) and
  the DRC rules.
- The update interval (8.20 against 8.0 cycles), which also keeps the power
  and IR checks, coverage and the mutant draw from giving a figure.
