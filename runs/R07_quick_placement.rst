.. ----------------------------------------------------------------------------
.. R07_quick_placement.rst
.. Placement of the R04 netlist without timing passes
.. ----------------------------------------------------------------------------

=============================================
R07 Placement of the R04 netlist, CI settings
=============================================

The R04 netlist was placed again from its power-grid database with the
settings that CI uses (``IPE_CI=1``: global placement without the timing and
routability passes), then stitched, repaired for slew and capacitance and
legalized. No timing repair runs in the flow yet.

.. code-block:: text

   [INFO GPL-1001] Global placement finished at iteration 427
   elapsed 302.54 s, peak 1801808 kB          (global placement)
   elapsed 398.19 s, peak 2376888 kB          (detailed placement)
   wns max -1352.5
   tns max -7437748.0
   worst slack min 13.9

All of the worst paths run in the implied-in table of that RTL version, from a
candidate queue's read pointer through the pick and the banked table read to
the decision register:

.. code-block:: text

   Startpoint: u_leg_best.read_ptr[0][5]$_SDFF_PP0_
   Endpoint: u_leg_best.decide_bank_level[158]$_DFF_P_
                               -1352.5   slack (VIOLATED)

The figure is not comparable with R03 (-427.0 ps), because this placement was
not timing driven. It shows that global placement at the CI settings takes five
minutes against 43 minutes with the timing and routability passes, and that the
flow needs a timing repair stage after placement before the RTL can be judged
against the 5% bar. The current table (commit 6d65165) registers its pick ahead
of the read and has not been placed yet.

==========================  ============  ============
Figure                      R03           R07
==========================  ============  ============
Global placement            timing        quick
Global placement time (s)   2,579         303
WNS at SS (ps)              -427.0        -1,352.5
TNS at SS (ps)              -1,134,140    -7,437,748
==========================  ============  ============
