.. ----------------------------------------------------------------------------
.. R18_wide_hub.rst
.. The hub widened from 67 to 165 um, judged up to the global route
.. ----------------------------------------------------------------------------

=====================================================
R18 A hub of 165 um, judged up to the global route
=====================================================

1 Cause
=======

Runs R15 to R17 all left their global-route overflow (152 to 162) in one
spot, x 350 to 450 um and y 80 to 160 um, where lane 3's leg-copy read data
crosses the implied-in table, and there the clock leaves of the table's gates
were routed round the congestion and lost up to 242 ps on a wire (R16,
sections 2 and 3). The spot lies just east of the hub. The first floorplan
gave the hub 67 um of the 686.88 um core and each lane slice 103.31 um, on an
estimate of about 4,600 um² of hub logic. The frozen netlist counts its
flip-flops by unit as below (``1_synth.v``):

=====================================  ===========
Unit                                   Flip-flops
=====================================  ===========
Implied-in table (``u_leg_best``)      13,153
Strategy egress (``u_strat_tx``)       3,271
Configuration, walker, ingress, leg    2,066
egress
Top level (broadcast, dispatch,        1,365
response and port registers)
Each lane (``g_lane[0]`` to ``[5]``)   3,014
=====================================  ===========

So the hub's units hold 18,490 of the 37,939 flip-flops, and with the top
level's registers, which serve the hub's links and the lanes' broadcast and
dispatch, about half, in a tenth of the core's width. At placement the table's registers covered x 280
to 460 um (20 um bins of ``3_2_scan_stitch.odb``), over the inner slices and
under lane 3's two north channels.

2 Change
========

``flow/scripts/macros.tcl`` now gives the hub 165 um, so that each slice has
86.98 um, about the 85 um that the specification planned; a slice's macros
and channels need 79.97 um. Nothing else changed: the same netlist (RTL of
831ba2e, synthesis of R17) and the flow of commit 9a3ff2c otherwise, six
threads, in a build folder of its own beside R17 (at a lower priority, so its
stage times are not comparable).

3 Placement
===========

.. code-block:: text

   floorplan: cells 26789 um2, macros 33117 um2, die 691.20 x 172.80 um, core 686.88 x 168.48 um, utilization 51.77%
   macros: slice 86.98 um, hub 165.00 um centred at x = 345.60 um
   pins: 324 north, 324 south, 37 west
   repair_place: before  wns max -160.0, tns max -24814.2  (R17: -132.9, -17811.3)
   repair_place: after   wns max 0.0,    tns max 0.0       (R17: -0.6, -1.2)
   check_floorplan: PASS (build/ipe/3_3_place.odb), 16 chains, lengths 2371 to 2372

The quick global route of the congestion map (``make groute-map``, five
extra iterations) on the placed database, against R17's placed database:

=========  =========  =====  =====  =====  ===========
Run        Overflow   M2     M4     M6     Wirelength
=========  =========  =====  =====  =====  ===========
R17        193        59     117    17     2,310,196 um
R18        59         0      59     0      2,219,118 um
=========  =========  =====  =====  =====  ===========

The new map is ``doc/images/ipe_congestion_r18.png`` and the placed picture
of the README is now R18's.

4 Clock tree
============

The balance after the tree builder needs fewer delay buffers, and the
repair ends with a third of R17's total negative slack and hold met at both
corners:

.. code-block:: text

   cts: balance gates, target 772.8 ps at SS, 461 delay buffers     (R17: 778.4 ps, 774)
   cts: balance leaves, target 780.3 ps at SS, 1590 delay buffers   (R17: 787.0 ps, 2392)
   tree                     ss         -184.7       -48019.6      -96.5
   tree                     ff          154.1            0.0      -80.3
   cts_repair: 31834 hold cells in 28192 chains, 72 endpoints left to the resizer
   repair                   ss         -123.8       -10297.8       12.4
   repair                   ff          184.7            0.0        4.1
   Design area 65467 um^2 57% utilization.

(R17: tree -323.0 / -61,923.8 / -108.4 at SS; repair -109.9 / -35,719.9 /
+10.8 at SS and hold -4.7 at FF; 33,733 hold cells.) The worst setup slack is
14 ps worse than R17's, on the clock-gate enables as before, while the total
falls from 35.7 to 10.3 ns.

5 Global route
==============

