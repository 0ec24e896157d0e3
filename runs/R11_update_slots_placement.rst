.. ----------------------------------------------------------------------------
.. R11_update_slots_placement.rst
.. Placement of the RTL with update book slots
.. ----------------------------------------------------------------------------

===============================================
R11 Placement of the RTL with update book slots
===============================================

The RTL of commit d01a152 (update book slots, early quote credits, robust
lane guard) was synthesized and placed with the timing-driven flow on six
threads (``make synth place repair BUILD_DIR=build/r11``). The flow SDC no
longer times the setup of ``scan_mode`` and ``scan_en``, which are constants
in every sign-off mode.

.. code-block:: text

   159097 cells, 146487 without buffers and ties, 37939 flip-flops
   elapsed 340.07 s (synthesis, four threads)
   floorplan: cells 26770 um2, macros 33117 um2, die 691.20 x 172.80 um,
              core 686.88 x 168.48 um, utilization 51.75%
   scan_stitch: chain 0 holds 2372 flops ... chain 15 holds 2371 flops
   wns max -165.5
   tns max -22271.1
   worst slack min 6.4

The cells that the ``size`` check counts fell from 153,624 (R10) to 146,487,
under the bar of 150,000, because the dispatch queue of each lane no longer
holds a 108-bit book per entry. The worst placed paths are those of R10: lane
stage 2 through the best-side compare and the change decision into the quote
register.

The testbench on this RTL passes 10 of 12 runs. The workload run gives an
update interval of 8.20 cycles (25.80 evaluations per update, c 0.31, k 0.49),
and both idle-latency runs 13 cycles. ``test=backpressure`` fails a new
sequence: while ``strat_out`` is held, the first two waiting quotes of a lane
are not replaced by newer ones and go out twice.

The timing repair stage (flow/scripts/repair_place.tcl: ``repair_design``,
then ``repair_timing`` for setup, then legalization) ran to its end in 20
minutes and closed the placed slack to within the 5% bar. The worst remaining
paths run from the selects of ``u_leg_best``'s candidate queues through the
table read into the status response and broadcast registers.

.. code-block:: text

   repair_place: before
   wns max -165.5
   tns max -22271.1
   repair_place: after
   wns max -23.8
   tns max -373.3
   Design area 60709 um^2 52% utilization.
   elapsed 1224.74 s, peak 1818812 kB

========================  =============  =============
Figure                    R10            R11
========================  =============  =============
Cells for ``size``        153,624        146,487
Flip-flops                42,115         37,939
Die (um)                  699.8 x 175.0  691.2 x 172.8
Placed WNS at SS (ps)     -162.2         -165.5
Placed TNS at SS (ps)     -25,140        -22,271
WNS after repair (ps)     not run        -23.8
TNS after repair (ps)     not run        -373
Worst hold (ps)           +6.9           +6.4
Update interval (cycles)  8.68           8.20
========================  =============  =============

The placed database (before repair) was globally routed for the congestion
map (``make groute-map``, five passes of overflow repair), now
doc/images/ipe_congestion.png. The overflow sits at the pin edges of the
strategy books and in the hub, on M4 and M2, while M7 carries 1.3% of its
capacity.

.. code-block:: text

   M2             2179176        682934           31.34%             1 /  0 / 58
   M4             2294636        675836           29.45%             1 /  0 / 177
   M7             1693560         21547            1.27%             0 /  0 /  0
   Total         13523825       3403223           25.16%             2 /  0 / 235

Slack is at SS in the func mode with ideal clocks and placement parasitics.
Not run on this database: clock tree, a clean global route, parasitics, IR.
