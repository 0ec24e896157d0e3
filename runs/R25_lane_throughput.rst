.. ----------------------------------------------------------------------------
.. R25_lane_throughput.rst
.. Lane book schedule and walker slots for the update interval
.. ----------------------------------------------------------------------------

==================================================================
R25 Lane book schedule, walker slots and a rebuild
==================================================================

Runs R11 to R23 missed the sustained update interval in the workload run
(8.20 cycles against 8.0 at E = 25.80), which also kept coverage, mutants,
gatesim, power, IR and the goals without a figure. R25 changes the RTL for
it, after three earlier attempts (R05 and R06, R10, R11), and rebuilds the
block from synthesis to GDS (``make gds THREADS=8``, detailed routes on 14
threads).

1 Cause
=======

``scripts/stall_probe.sh`` counts what each lane's L stage does in every
cycle of the workload window. On the RTL of R13 to R23 (seed 0, lane 0):

.. code-block:: text

   PROBE ipe_tb.dut.g_lane[0].u_lane.u_stall_probe cycles 7854 x_read 4174
     y_read 1210 broadcast 1658 stage_a 341 interlock 4 credits 331 guard 0
     idle 136

Every lane looks alike: 98% of its cycles are taken, 53% by X reads, 15% by
Y reads into the walk register, 21% by broadcasts, 4.5% by book write-backs
that displaced a book read and 4.2% by waits for quote credits. The walker
was not the limit: a third word-pair slot alone took the interval only from
8.20 to 8.16, with the lanes' dispatch queues then full for up to 2,000
cycles. The write-back took the book port whenever S2 held a pass, because
the next S2 pass would overwrite the quote registers that held its offer
side and index. A quoting pass held two quote credits from its X read to S2,
four cycles, so that eight credits left no room for a quote waiting in the
egress at one evaluation a cycle.

2 Variants
==========

Each variant was run in the workload test at seed 0 and synthesized by the
flow's script. The cells are those of the ``size`` check (buffers and ties
aside, ceiling 150,000).

=======================================================  ============  ============
Variant                                                  Interval      Cells
=======================================================  ============  ============
RTL of R13 to R23                                        8.20          146,470
Three walker slots alone                                 8.16          not counted
Quote credits 10 alone (``QUOTE_DEPTH``)                 8.06          149,088
Write-back queue of two, shifting, credits 8             8.09          not counted
The same, credits 10                                     7.88          not counted
The same, credits 12                                     7.78          not counted
Write-back queue, writes from either entry, credits 12   7.76          156,478
Write-back queue, writes from one register, credits 12   7.87          154,473
The same, credits 10                                     7.88          152,126
The same, credits 8                                      not run       148,771
The same, credits 8 taken in stage A                     8.01          149,242
The same with three walker slots (adopted)               7.94          149,509
=======================================================  ============  ============

Deeper quote queues cost about 1,170 cells a credit in the six lanes of the
egress, so every variant that met the interval with them lay over the
ceiling. The adopted RTL (specification, sections 4.3, 4.4 and 5):

- holds the newest S2 result in result registers loaded on every S2 pass,
  and moves a changed one to a write-back register set that alone drives
  the book macro's data pins. A pending write takes the port in any cycle
  without a book read, and ahead of a read only when S2 would replace a
  pending result or when the read is of the same strategy;
- takes a quoting pass's two quote credits with its book read in stage A;
- gives the walker three word-pair slots with an age matrix.

The first version of the slots indexed them with a variable part-select.
Yosys, as the mutant check reads the RTL, turned it into a shift by a
negative amount, and every bench run failed on that model (``quoted sides
differ from the model``) while Verilator passed. One-hot slot selects with
constant indices cured it, and the layout build that had started on the
first version was stopped and started again.

3 Bench, coverage and mutants
=============================

On the new RTL every bench run passes (16 of 16 items), and with the
workload run passing, coverage and the mutant draw ran to their end for the
first time (signoff 1.6d, ``--only bench,coverage,mutants``):

.. code-block:: text

   FIGURE update_interval_cycles 7.94
   FIGURE fanout_per_update 26.01
   coverage lines pass 100 % (at least 90), 1568 of 1568 covered
   coverage branches pass 100 % (at least 90), 485 of 485 covered
   mutants all pass 93.333 % (at least 85), 28 of 30 caught
   mutants control pass 75 % (at least 70), 15 of 20 caught

