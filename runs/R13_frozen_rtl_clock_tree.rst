.. ----------------------------------------------------------------------------
.. R13_frozen_rtl_clock_tree.rst
.. Frozen RTL through the balanced clock tree
.. ----------------------------------------------------------------------------

==============================================
R13 Frozen RTL through the balanced clock tree
==============================================

The RTL of commit 831ba2e, the frozen RTL, was synthesized, placed and
repaired (``make place`` on six threads, ``make repair`` on four), and then
taken through the clock-tree stage with its branch balance on eight threads.
Nothing after the clock tree was run in this session.

1 Synthesis and placement
=========================

The frozen netlist gives the outline of R11, since the strategy egress grew by
a few hundred cells only. Placed timing at SS closed within a picosecond after
the repair stage.

.. code-block:: text

   159015 cells (158993 standard cells and 22 macros), 146470 without
   buffers and ties, 37939 flip-flops, chip area 56519.9 um2
   floorplan: cells 26789 um2, macros 33117 um2, die 691.20 x 172.80 um,
              core 686.88 x 168.48 um, utilization 51.77%
   scan_stitch: chain 0 holds 2372 flops ... chain 15 holds 2371 flops
   repair_place: before          repair_place: after
   wns max -132.9                wns max -0.6
   tns max -17811.3              tns max -1.2
   Design area 60810 um^2 53% utilization.

2 Clock tree
============

The tree was built with SLVT buffers and balanced as R12 proposed. The first
balance of the leaves by ``insert_buffer`` took over 15 minutes, because the
timer was brought up to date after every buffer, so the buffers are now added
in the database directly. A clock gate is delayed by the deficit of the mean of
its leaves, not of its latest leaf, so that fewer buffers are added below it.

.. code-block:: text

   cts: balance gates, target 754.5 ps at SS, 405 delay buffers
   cts: balance leaves, target 761.4 ps at SS, 1603 delay buffers

   tree                     corner      setup            tns       hold
   tree                     ss         -306.5       -45285.3      -87.1
   tree                     ff          173.1            0.0      -98.1

``scripts/clock_skew.tcl`` on the balanced tree (stage database
``4_1_tree.odb``, parasitics estimated from placement):

.. code-block:: text

   corner sinks       count    min_ps   mean_ps    max_ps spread_ps
   ss     register    37961     733.1     753.6     803.0      69.9
   ss     macro          22     745.1     766.7     803.0      57.9
   ff     register    37961     465.1     488.6     537.9      72.8
   ff     macro          22     492.0     507.3     537.9      45.9

   corner      skew_ps    worst_sram_ps   verdict
   ss             69.9             49.4      FAIL
   ff             72.8             49.3      FAIL

=========================  ===========  ======
Figure                     R12          R13
=========================  ===========  ======
Clock buffer               LVT          SLVT
Skew at SS (ps)            241.4 [1]_   69.9
Skew at FF (ps)            154.8 [1]_   72.8
Worst SRAM offset SS (ps)  -145.7 [1]_  +49.4
Setup after the tree (ps)  -328.9       -306.5
TNS after the tree (ns)    -91.1        -45.3
Hold at SS (ps)            -175.6       -87.1
Hold at FF (ps)            -137.0       -98.1
=========================  ===========  ======

.. [1] Variant A of R12, with SLVT buffers and without the balance.

The skew is within its bound of 120 ps at both corners. The SRAMs come out
13 ps later than the registers on average, and the latest lies 49 ps from the
registers' mean, over the bound of 40 ps, because its buffer hangs on a late
net and the balance only adds delay.

The worst setup paths are now the clock-gate enables. The path below runs
from a gated register through 1,150 ps of logic into the enable of a gate whose
clock pin is reached at 487 ps, while its 71 registers sit three buffers lower
and the launching register is reached at 745 ps. The enable pin is driven
through 18 fF with a slew of 287 ps, which costs 99 ps of setup time.

.. code-block:: text

   Startpoint: in_quote[55]$_DFF_P_
   Endpoint: _178469_ (rising clock gating-check end-point clocked by clk_core)
     745.0 ^ in_quote[55]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    1867.3 ^ _177368_/Y (AO21x1_ASAP7_75t_R)
    1899.3 ^ _178469_/ENA (ICGx1_ASAP7_75t_R)
    1663.9 ^ _178469_/CLK (ICGx1_ASAP7_75t_R)
     -99.1   library setup time
    -306.5   slack (VIOLATED)

3 Clock gate clones (variant H)
===============================

