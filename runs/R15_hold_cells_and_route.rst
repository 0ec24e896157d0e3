.. ----------------------------------------------------------------------------
.. R15_hold_cells_and_route.rst
.. Hold cells after the tree, global and detailed routing
.. ----------------------------------------------------------------------------

==================================================
R15 Hold cells after the tree, global and detailed routing
==================================================

R15 starts from the balanced tree of R14 (``4_1_tree.odb``, four threads) on
the repaired placement of R13 (frozen RTL, commit 831ba2e), and runs the
stages after it with the flow of commit 6c5b423 on eight threads: the repair
after the tree (``cts_repair.tcl``), global routing with its repair
(``global_route.tcl``), detailed routing and the final stage. Two variants of
the tree stage with clock-gate clones were run beside it on four threads.

1 Repair after the tree
=======================

The bounded setup repair ended at -114.2 ps (R13: -105.9 ps on the tree of
eight threads). The hold repair of R13 had reached 13,670 of its 28,204
endpoints after 100 minutes, one buffer an iteration. Timing the tree of R14
with estimated parasitics showed where they lie (endpoints below 10 ps of hold
slack, by pin):

=============  ======  ======
Pin            SS      FF
=============  ======  ======
Scan input     5,054   11,463
Data input     1,041   2,412
SRAM input     821     2,980
Other          55      55
=============  ======  ======

Most are scan inputs fed by the neighbouring flop of a chain that hangs on
another branch of the tree, where only skew, derates and hold time count.
The stage now puts a chain of the kit's hold cells ahead of every such
endpoint in one pass, as many as its deficit at SS and FF needs, where its
setup slack at SS leaves room; the resizer repairs the rest. A first try with
BUFx2 and guessed delays of 20 and 10 ps added 66,557 buffers, about twice
what Liberty's delays (29 and 16 ps) call for, and was stopped. HB4xp67 (about
72 ps at SS, 37 ps at FF) and HB2xp67 (42 and 21 ps) then served:

.. code-block:: text

   cts_repair: 33733 hold cells in 29782 chains, 98 endpoints left to the resizer
   hold_chains              ss         -114.9       -37997.9      -15.4
   hold_chains              ff          174.3            0.0      -36.1
   [INFO RSZ-0046] Found 382 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 383 hold buffers.
   repair                   ss         -109.9       -35718.9       10.8
   repair                   ff          175.8            0.0       -4.7
   Design area 65957 um^2 57% utilization.
   elapsed 2585.08 s, peak 6744404 kB

The stage took 43 minutes instead of over two hours. The scan shift
simulation (``scripts/scan_shift.py``) of the netlist written from
``4_cts.odb`` passed with the hold cells in the chains:

.. code-block:: text

   scan_shift: 208405 instances, 37939 scan flops, 71825 instances in the scan cone, 4556 shifts per chain
   SCAN PASS 16 chains of 2371 to 2372 flops, 4556 shifts

2 Clock-gate clones (variants I and J)
======================================

Two more attempts at the clock-gate enables, on the tree stage alone:

- I: gates with more than 32 registers split into clones at their registers'
  centres (1,227 clones), the clones' enables buffered four to a buffer (142
  buffers).
- J: as I with at most 12 registers a clone (3,712 clones, 1,010 enable
  buffers), and every gate sized up to ICGx3.

=========================  ==========  ==========  ==========
Figure                     R14         I           J
=========================  ==========  ==========  ==========
Setup after the tree (ps)  -323.0      -341.5      -370.5
TNS after the tree (ns)    -61.9       -144.0      -371.1
Hold at SS (ps)            -108.4      -101.3      -106.4
=========================  ==========  ==========  ==========

Neither was adopted. In both, the worst path still runs into a clone's enable,
and the clone's clock pin still leads the launching register by about 245 ps
at SS (``report_clock_skew``: 785.9 against 538.7 ps in I, 797.5 against
555.3 ps in J). Walking the tree below a clone of J with eight to ten
registers shows why cloning alone does not help: the tree builder still puts
two buffer levels below each clone, and the launching register itself is a
late leaf, about 60 ps after the balance target.

.. code-block:: text

   _265887__clone_3441 (ICGx3)
     clkbuf_0__265887__clone_net_3441 (BUFx12, fanout 3)
       clkbal_4428 -> clkbuf_1_0__f__265887__clone_net_3441 (fanout 5)
       clkbuf_1_1__f__265887__clone_net_3441 (fanout 5)

The enable paths lose the gate's delay, the levels below the gate and the
skew to a late launching leaf. A next attempt has to keep the tree builder
from buffering below small gates and pull the late leaves in.

3 Global route
==============

The tree builder gives the trunk nets of each tree double spacing (1,056
clock nets). A global route of R14's tree alone, with the stage's layer
adjustments, still had overflow after 30 extra iterations and then took
that rule off net by net itself (GRT-0273), so the stage now takes it off
every clock net beforehand, bounds the extra iterations at 20, and goes on
with the overflow reported.

.. code-block:: text

   global_route: double spacing taken off 1056 clock nets
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2022394        676035           33.43%             0 /  0 /  0
   M3             2964002       1156974           39.03%             0 /  0 /  0
   M4             2558270        766175           29.95%             3 /  0 / 18
   M5             2810152        481542           17.14%             0 /  3 / 81
   M6             2147173        583363           27.17%             1 /  0 /  2
   M7             1918306         48046            2.50%             0 /  3 / 61
   Total         14420297       3712135           25.74%             4 /  6 / 162
   [INFO GRT-0303] Global routing runtime = 00:32:17
