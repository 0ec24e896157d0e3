.. ----------------------------------------------------------------------------
.. R26_lane_rate_scan_enable.rst
.. Lane rate, scan_en bound and hand-off views
.. ----------------------------------------------------------------------------

==================================================================
R26 Lane rate, scan_en bound and hand-off views
==================================================================

R26 changes the RTL, the constraints and the flow together and rebuilds the
block once from synthesis to GDS (``make gds THREADS=8 ROUTE_THREADS=14
ECO=0``). The repair on the routed database was left out of this run for
time, so its final stage reads the detailed route.

1 Lane rate
===========

A walk of 256 strategies of one lane, on empty books so that no candidate,
quote or write-back is made, took 318 cycles instead of 255, and n
strategies took n - 1 cycles only up to n = 4. An X read needs two free
candidate credits, of which each lane has eight. The credits of candidates
that S2 does not forward were registered in ``cands_unused`` one cycle
after S2 and added to ``candidate_free`` one cycle later, so they served
again only five cycles after their X read. Commit 8e2dd46 adds the
registered ``cands_unused`` to the X read's credit check, as the quote
check adds ``quote_return``. The comparison stays in parallel with the quote
check and reads registers alone, so neither the path into
``candidate_free`` nor the S2 change count into ``quote_free`` grows.

The ``latency_leg`` run now times such walks over a one-entry list. The
cycles over that list are given below.

==============================  ========  ===================  ==============
Walk                            Expected  Before (e3cbc38)     After
==============================  ========  ===================  ==============
2 strategies, one lane          1         1                    1
5 strategies, one lane          4         5                    4
9 strategies, one lane          8         10                   8
256 strategies, one lane        255       318                  255
96 strategies over six lanes    15        18                   15
==============================  ========  ===================  ==============

With the new test the mutant draw showed a new control survivor (lane 4's
``x_lower_source`` never loaded). The mutant check starts every register at
all ones, so the register stays at 1 and the lane forwards equal-level
candidates that the implied-in table then rejects, which only costs
candidate credits. The ``hazards`` run now has a lower-source tie in every
lane, with the implied-in table held behind ``leg_out``, which catches it.
Signoff ``--only lock,design,bench,coverage,mutants`` (commit 8e2dd46):

.. code-block:: text

   PASS  bench        16 of 16 items passed
   coverage lines pass 100 % (at least 90), 1568 of 1568 covered
   coverage branches pass 100 % (at least 90), 485 of 485 covered
   mutants all pass 100 % (at least 85), 30 of 30 caught
   mutants control pass 85 % (at least 70), 17 of 20 caught
   figures: bench_update_interval_cycles=7.92 bench_fanout_per_update=26.13

The three control survivors are those of run R25 (section 3 there). The
workload run at seeds 1 to 5 gives 8.19, 8.59, 8.27, 8.34 and 8.44 cycles
at E = 26.75 to 27.82 (8.24 to 8.56 before). Commit 8e2dd46 read
``cands_unused`` above its declaration, which the reset check (Icarus)
refused in CI. Commit c6d7d38 moves the declaration, the same logic, and its
netlist has 149,771 cells for the size check against 149,650 for 8e2dd46.

2 scan_en bound
===============

Every sign-off mode held ``scan_en`` by case analysis and the flow's SDC
had a setup false path from it, so nothing timed ``scan_en`` to the
scan-enable pins of the flip-flops and the test enables of the clock gates.
Capture mode now leaves ``scan_en`` free under ``set_max_delay 2352`` from
the port, the test clock controller's wait of two ``clk_core`` periods from
its change of ``scan_en`` to the next launch or shift edge (IPE Interface
Specification, section 10), with the input budget of 588 ps inside it. The
flow's SDC has the same bound and keeps the setup false path on
``scan_mode`` alone.

The first start with the bound was stopped in its global-route repair.
Paths from ``scan_en`` ran through the clock mux select and the whole clock
tree to the tree's dummy loads, which became internal endpoints of the
bound:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk_core)
   Endpoint: clkload612/Y (internal path endpoint)
        -10.3   slack (VIOLATED)

The setup repair then sped the ``scan_en`` net, and the hold repair stood
at -40.4 ps on 633 scan-enable pins for hundreds of iterations. The arcs
from the mux select to its output are now disabled in every mode, because
the select changes only while both clocks are low, and capture mode holds
``clk_scan`` low by case analysis, as the controller does (without it
``clk_scan`` reached the tree as an unconstrained input). ``signoff run
--early`` on the stitched database then passed sdc, constrained and
exceptions in every mode, with 39,963 endpoints under the bound. After the
tree, at SS with estimated parasitics, a scan-enable pin of lane 0 has
1,366.9 ps to spare:

