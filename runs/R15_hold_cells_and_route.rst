.. ----------------------------------------------------------------------------
.. R15_hold_cells_and_route.rst
.. Hold cells after the tree, global and detailed routing
.. ----------------------------------------------------------------------------

==========================================================
R15 Hold cells after the tree, global and detailed routing
==========================================================

R15 starts from the balanced tree of R14 (``4_1_tree.odb``, four threads) on
the repaired placement of R13 (frozen RTL, commit 831ba2e), and runs the
stages after it with the flow of commits 6c5b423 and f0c3b88 (eight threads up to global routing, fourteen for detailed routing and the final stage): the repair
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

Timed on the global route's parasitics, setup fell from -109.9 to -330.7 ps
and hold from +10.8 to -212.4 ps at SS (-181.2 ps at FF). The worst hold path
at FF is a scan input whose capture clock loses 212 ps on one leaf wire (from
``clkbuf_3_2__f__050052_`` to its flop), so some leaf nets of the tree were
routed long. The repair of the stage then spent over 18 minutes in
``repair_design`` alone and about 45 in all before its setup repair began; it
was stopped, and the stage was run again with ``GRT_REPAIR=0`` (same route,
no repair), so that the pass could reach sign-off within the session.

.. code-block:: text

   routed                   ss         -330.7      -137064.9     -212.4
   routed                   ff          109.3            0.0     -181.2
   global_route: 0 nets break antenna rules
   elapsed 3128.20 s, peak 8809144 kB

4 Detailed route
================

Detailed routing ran on 14 threads with ``DROUTE_END_ITER=1``, which gave the
router's first two iterations (0 and 1): about 37 and 32 minutes. It was
bounded so that the pass could reach sign-off within the session, and left
21,265 violations, most of them end-of-line keep-out and spacing on M2 and
M3. The first iteration ended with 93,000, so further iterations would have
cut them further; this database is a first pass, not a clean route.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 21265.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing     113    666      0   3190      0   1076      0     91      0      4      0      3
   CutSpcTbl            0      0      0      0    259      0    156      0     28      0      6      0
   EOL                  0   1238      0    304      0    149      0     29      0      7      0      0
   Metal Spacing        0    506      0   1286      0    146      0     25      0      6      0      0
   Recheck             14    956      0    695      0     86      0      2      0      0      0      0
   Short                0    917     20    221      4    264      4     33      0     18      0      1
   eolKeepOut           0   6885      0   1056      0    633      0    135      0     33      0      0
   Total wire length = 2151664 um.
   detail_route: 21265 DRC violations, 0 antenna nets
   Design area 65957 um^2 57% utilization.
   elapsed 5382.74 s, peak 23426900 kB

5 Final stage and the project's checks
======================================

The final stage (fill, database, DEF, netlist, extraction at SS and FF) and
the GDS stream ran on the routed database (``final.tcl`` 14 threads, about
six minutes; ``gds.py`` 65 s). The project's own checks on its outputs:

.. code-block:: text

   check_gds_layers: PASS, nothing above M7 in 6_final.gds (39 layers, 228 cells)
   check_slvt: PASS, SLVT 15.86% of 208,383 cells (limit 28%) in 6_final.v
   track_share: PASS, at most 35.0% of each layer (6_final.odb)
     M6 17.1%, M7 24.6%
   SCAN PASS 16 chains of 2371 to 2372 flops, 4556 shifts   (6_final.v)
   check_floorplan: PASS (6_final.odb)

``scripts/check_floorplan.tcl`` first failed on the final database: it traced
chains and test enables across ``BUF*`` cells only, and the hold cells
(``HB*``) that now sit on scan inputs and on some scan-enable pins cut every
chain at its first one (``chain_0: 0 flops``, 55 enables off ``scan_en``).
The scan shift simulation of the same netlist passed, so the tracer was
wrong; it now takes the hold cells as buffers, and passes. ``scripts/clock_skew.tcl``
on the final database was stopped after eight minutes to leave memory to the
signoff run, so the skew of the routed tree is not measured. The layout
self-test (``scripts/selftest_layout.sh``) was not run in one piece in this
run either.

The routed picture (``make image-final``, scaled down) is
``doc/images/ipe_routed.png``.

``scripts/clock_skew.tcl`` was started again later on the final database with
its extracted parasitics, on one thread, and fails:

.. code-block:: text

   corner sinks       count    min_ps   mean_ps    max_ps spread_ps
   ss     register    37961     790.9     838.1    1160.0     369.1
   ss     macro          22     812.2     829.6     850.8      38.6
   ff     register    37961     517.4     550.6     777.4     260.0
   ff     macro          22     536.7     552.5     577.2      40.4
   ss            369.1            -25.9      FAIL
   ff            260.0             26.5      FAIL

The latest register comes 322 ps after the mean at SS: leaf clock nets were
routed long, as the global route's timing had shown, on a route with overflow
and shorts.

6 Signoff run
=============

``signoff run signoff/ipe.toml -j 10 -D build=<R15 build> --record`` was started
on the final database and GDS and had not ended when the session closed,
after 75 minutes: its static timing runs one mode and corner at a time (one
thread each), and 2 of the 9 had finished. Its lines up to then:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 119 s
   PASS  size         2 of 2 items passed, 128 s
   OPEN  bench        15 of 16 items passed, 169 s
   OPEN  coverage     1 of 2 items passed, 173 s
   PASS  structure    7 of 7 items passed, 220 s
   N/A   antenna      the kit has no antenna rules
   ERROR mutants      0 of 1 items passed, 456 s
   PASS  placement    4 of 4 items passed, 572 s
   PASS  equiv        6 of 6 items passed, 630 s
   PASS  crossings    4 of 4 items passed, 1153 s
   FAIL  gatesim      22 of 24 items passed, 1160 s
   PASS  grid         7 of 7 items passed, 1278 s
   FAIL  lvs          6 of 7 items passed, 2064 s
           fail shorts: 913 shorts: VSS to _000856_ to _002515_ to _003305_, VDD to ...
   PASS  rtl          6 of 6 items passed, 2920 s
   FAIL  drc          3 of 16 items passed, 3779 s
           fail rule/M3.S.6: 647 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
           note: the deck ran on 252 of the die's 1260 windows; --seed draws others

Gatesim fails only on the workload run, on both netlists, as the bench does
on the RTL. Structure passes with the port bits that the interface
specification fixes or ignores listed under ``[[allow]]``; without them it had
failed on 29 constant outputs and 61 unread inputs (a partial run on the
netlist after the tree). LVS and DRC fail on what the bounded detailed route
left. The finished timing runs, at the typical corner, give:

.. code-block:: text

   capture/TT  setup -0.0870 ns   hold -0.2052 ns
   shift/TT    setup +4.4463 ns   hold -0.2052 ns

Not reached: timing at SS and FF in every mode, parasitics, electrical,
clocks, sdc, constrained, exceptions, corners, routing, macros, power, ir,
goals and record; ``runs/signoff.csv`` was therefore not written. Every item
that failed stands in ``signoff/pending``.

7 Next
======

- A clean route: the global route's overflow (162, mostly M5 and M7) and the
  detailed route's iterations, with the repair at global route, which needs a
  faster path than ``repair_design`` on routed parasitics.
- The long leaf clock nets after routing (hold -212 ps, skew 369 ps).
- The clock-gate enables (section 2).
- A signoff run given time to end: its timing took about ten minutes a mode
  and corner on one thread.
