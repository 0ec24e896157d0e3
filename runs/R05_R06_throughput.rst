.. ----------------------------------------------------------------------------
.. R05_R06_throughput.rst
.. Workload rate after the unit reductions
.. ----------------------------------------------------------------------------

==========================================
R05 and R06 Workload rate of the testbench
==========================================

R05 ran the testbench after the implied-in table and the strategy egress were
reduced (commit 6d65165 without its lane changes). Eleven of twelve runs
passed. The workload missed its rate:

.. code-block:: text

   FIGURE update_interval_cycles 9.32
   FIGURE fanout_per_update 25.86
   FIGURE changed_share 0.32
   FIGURE implied_in_changes_per_update 0.49
   BENCH FAIL update interval 9.32 cycles above 8.0 [test workload, edge 19112]

Counters added in a private copy of the testbench showed that the lanes set the
rate: each lane starts an evaluation in about 46% of the cycles of the window,
while the walker waits for dispatch credits. Per lane, over 7,300 cycles, issue
was held back by broadcasts on the leg-copy port (1,239 cycles), by switches
of the walk register to another leg (about 790), by quote credits held from
issue to the second stage (about 810) and by book write-backs (about 480).
strat_out was never back-pressured.

Fix (R06, commit 9c217cd): a broadcast takes the leg-copy port in the cycle it
arrives when no read needs the port, and returned quote credits count in the
cycle they arrive.

==============================  =======  =======
Figure                          R05      R06
==============================  =======  =======
update_interval_cycles          9.32     8.92
fanout_per_update               25.86    25.96
changed_share                   0.32     0.31
implied_in_changes_per_update   0.49     0.50
idle_latency_cycles             12       12
Runs passing                    11       11
==============================  =======  =======

The rate is still 11% short. The remaining losses are structural: one walk
register per lane with a single-ported leg copy costs a read and a bubble on
each switch of walk, and the plan's queued book write-back needs about 220 bits
of buffer per lane. Both are listed as the next steps in the specification.
This run is the second attempt at the rate (the first was the lane rewrite of
R02), so the target stays open in signoff/pending.