.. code-block:: text

   588.0 1278.3 ^ input external delay
    93.0 1509.6 ^ place45601/Y (BUFx6f_ASAP7_75t_L)
          1513.0   data arrival time
          2880.0   data required time
          1366.9   slack (MET)

With its arcs to the output disabled, the mux select's input pins end the
bound as internal endpoints. No testbench models the controller, so the
wait rests on the interface specification alone. The repair on the routed parasitics (``flow/scripts/eco.tcl``, not
run here) now keeps a slew margin of 5% in its second ``repair_design``,
against R25's 23 clock-gate SE pins up to 4.8 ps above the limit.

3 Hand-off views
================

The final stage wrote ``6_final.sdc`` from the flow's SDC, which has
``clk_core`` alone, no case analysis, no shift mode and the flow's false
path, and ``make views`` copied it as the hand-off SDC. ``views.tcl`` now
writes ``ipe_top_func.sdc``, ``ipe_top_shift.sdc`` and
``ipe_top_capture.sdc`` from the sign-off mode files, and the Liberty
models of func and shift at SS and FF under those constraints, one session
each, with the mode files' driving cells held back from the models.

4 Rebuild
=========

The stages against R25, with the flow's own timing (slack at SS in ps, TNS
in ns, hold at SS and FF):

============================  =====================  =====================
Stage                         R25                    R26
============================  =====================  =====================
Placement before repair       -199.3                 -155.2
Placement after repair        -2.3                   0.0
Tree built                    -181.6, -72.4          -226.8, -129.5
Tree repaired                 -61.5, -8.3            -61.5, -17.1
Hold after the tree           +18.9, +6.8            +17.1, -0.7
Global route repaired         -74.1, -16.4           -99.2, -30.0
Final, extracted              -108.5, -6.5 (ECO)     -111.0, -50.0
============================  =====================  =====================

Global routing had no overflow and the detailed route ended with no
violation and no antenna net (3,933 s on 14 threads, 26.4 GB). The worst
paths are those of R25: the leg-best queue's read select into
``response_beat`` and the lanes' S2 change count into ``quote_free``. The
final report's worst path of the bound ends at the clock mux select with
703.0 ps to spare:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk_core)
   Endpoint: u_clock_mux.u_clock_select/B2 (internal path endpoint)
   Path Group: path delay
               1649.0   data arrival time
               2352.0   data required time
                703.0   slack (MET)

The hand-off views were written from the final database (``views.tcl``,
five sessions of 2.5 to 4.2 minutes) and the picture is
``doc/images/ipe_routed_r26.png``.

5 Signoff
=========

Signoff (1.6d) judged the final database in two runs at once, ``--only
slack,electrical,clocks,equiv,gatesim -D build=build/ipe -j 7`` and
``--only sdc,constrained,exceptions -j 6``, from the RTL and testbench of
commit c6d7d38. Equiv and gatesim passed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 95 s
   PASS  gatesim      24 of 24 items passed, 626 s

Both runs were still in their constraint audits (``audit.tcl`` of each
mode, about 110 minutes on R22) when the figures below were taken from
their timing reports (``timing/MODE/CORNER/sta.tsv``, ``setup.rpt`` and
``max_slew.rpt``), so the verdicts of slack, electrical, clocks, sdc,
constrained and exceptions on R26 were not reached. The figures:

=================================  =====================  =====================
Item                               R25 (routed repair)    R26 (detailed route)
=================================  =====================  =====================
Setup at SS, func and capture      -91.3 ps               -90.1 ps
Failing setup endpoints, sum       160, -2.9 ns           1,008, -29.1 ns
Hold at FF                         met                    -7.8 ps, 69 endpoints
Slew above 320 ps (SS, TT, FF)     23, 0, 0               263, 50, 43
Worst slew                         324.8 ps               534.5 ps
Setup in shift, hold at SS, TT     met                    met
``scan_en`` bound in capture       not timed              +408.8 ps (41,973 ends)
=================================  =====================  =====================

The worst setup paths run from the leg-best queue's read select
(``u_leg_best.g_queue[5].read_select``) into ``response_beat`` and from the
lanes' S2 change count into ``quote_free``, as in R25. The worst slew is on
one net (``net45405``, a BUFx3 from placement driving 39 loads over 71 um),
which the setup repair after the global route's last ``repair_design`` left
behind. The repair on the routed parasitics, which R26 left out, runs
``repair_design`` after its setup repair and the hold repair after that
(R23 and R25 met hold and had 3 and 23 slew misses after it).

6 Not run
=========

The repair on the routed database (``make eco``) was not run on R26, and
its final stage reads the detailed route. The verdicts of the clocks check
and the three constraint audits on the final database were not reached, and
DRC, LVS, routing, macros, power, IR, corners, parasitics and crossings
were not run on R26. Its own checks (clock skew, SLVT share, GDS layers,
track share, floorplan and chains, scan shift) were not run. The power and
IR figures of the specification come from R25.
