.. ----------------------------------------------------------------------------
.. R08_placement_and_groute.rst
.. Timing-driven placement and global route of the R04 netlist
.. ----------------------------------------------------------------------------

=======================================================
R08 Timing-driven placement and global route of 6d65165
=======================================================

The flow's synthesis of the tree of commit 6d65165 (234,816 cells, 218,258
without buffers and ties; its first placement was cut short with R04's) was placed with the full flow, timing-driven
and routability-driven global placement included (`make -o build/ipe/1_synth.v
place`, eight threads), then globally routed for the congestion map. Scan
replacement now removes the 14 clock gates whose enable synthesis had tied
high, which OpenSTA does not pass and which left 152 SI pins unconstrained in
R03.

.. code-block:: text

   wns max -284.1
   tns max -730892.9
   worst slack min 10.0
   Total         15703603       3868060           24.63%             1 /  0 / 174
   check_flow: PASS (grid) (flow) (func) (capture) (shift)
   PASS  outline                  734.40 x 183.60 um, 4.000:1, long axis east-west
   PASS  start_utilization        52.07% (target 52% +- 1.0)
   PASS  chain_balance            16 chains, lengths 2701 to 2702

The worst paths are logic depth in the RTL, not wire: four of the five worst end
at the address pins of lane 1's strategy book, from the stage-2 combination
register through the change decision, and the fifth runs from the
``strat_out_ready`` port into a strategy egress queue entry.

.. code-block:: text

   Startpoint: g_lane[1].u_lane.s2_combo[114]$_DFF_P_
   Endpoint: g_lane[1].u_lane.u_book_ram.u_macro
                               -284.1   slack (VIOLATED)
   Startpoint: strat_out_ready (input port clocked by clk_core)
   Endpoint: u_strat_tx.g_queue[4].store[1][5]$_DFF_P_
                               -279.9   slack (VIOLATED)

The global route (capped at five overflow passes) left 174 overflows, all on
M4, against 4,652 on R03's netlist. The congestion map is
doc/images/ipe_congestion.png; it shows the hub and the channels in front of
the book pins as the busiest areas. The mode checks of CI and the floorplan
check passed on this database. Not run: timing repair after placement, the
clock tree, parasitics and IR.

==========================  ============  ============
Figure                      R03           R08
==========================  ============  ============
Cells                       265,052       234,816
Flops / clock gates         45,148 / 546  43,229 / 538
Starting utilization        52.60%        52.07%
Placed utilization          55.17%        54.22%
WNS at SS (ps)              -427.0        -284.1
TNS at SS (ps)              -1,134,140    -730,893
Worst hold (ps)             +16.3         +10.0
Global-route overflow       4,652         174
Global placement time (s)   2,579         2,063
==========================  ============  ============

Fix to follow: pipeline the lane's change decision ahead of the book address and
register the egress ready, then add a timing repair stage after placement.