To shorten the branches below the gates, each gate with more than 16
registers was split into clones at the centres of its registers, found by
halving their bounding box. On the repaired database of this run the tree
stage made 2,718 clones and came out much worse, so the clones were not
adopted. The enable nets then fan out to 3,233 gates without buffering, which
the stage does not repair before the tree is timed.

.. code-block:: text

   cts: 2718 clock gate clones
   cts: balance gates, target 733.3 ps at SS, 2433 delay buffers
   cts: balance leaves, target 739.9 ps at SS, 2608 delay buffers
   tree                     ss         -477.3      -377168.2     -103.9
   tree                     ff          176.7            0.0      -92.4

4 Repair after the tree
=======================

The repair after the tree, unbounded as in R12, worked on the clock-gate
enables and reached -86.6 ps (TNS -200.2 ns, 992 failing endpoints) in 410
iterations and about an hour, and was stopped there.

.. code-block:: text

       0* | ... | -306.472 |  -349826.0 | ... |    983 | _178469_/ENA
     410* | ... |  -86.638 |  -200156.8 | ... |    992 | _265888_/ENA

The clock-tree stage is now split into the tree with its balance
(``4_1_tree.odb``) and the repair (``flow/scripts/cts_repair.tcl``), whose
setup repair is bounded to 150 iterations, so that the stage ends and the
rest is left to the repair after global routing. The bounded repair, started
again from the balanced tree, ended at -105.9 ps with a quarter of the TNS
after the tree. The hold repair then found 28,204 endpoints, most of them
scan inputs of neighbouring flip-flops of a chain, where only the skew and the
hold time count.

.. code-block:: text

   [WARNING RSZ-0062] Unable to repair all setup violations.
   setup                    corner      setup            tns       hold
   setup                    ss         -105.9       -23457.6     -101.1
   setup                    ff          193.1            0.0      -98.1
   [INFO RSZ-0046] Found 28204 endpoints with hold violations.

The hold repair was still running when this record was written, at a hold
TNS of -78.6 ns after 13,670 iterations and 10,605 buffers (2.2% of area),
gaining about 1.3 ns a minute, so the stage database ``4_cts.odb`` was not
written.

5 Other checks on the tree
==========================

Global routing alone, with the layer adjustments of the routing stage, left
no overflow on the repaired placement after 10 extra iterations, and still had
overflow after 15 extra iterations with the balanced tree in. The SLVT share of
the balanced-tree netlist is 16.45% of 173,031 cells. The scan shift of that
netlist first failed on chains 1 and 5, and so did that of the repaired
placement before the tree, although ``scripts/check_floorplan.tcl`` traces all
16 chains intact on the same database. The simulated scan cone had no driver
for those two outputs: the script took only the scan outputs that the netlist
assigns from a chain net, and the repair had put a buffer on these two ports.
Every scan output now seeds the cone, and the shift passes. With the scan
input of one flip-flop tied low it fails on that flip-flop's chain.

.. code-block:: text

   check_slvt: PASS, SLVT 16.45% of 173,031 cells (limit 28%)
   SCAN FAIL chain 1: the pattern never leaves scan_out[1] within 3556 shifts
   SCAN FAIL chain 5: the pattern never leaves scan_out[5] within 3556 shifts
    BUFx12f_ASAP7_75t_R wire46425 (.A(_053049_), .Y(scan_out[1]));

   after the fix
   SCAN PASS 16 chains of 2371 to 2372 flops, 4556 shifts
   --break-chain: scan input of \leg_out_data[65]$_DFF_P_ tied low
   SCAN FAIL chain 13: the pattern never leaves scan_out[13] within 3556 shifts

6 Layout self-test
==================

``scripts/selftest_layout.sh`` ran on the databases of this run. The first
damaged floorplan set an SRAM to the orientation it already had and passed,
so the damage now mirrors the SRAM from whatever orientation it has, and that
copy fails. The clock case ran with its command fixed by hand, and the damaged
tree, with an SRAM clock pin on the root of the tree, failed on 214.5 ps of
skew and an SRAM 171.1 ps early at SS. The broken chain of the scan shift
needs the final netlist.

.. code-block:: text

   SELFTEST track_share 2_3_pdn.odb expected pass: ok
   SELFTEST track_share bad_grid.odb expected fail: ok
   SELFTEST check_floorplan 3_3_place.odb expected pass: ok
   SELFTEST check_floorplan bad_floorplan.odb expected fail: ok
   SELFTEST check_floorplan bad_chain.odb expected fail: ok

7 Not run
=========

Detailed routing, extraction, fill, GDS and the sign-off run have not been
run on the frozen RTL.