With the flow's global route (``GRT_REPAIR=0``, as in R16 and R17):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2020970        705539           34.91%             0 /  0 /  0
   M3             2961818       1064120           35.93%             0 /  0 /  0
   M4             2556651        742749           29.05%             0 /  0 /  0
   M5             2807953        302227           10.76%             0 /  0 /  0
   M6             2147079        555295           25.86%             0 /  0 /  0
   M7             1918306         16887            0.88%             0 /  0 /  0
   Total         14412777       3386817           23.50%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:14:49
   routed                   ss         -163.7       -56764.2       -4.3
   routed                   ff          252.2            0.0      -33.5

   clock_wires routed: 8015 clock nets, worst wire delay at SS
     wire_ps  fanout box_w_um box_h_um  net / latest load
       69.7      13     59.6     32.1  clknet_3_0_0__113343_ / g_lane[3].u_lane.s2_out[7]$_DFF_P_/CLK
       69.3      14     51.0      6.5  clknet_4_5__leaf__113342_ / g_lane[3].u_lane.wb_bid_n[8]$_DFF_P_/CLK
   clock_wires routed:    0 to   20 ps   7978 nets
   clock_wires routed:   20 to   40 ps     27 nets
   clock_wires routed:   40 to   60 ps      7 nets
   clock_wires routed:   60 to   80 ps      3 nets

Against R17 (overflow 152, 40:33 of routing, setup -502.3 ps and TNS -172.9
ns at SS, hold -229.4 ps at SS and -196.8 ps at FF, clock wires up to 226 ps
with 180 nets above 60 ps) the global route is clean, takes a third of the
time, and no clock wire loses more than 70 ps. Setup at SS falls by 40 ps
from the tree's repair to -163.7 ps; its worst path runs from the strategy
egress queue (``u_strat_tx.g_queue[5].held[1]``) to the output register
``strat_out_data[65]``. Hold misses by 33.5 ps at FF, worst from the strategy
egress queue into lane 3 (``g_lane[3].u_lane.wb_bid_n[28]``), and the
global route's repair, left out here, is where it is mended.

6 Repair after the global route
===============================

The same stage again with its repair (``make groute GRT_REPAIR=1``, six
threads, at a lower priority beside R17's signoff checks): the global route
of the tree database gives the figures of section 5 again to the digit, then
``repair_design`` mends 38 slew misses with 73 buffers, and the bounded
setup repair (150 iterations, a tenth of the endpoints) ends at:

.. code-block:: text

   [INFO RSZ-0094] Found 1539 endpoints with setup violations.
   [INFO RSZ-0099] Repairing 153 out of 1539 (10.00%) violating endpoints...
       final |       6 |    3502 |       82 |      4 |    26 |    +0.0% | -108.939 |  -210003.8 |   -23404.1 |   1103 | _251342_/ENA
   [INFO RSZ-0051] Resized 3502 instances: 56 up, 0 up match, 0 down, 3446 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 1209 endpoints with hold violations.

The columns after the area are the worst slack and the resizer's two
totals, StTNS and EnTNS, in ps, and the violating endpoints. Setup at SS
thus stands at -108.9 ps (EnTNS -23.4 ns, from -56.8 ns of total negative
slack before the repair) on the global route's parasitics, and
its worst endpoints are again the clock-gate enables (``_251342_/ENA``),
whose gates' clock pins lead the launching registers; everything else is
within reach of the repair. The hold repair (10 ps margin) started at
-17.1 ps with a total of -493.6 ps over the 1,209 endpoints, reached -2.2 ps
with a total of -29.7 ps after 80 iterations and 139 buffers, and from
there kept adding buffers while one endpoint, the scan input of
``g_lane[1].u_lane.a_pass[29]``, stayed at -2.2 ps; it was stopped by hand
after 850 iterations and 795 buffers. This variant therefore has no saved
database and no report, and the stage needs a bound on the hold repair
before ``GRT_REPAIR=1`` becomes the default.

.. code-block:: text

   [INFO RSZ-0046] Found 1209 endpoints with hold violations.
   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% | -17.098 | -493.584 | g_lane[2].u_lane.walk_triple[30]$_DFF_P_/SI
          80 |       0 |     139 |            0 |    +0.0% |  -2.206 | -29.741 | g_lane[1].u_lane.a_pass[29]$_DFF_P_/SI
         850 |       0 |     795 |            0 |    +0.1% |  -2.206 |  -2.206 | g_lane[1].u_lane.a_pass[29]$_DFF_P_/SI

7 Verdict
=========

The wide hub is adopted (specification, section 9.2). The global route is
clean and the clock leaves keep their estimated delays, which were the
causes of R16's skew, hold and pulse-width misses. Setup at SS still misses
by 109 ps after the repair on the global route's parasitics, on the
clock-gate enables, so by the flow's rule the detailed route waits for
those: the next pass takes the gates' clock-pin lead first, then routes
with the repair after the global route (``GRT_REPAIR=1``) and an unbounded
detailed route.
