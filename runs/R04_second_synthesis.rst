.. ----------------------------------------------------------------------------
.. R04_second_synthesis.rst
.. Synthesis after the unit reductions
.. ----------------------------------------------------------------------------

=======================================
R04 Synthesis after the unit reductions
=======================================

The RTL with the reduced lane and an intermediate version of the implied-in
table and the strategy egress (the tree between commits 6153422 and 6d65165)
was synthesized by the flow with four threads
(`make synth BUILD_DIR=build/lead THREADS=4`).

.. code-block:: text

   266479 6.85E+04 cells
   Chip area for module '\ipe_top': 68545.923680
     of which used for sequential elements: 13222.893600 (19.29%)
   elapsed 1515.97 s, peak 2993448 kB

Without buffers and tie cells the netlist holds 245,594 logic cells, against
459,133 cells in R01 and a bar of 150,000 for the `size` check. About 20,000
cells are buffers that ABC inserts when it maps for 1,176 ps. The lanes take
about 60% of the cells.

=======================  ===========  ===========
Figure                   R01          R04
=======================  ===========  ===========
Cells                    459,133      266,479
Logic cells              not counted  245,594
Sequential area (um2)    16,177       13,223
Area with macros (um2)   86,758       68,546
Synthesis time (s)       2,731        1,516
=======================  ===========  ===========

Diagnosis: the block stays about five times the planned size after the
reductions (specification section 8.1), because the arithmetic of one
evaluation per lane per cycle and the 9,200 flip-flops of the implied-in table
are fixed by the function. The size stays open in signoff/pending.

The placement of this run failed. Timing-driven global placement finished after
2,549 iterations, and the script then stopped, because global_place.tcl had
been edited while OpenROAD was still reading it:

.. code-block:: text

   [INFO GPL-1013] Total timing-driven delta area: 4119.62 (+9.82%)
   [INFO GPL-1014] Final placement area: 46442.39 (+10.66%)
   Error: global_place.tcl, 17 invalid command name "ing"
   elapsed 3253.76 s, peak 4216568 kB

No database was saved. A flow script must not be edited while a run reads it.
Run R07 placed the same netlist again with the quick settings of CI.
