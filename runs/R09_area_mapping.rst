.. ----------------------------------------------------------------------------
.. R09_area_mapping.rst
.. ABC area mapping against the stock speed script
.. ----------------------------------------------------------------------------

===================================================
R09 ABC area mapping against the stock speed script
===================================================

The RTL of run R08 (commit 6d65165) was synthesized again with one change: ABC
maps with a single delay-aware area pass (``&st; &dch; &nf``, then buffering
and sizing) in place of the flow's stock speed script, which repeats SOP
balancing five times. The lane alone was first mapped with both scripts and
with a pure area mapping (``amap``), then the block was synthesized and placed
with the same timing-driven flow as R08 (six threads).

.. code-block:: text

   ipe_lane, stock speed script      25,009 cells
   ipe_lane, &nf area pass           21,334 cells
   ipe_lane, amap                    21,071 cells
   block, &nf: 204,407 cells, 190,289 without buffers and ties
   wns max -335.4   tns max -969085.5   worst slack min 2.2

The area pass saves 13% of the cells that the ``size`` check counts (218,240
to 190,289) for 31 ps of worst slack on the synthesized netlist (-61.1 to
-91.7 ps, no wires) and 51 ps after placement. Both worst paths are RTL depth
(``strat_out_ready`` into the strategy egress queues), which the next RTL
removes, so the area pass was adopted (flow/scripts/abc.script). ``amap`` gave
1% fewer cells again, not enough to leave ABC's delay target behind.

==========================  ==============  ==============
Figure                      R08 (speed)     R09 (area)
==========================  ==============  ==============
Cells                       234,816         204,407
Cells for ``size``          218,240         190,289
Synthesized WNS, no wires   -61.1 ps        -91.7 ps
Placed WNS at SS            -284.1 ps       -335.4 ps
Placed TNS at SS            -730,893 ps     -969,086 ps
Worst hold                  +10.0 ps        +2.2 ps
Synthesis time              about 25 min    18.6 min
==========================  ==============  ==============

Not run: global route of this placement.
