.. ----------------------------------------------------------------------------
.. R03_first_placement.rst
.. First placement of the reduced RTL
.. ----------------------------------------------------------------------------

======================================
R03 First placement of the reduced RTL
======================================

The RTL with the reduced lane (before commit 6153422) went through the whole
flow to detailed placement: synthesis, scan flop replacement, the floorplan,
the power grid, timing-driven global placement, scan stitching and detailed
placement, all on the reduced kit with eight threads.

.. code-block:: text

   265052 6.83E+04 cells
   3_1_global_place.log: elapsed 2578.96 s, peak 4175868 kB
   PASS  outline                  751.68 x 187.92 um, 4.000:1, long axis east-west
   PASS  start_utilization        52.60% (target 52% +- 1.0)
   PASS  chain_balance            16 chains, lengths 2821 to 2822
   wns max -427.0
   tns max -1134140.1

The floorplan and scan check passed on this run's database: outline 4.000:1,
starting utilization within 1% of 52%, 22 macros in their slices with pins
facing their channels, 57.6 um of clearance above every book, pins on their
edges, and 45,148 scan flops in 16 chains of 2,821 or 2,822.

The worst setup paths all start at the read pointers of the implied-in table's
candidate queues and end at the walker's broadcast register or the table's
decision registers:

.. code-block:: text

   Startpoint: u_leg_best.read_ptr[2][5]$_SDFF_PP0_
   Endpoint: implied_broadcast_half[15]$_DFF_P_
     ... 69   58.1   87.3   68.3  265.2 ^ place126262/Y (BUFx10_ASAP7_75t_L)
                            -427.0   slack (VIOLATED)

Diagnosis: the queue pointer selects a candidate, whose leg then selects the
table entry through a 64:1 read, and the read feeds the full broadcast register
in the walker in the same cycle. Fix: the table was rebuilt with one read port
per side and registered picks (R04), and the flow's checks were run on every
mode. Unchecked here: the check_setup step of the flow check reported 153 lines
in the func, capture and flow modes (unconstrained scan-pin endpoints), so the
constraint check of CI is not yet clean. No global route, clock tree or
parasitics were run.

==========================  ============
Figure                      R03
==========================  ============
Synthesized cells           265,052
Scan flops                  45,148
Starting utilization        52.60%
Core outline                751.68 x 187.92 um
WNS at SS (func, ideal)     -427.0 ps
TNS                         -1,134,140 ps
==========================  ============
