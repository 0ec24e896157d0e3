.. ----------------------------------------------------------------------------
.. R10_repipelined_placement.rst
.. Placement of the re-pipelined and reduced RTL
.. ----------------------------------------------------------------------------

=================================================
R10 Placement of the re-pipelined and reduced RTL
=================================================

The RTL of commit a20e072 (lane and hub re-pipelined and reduced, area mapping
script of run R09) was synthesized and placed with the timing-driven flow on
six threads (``make synth place BUILD_DIR=build/r09``).

.. code-block:: text

   166184 5.81E+04 cells
   scan_replace: 42115 flops now SDFH
   floorplan: cells 28657 um2, macros 33117 um2, die 699.84 x 174.96 um,
              core 695.52 x 170.64 um, utilization 52.05%
   wns max -162.2
   tns max -25139.6
   worst slack min 6.9

The cells that the ``size`` check counts fell from 190,289 (R09) to 153,624,
still above the bar of 150,000. Placed TNS fell from -969 ns to -25 ns. The
worst paths (-162 ps) all run in lane 5 from the stage-2 combination register
through the best-side compare and the change decision into the quote register,
about twenty cells deep with three placement buffers.

Before the run, each unit's netlist was timed alone with OpenSTA at SS (5%
OCV, 35 ps uncertainty, macros derated 10%, no wires). The figures below
decided the two added stages of section 3.2 of the specification.

==============================================  =========  =========
Unit path                                       Before     After
==============================================  =========  =========
Lane register to register                       1,023 ps   834 ps
Lane, into the strategy book pins               995 ps     601 ps
``u_leg_best`` pick, read, compare and write    909 ps     632 ps
``strat_out_ready`` to the egress               -280 ps    +354 ps
                                                (placed)   (slack)
==============================================  =========  =========

The testbench on this RTL passed 11 of 12 runs. The workload run gave an
update interval of 8.68 cycles at 25.76 evaluations per update (c 0.32, k
0.49), and both idle-latency runs 13 cycles.

The timing repair stage was started on this placement and stopped after 40
minutes: with the flow SDC's ``scan_en`` free, its first 600 iterations
worked on one endpoint, a scan-enable pin 215 ps short at a 588 ps input
delay. Both scan controls are constants in every sign-off mode, so the flow
SDC no longer times their setup.

=========================  =============  =============
Figure                     R09            R10
=========================  =============  =============
Cells for ``size``         190,289        153,624
Flip-flops                 43,229         42,115
Die (um)                   717.1 x 179.3  699.8 x 175.0
Placed WNS at SS (ps)      -335.4         -162.2
Placed TNS at SS (ps)      -969,086       -25,140
Worst hold (ps)            +2.2           +6.9
Global placement time (s)  1,715          1,536
=========================  =============  =============

Not run: timing repair to its end, global route.
