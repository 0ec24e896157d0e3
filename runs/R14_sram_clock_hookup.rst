.. ----------------------------------------------------------------------------
.. R14_sram_clock_hookup.rst
.. SRAM clocks hung one level higher in the tree
.. ----------------------------------------------------------------------------

=================================================
R14 SRAM clocks hung one level higher in the tree
=================================================

In R13 the latest SRAM was clocked 49.4 ps after the registers' mean at SS,
over the bound of 40 ps, because its buffer hung on a late leaf net and the
branch balance only adds delay. Each SRAM buffer is now fed from one level
above the nearest leaf buffer, so every SRAM starts early and the balance
brings it to the target like any early leaf. The clock-tree stage alone
(``flow/scripts/cts.tcl``) was run again on the repaired placement of R13,
on four threads instead of eight, followed by ``scripts/clock_skew.tcl``.

.. code-block:: text

   cts: balance gates, target 778.4 ps at SS, 774 delay buffers
   cts: balance leaves, target 787.0 ps at SS, 2392 delay buffers

   corner sinks       count    min_ps   mean_ps    max_ps spread_ps
   ss     register    37961     758.5     781.3     834.0      75.6
   ss     macro          22     771.1     782.3     792.5      21.4
   ff     register    37961     475.1     507.4     560.0      84.9
   ff     macro          22     504.5     517.3     534.0      29.5

   corner      skew_ps    worst_sram_ps   verdict
   ss             75.6             11.2      PASS
   ff             84.9             26.6      PASS
   clock_skew: PASS (skew limit 120.0 ps, SRAM offset limit 40.0 ps)

=============================  ==========  ==========
Figure                         R13         R14
=============================  ==========  ==========
Threads                        8           4
Balance target at SS (ps)      761.4       787.0
Delay buffers                  2,008       3,166
Skew at SS (ps)                69.9        75.6
Skew at FF (ps)                72.8        84.9
Worst SRAM offset SS (ps)      +49.4       +11.2
Worst SRAM offset FF (ps)      +49.3       +26.6
Setup after the tree (ps)      -306.5      -323.0
TNS after the tree (ns)        -45.3       -61.9
Hold at SS (ps)                -87.1       -108.4
Hold at FF (ps)                -98.1       -88.0
=============================  ==========  ==========

The SRAM bound is now met and the skew stays within its bound. The tree
itself came out 26 ps later and needed more balance buffers, and its setup
after the tree is worse. The tree builder was given half the threads of R13,
and it is not known how much of the difference comes from that rather than
from the SRAM clocks, since the SRAMs are only 22 of the 37,983 sinks. The
change is kept, because it closes the SRAM bound by construction. The stage
will run again at eight threads with the next change of the clock gates, and
its timing repair has not run on this tree.
