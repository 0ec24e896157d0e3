.. ----------------------------------------------------------------------------
.. R12_first_clock_tree.rst
.. First clock tree of the full block
.. ----------------------------------------------------------------------------

======================================
R12 First clock tree of the full block
======================================

The RTL of commit d01a152 was taken from synthesis into the clock-tree stage
with eight threads (``make groute THREADS=8``, flow of commit 43689d3). It
was stopped in the timing repair after the tree, because the tree itself was
far out of balance. The clock-tree stage had never run on the full block
before.

Synthesis gave 159,119 cells against 159,097 in R11 from the same RTL and
scripts, so synthesis does not repeat exactly between runs. Placement and the
repair stage gave the figures of R11.

.. code-block:: text

   repair_place: before          repair_place: after
   wns max -165.5                wns max -23.8
   tns max -22271.1              tns max -373.3

The tree builder puts the 515 clock gates that synthesis inserted on a tree of
their own and the 2,271 free flip-flops on another. The gated nets hold 6 to
811 registers each, and each gets its own subtree below its gate.

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 515 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 2271 sinks.

   tree                     corner      setup            tns       hold
   tree                     ss         -328.9       -91090.8     -175.6
   tree                     ff          177.7            0.0     -137.0

The repair after the tree reached -126.5 ps (TNS -251.5 ns, 1,477 failing
endpoints) in 440 iterations and 70 minutes, half of them on clock-gate
enables. It was stopped there.

1 Diagnosis
===========

The tree alone was rebuilt on the repaired database of this run, without the
repair, in five variants. The settings of the tree builder moved the figures
little.

=====  =====================  ==================================  =========  =========  =========
Run    Clock buffer           Options besides sink clustering     Setup SS   Hold SS    Hold FF
=====  =====================  ==================================  =========  =========  =========
C      ``BUFx12`` LVT         ``-balance_levels``                 -328.9     -175.6     -137.0
A      ``BUFx12`` SLVT        ``-balance_levels``                 -288.4     -163.5     -116.9
B      ``BUFx12`` SLVT        none                                -288.4     -163.5     -116.9
F      ``BUFx12`` SLVT        gates clustered by 2 within 30 um   -288.2     -136.3     -95.7
G      ``BUFx12`` SLVT        gates by 4 within 40 um, balance    -254.4     -131.9     -114.2
=====  =====================  ==================================  =========  =========  =========

Gates clustered one by one stopped the tree builder with a segmentation
fault. The arrivals at SS of variant A, read from the timer by register,
show where the skew comes from (``scripts/clock_skew.tcl`` gave the spread).

=============================  ========  =======  =======  =======
Sinks at SS (ps)               Count     Min      Mean     Max
=============================  ========  =======  =======  =======
Free flip-flops                2,293     597      779      812
Gated flip-flops               35,668    665      740      838
Mean of each gate's branch     515       690      751      806
Gate clock pin to its flops    515       73       100      196
All registers (clock skew)     37,961    597      743      839
SRAM clock pins                22        597      688      807
=============================  ========  =======  =======  =======

.. code-block:: text

   corner      skew_ps    worst_sram_ps   verdict
   ss            241.4           -145.7      FAIL
   ff            154.8            -90.6      FAIL

The gated branches come out 40 ps earlier than the free flip-flops on average,
and one gate's branch differs from the next by up to 116 ps, while the
registers under one gate agree within 9 ps on average. Each gate's clock pin
is a further 100 ps ahead of its registers, which the enable paths lose on
top of the skew. The worst setup path after the tree ran from a free register
at 801 ps to a gated one at 630 ps.

2 Fix
=====

The clock-tree stage now uses SLVT buffers, which took 10% off the insertion
delay, and balances the branches after the tree. Each clock gate whose branch
is early is delayed by a chain of buffers ahead of its clock pin, and then
each early leaf buffer ahead of its input, until its mean arrival at SS nears
the 85th percentile of all leaves. The estimate before the next run was about
80 ps of spread at SS. The RTL change of the strategy egress (commit 831ba2e)
goes into the next run with it, so this run was not taken further.

Nothing after the clock tree ran: global and detailed routing, extraction,
GDS and sign-off remain for the next run.
