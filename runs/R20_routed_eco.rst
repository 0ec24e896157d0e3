.. ----------------------------------------------------------------------------
.. R20_routed_eco.rst
.. Repair on the routed database of R19
.. ----------------------------------------------------------------------------

=========================================================
R20 Repair on the routed database: slew, setup and hold
=========================================================

R20 takes R19's routed database (``5_2_route.odb``, hub of 165 um) through a
new stage between the detailed route and the final stage: a repair with the
detailed route's own extracted parasitics, and a route of the nets that the
repair touched. Its causes are R19's figures (final stage and the whole
signoff run on it, runs/R19, sections 4 and 7): 279 pins above the slew
limit in the flow's report, the worst on the clock multiplexer's inputs
(743.5 ps at ``u_clock_mux.u_clock_select/A2``); setup at SS of -179.4 ps on
long buffered wires whose drivers are too weak for them (wires of 175.5 and
319.2 ps); hold misses of 8.6 and 23.6 ps; and 14 output ports that signoff
finds driven by logic with no buffer (``port_buffers``). Netlist, floorplan,
placement, clock tree and routes up to ``5_2_route.odb`` are R19's.

The stage is three scripts, each in an OpenROAD session of its own
(``make eco``):

- ``flow/scripts/eco_extract.tcl`` extracts the routed database
  (``5_2_route.spef``; the database is not written, since extraction drops
  the router's patches).
- ``flow/scripts/eco.tcl`` reads that SPEF at SS and FF, takes the fill out,
  puts buffer chains on the clock multiplexer's long inputs and a buffer on
  every output port that logic drives, runs ``repair_design``, a bounded
  ``repair_timing -setup`` and a ``repair_timing -hold`` bounded by its
  buffer count, legalises only the new and resized cells (every other cell
  locked), destroys the wires of every touched net and of the nets of the
  cells beside a touched cell, runs the incremental global route, and puts
  each fill cell back where no touched cell covers it (``5_3_eco.odb``).
- ``flow/scripts/eco_route.tcl`` runs the detailed router on what is left
  open (``5_4_eco_route.odb``), which the final stage now reads.

1 Clock multiplexer
===================

The clock multiplexer's select gate stood on the west edge after placement
(``3_4_repair.odb``: ``u_clock_mux.u_clock_select`` at x 2.6 um) and at the
root of the tree, x 347.1 um, from the tree stage on (``4_1_tree.odb``); its
other cells and the input buffer of ``clk_scan`` stayed on the west edge. So
the scan clock and the two select signals cross 345 um of the die to reach
it, with slews of 600 to 743 ps. The resizer does not buffer the scan clock,
so ``eco.tcl`` puts a chain of ``BUFx4f`` cells, one each 60 um, on each
input of the gate that is not a clock net (15 buffers on three nets). The
lasting fix is to keep the gate fixed on the west edge through the tree
stage, which needs the stages from the tree on again and was not done here.

2 First attempts
================

.. code-block:: text

   [ERROR EST-0104] inconsistent parasitics state

The first start estimated parasitics from placement ahead of reading the
SPEF, so that new nets would get an estimate; ``repair_design`` then stopped
at once. The stage now reads the SPEF alone: nets that the repair adds have
no parasitics until the final extraction (``EST-0027``, wire-load models),
which the final stage's figures below include.

.. code-block:: text

   [ERROR DRT-1231] Pin g_lane\[1\].u_lane.walk_view\[143\]$_DFF_P_/SE does not have access point
       Completing 10% with 0 violations.
       elapsed time = 00:01:18, memory = 25479.56 (MB).
   Command terminated by signal 9
   elapsed 4558.31 s, peak 28746204 kB

The second start ran the repair and the detailed route in one session. Ten
minutes into the route the kernel's out-of-memory killer stopped it at
28.7 GB (the timer and both corners' parasitics beside the router, and the
whole signoff run on R19 beside it), after the router had found a pin
without an access point on a net that the repair had not touched, beside a
touched cell. The route therefore runs in a session of its own, and the
nets of every cell within two sites of a touched cell in its row are routed
again too. Signoff's ``port_buffers`` failure on R19 came in while the
second start ran, so the third start also buffers the output ports.

3 Repair
========

``eco.tcl`` (``reports/5_3_eco.rpt``; the three runs of it gave the same
figures up to their first difference, the port buffers of the third):

.. code-block:: text

   routed                   ss         -179.4       -50353.0       -8.6
   routed                   ff          247.1            0.0      -23.6
   routed                   slew 279  capacitance 0  fanout 0
   eco: 219408 cells and 314897 fill cells before the repair
   eco: 15 buffers on the clock multiplexer's inputs
   eco: 14 output ports buffered
   [INFO RSZ-0038] Inserted 49 buffers in 51 nets.
   design                   ss         -152.3       -41452.3       -8.6
   design                   slew 46  capacitance 0  fanout 0
   [INFO RSZ-0051] Resized 3354 instances: 88 up, 0 up match, 0 down, 3266 VT
   [INFO RSZ-0049] Cloned 12 instances.
   setup                    ss          -86.0       -18644.4       -8.6
   [INFO RSZ-0032] Inserted 746 hold buffers.
   hold                     ss          -86.0       -18635.6       10.7
   hold                     ff          248.0            0.0        5.0
   eco: 1931 nets of neighbouring cells added
   eco: 836 cells added, 79 moved, 30 resized, 3198 threshold swaps; 7446 nets touched, 6549 wires destroyed
   eco: 313678 of 314897 fill cells put back
   elapsed 3273.16 s, peak 11788496 kB

Read with the route's own parasitics, R19's routed database gives the final
stage's figures to the tenth of a picosecond, so the SPEF is read as it
should be. The slew repair alone takes setup at SS to -152.3 ps, where the
clock-gate enables lead; the setup repair, mostly threshold swaps, to
-86.0 ps and a TNS of -18.6 ns (from -50.4 ns); the hold repair meets hold
with 746 buffers. These figures leave the new nets without parasitics, so
the final extraction decides. The setup repair ran past its 300 iterations
(to 411, in its TNS phase after the worst path), as the hold repair did in
R19: ``-max_iterations`` bounds only part of ``repair_timing``.

4 Route
=======

``eco_route.sh`` runs ``eco_route.tcl`` in rounds. Its first round (with
the three pins of the second start's stop) ran the router's pin access
(19 minutes) and stopped 14 minutes into the first iteration, at 60% of the
die with 22,280 violations, on one more pin without an access point:

.. code-block:: text

   [ERROR DRT-1231] Pin u_strat_tx.g_queue\[3\].store\[1\]\[3\]$_DFF_P_/SE does not have access point
   elapsed 2039.66 s, peak 23547684 kB

The four pins so far are scan-flop ``SE`` and ``D`` pins whose nets and
neighbours the repair did not touch: their rows hold the same cells and fill
as in R19, apart from one threshold swap (``_161201_``) and the fill's new
instance order, since the fill was taken out and made again. Why the router
finds no access point for them is not established; one possible cause is
that it recomputes the access of rows whose cells or fill changed, and that
a pin whose new access point no longer meets its old wire then stops it.
Each round costs the 19 minutes of pin access again, so rounds of one pin
each do not converge in useful time; leaving the fill in place and
making room only where a new or resized cell goes, and destroying the wires
of every cell whose row changed, are the next things to try.

The second round, with the four pins' nets routed anew, stopped the same
way 15 minutes into the first iteration, at 70% of the die with 26,423
violations, on a fifth pin:

.. code-block:: text

   eco_route: 4 nets routed anew for pins without an access point
       Completing 70% with 26423 violations.
   [ERROR DRT-1231] Pin u_leg_best.g_table\[0\].entry_n\[0\]\[369\]$_DFF_P_/D does not have access point
   elapsed 2277.16 s, peak 23141868 kB

At one pin a round of about 38 minutes the rounds do not converge within
hours, so the third round was stopped. The first iteration's violation
count (26,423 at 70%) also shows that the touched nets need the router's
later iterations as well.

A probe then ran the router's pin access alone on ``5_3_eco.odb`` (ten
threads, 15.5 minutes) and read every signal pin's preferred access point
from the database:

.. code-block:: text

   #scanned instances     = 533922
   #stdCellPinNoAp        = 0
   #stdCellPinCnt         = 737514
   pa_probe: 0 signal pins without a preferred access point, 0 of them on nets that keep their wires

So every pin has an access point after pin access, the five pins included,
and the stop comes from the router's workers in the first iteration, not
from pin access; the cause stays open. The probe's script is not part of
the flow.

5 Final stage
=============

No final stage has run on R20 yet.

6 Verdict
=========

On R19's routed parasitics the repair takes setup at SS from -179.4 to
-86.0 ps and meets hold at both corners, and it buffers the slew misses, the
clock multiplexer's inputs and the ``scan_out`` ports; whether that holds
once the touched nets are routed and extracted is open, since the route of
the touched nets has not ended. The flow keeps reading R19's detailed route
in its final stage by default (``ECO=0``); ``make final ECO=1`` reads the
repaired database.