Four of the seven survivors got a test (commit 7dc0e13): a definition write
queued behind a walk, which must wait for five idle cycles (quiet detection
and its count); a list of 80 entries moved under a stalled walk, more than
the walker and the lane queue hold; a withdrawal behind five unanswered
candidates of each lane (the stale-copy guard's overflow); and negative leg
prices at ratios 2 and 3 (the high bits of the ratio products). The draw then
catches 30 of 30 and 17 of 20. Three control mutants survive:

- two on the lanes' write-back port decision (``a_wait`` stuck at 0 and
  ``a_quote_ok`` stuck at 1 in ``wb_write``), which only move book writes
  against reads. The workload run gives 7.99 and 7.94 cycles with them, and
  idle latency stays at 13 cycles, so no bound of the specification tells
  them apart;
- ``head_valid == 0`` stuck at 1 in the implied-in table's idle: a queued
  candidate always holds its lane's credits, so the lane's own idle is low
  whenever it applies (compared cycle by cycle over all twelve runs, with
  no difference).

The reset check (Icarus, ``scripts/xcheck.sh``) did not compile the first
slot version's two-dimensional age matrix, indexed by two loop variables.
Commit 4eef43b declares it as one vector, the same logic, and is the frozen
RTL. R25's layout comes from 684b0f1.

4 Rebuild
=========

R25 rebuilds the block from the RTL of 684b0f1 with the tree stage of commit
e0f627c, which gives gate copies of at least 16 registers over 30 um an
``ICGx8DC`` (179 of 2,345 gates). Its stages against R22 and R23, with the
flow's own timing (slack at SS in ps, TNS in ns, hold at SS and FF):

============================  =====================  =====================
Stage                         R22 and R23            R25
============================  =====================  =====================
Placement before repair       -160.0                 -199.3
Placement after repair        0.0                    -2.3
Tree built                    -196.9, -71.5          -181.6, -72.4
Tree repaired                 -130.7, -24.2          -61.5, -8.3
Hold after the tree           +17.2, +5.9            +18.9, +6.8
Global route repaired         -88.5, -20.9           -74.1, -16.4
Detailed route                -92.8, -25.5           -94.4, -38.0
Repair on routed parasitics   -40.4, -2.8            -53.0, -1.9
============================  =====================  =====================

Global routing had no overflow and the detailed route ended with no
violation and no antenna net (2,798 s on 14 threads). The worst path after
the tree and after global routing is no longer a write-back gate's enable,
since the result registers are loaded on every S2 pass, but the same frame
logic ending on ``quote_free``, whose next value takes the S2 change count:

.. code-block:: text

   Startpoint: g_lane[4].u_lane.s2_combo_n[151]$_DFF_P_
   Endpoint: g_lane[4].u_lane.quote_free[3]$_SDFF_PP1_
         -74.1   slack (VIOLATED)

5 Final stage and signoff
=========================

The route of every net from its guides after the repair ended with no
violation and no antenna net (3,254 s). The flow's final report, with
extracted parasitics:

.. code-block:: text

   6_final                  ss         -108.5        -6488.7       18.8
   6_final                  ff          220.8            0.0        1.4

Signoff judged the final database from the frozen RTL of 4eef43b and its
testbench (``--only slack,electrical,gatesim,equiv,power,ir -D
build=build/ipe-r25 -j 8``, signoff 1.6d):

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   fail setup/func/SS: -0.09133 ns (at least 0),
     g_lane[4].u_lane.s2_combo_n[263]$_DFF_P_/QN to
     g_lane[4].u_lane.quote_free[3]$_SDFF_PP1_/D; 160 of 84765 endpoints miss,
     by 2.919 ns in all
   fail slew/func/SS: 23 pins over; worst _195032_/SE 0.3248 ns (at most 0.32)
   ir drop/VSS pass 2.9624 % (at most 3)
   ir drop/VDD pass 2.2486 % (at most 3)
   power total pass 208 mW on the run test=workload, mode func, corner TT

Equiv passes between the frozen RTL and R25's netlists from 684b0f1. Gatesim
passes every run on both netlists, so power and IR give figures for the
first time. Against R23: setup endpoints 233 to 160 and their sum -4.1 to
-2.9 ns, the worst -83.1 to -91.3 ps, now on ``quote_free``; hold met in every
mode (R23 -0.5 ps at FF); slew misses 3 to 23, all just above the limit on
the scan-enable net of clock gates. The project's checks pass: clock_skew
(94.3 ps at SS, 84.6 at FF; SRAM offsets -17.0 and +18.8 ps), slvt (15.07% of
200,898 cells), gds_layers (39 layers, 248 cells), track_share (M6 17.1%,
M7 24.6%), check_floorplan and scan_shift (16 chains of 2,465 or 2,466
flops). The picture is ``doc/images/ipe_routed_r25.png``.

Not run on R25: the clocks check (whose clock slew the ICGx8DC copies aim
at), the constraint audits, DRC, LVS, routing, macros and the rest of a
whole run. R25 is built from 684b0f1, not from the frozen commit, whose
synthesis gives another netlist (149,537 cells).
