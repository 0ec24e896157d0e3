.. ----------------------------------------------------------------------------
.. R02_first_bench.rst
.. First testbench runs on the full RTL
.. ----------------------------------------------------------------------------

===================================
R02 First testbench runs on the RTL
===================================

The testbench was first run on the RTL before the lane was reduced. Four of the
twelve runs passed. Eight hung after back-to-back walks, for example:

.. code-block:: text

   capacity      stuck from edge 14169
   config_status stuck after leg 8's update at edge 2680

Diagnosis: the lane's dispatch queue held seven entries with a 3-bit count,
while the hub holds eight credits. A strategy update stays queued until its
first pipeline stage, so an eighth entry arrived, the count wrapped to zero, a
credit was lost and the walker waited for it without end. Fix: the eighth entry
waits in the lane's input register until a slot frees.

With the reduced lane ten runs passed. The reset run failed on a one-cycle
reset, because the units' old ``clear_done`` values and the ingress ready
register outlived the west reset register by one edge:

.. code-block:: text

   BENCH FAIL leg_in_ready high at R+1 [test reset, edge 4864]

Fix: each link handshake is masked by the west reset register and by its unit's
own reset copy, and the start register is cleared one edge longer.

The workload ran at 11.40 cycles per update with 33.30 evaluations per update,
far above the stated mean of 24. The workload was restated to 672 strategies,
about 21 per leg, which gave 25.79 evaluations per update and 9.26 cycles.

==========================  ===========  ===========
Figure                      Before       After
==========================  ===========  ===========
Runs passing                4 of 12      11 of 12
update_interval_cycles      (hung)       9.26
fanout_per_update           (hung)       25.79
idle_latency_cycles         12           12
==========================  ===========  ===========
