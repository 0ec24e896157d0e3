.. ----------------------------------------------------------------------------
.. R23_routed_repair.rst
.. Repair on R22's routed database, with every net routed again from its guide
.. ----------------------------------------------------------------------------

=======================================================================
R23 Repair on the routed database, every net routed again from guides
=======================================================================

R23 takes R22's routed database (``5_2_route.odb``, commit 1d0aa39, RTL of
831ba2e) through the repair on the routed parasitics (``make eco``), in a
build folder of its own, and then through the final stage and the GDS
(``make gds ECO=1``). In the flow as committed after R24, R23 is what
``make eco gds`` gives with its defaults (the useful skew of R24 stays off
unless ``ECO_SKEW=1``). Netlist, floorplan, placement, clock tree and routes
up to ``5_2_route.odb`` are R22's. Its causes are R22's signoff figures
(runs/R22, section 4): setup at SS of -77.5 ps (630 endpoints), hold at FF
of -11.0 ps (84 endpoints), 84 slew misses at SS, and no repair on routed
parasitics since R20's route of the touched nets did not end.

Two changes to the stage of R20:

- ``flow/scripts/eco.tcl`` runs the slew repair again after the setup
  repair and ahead of the hold repair, since R22's slew misses came from
  the setup and hold moves that followed the slew repair on the global
  route; the hold repair's margin goes from 5 to 8 ps, for the typical
  corner that the flow does not load (R22: -1.1 ps at TT) and for the
  wires of its own buffers, which have no parasitics until the final
  extraction.
- ``flow/scripts/eco_route.tcl`` destroys every signal wire and routes the
  whole block again from the guides, which the database keeps for every
  net (the detailed route's for untouched nets, the incremental global
  route's for touched ones). With only the touched nets open, R20's route
  stopped on a pin without an access point (DRT-1231) on an untouched net,
  one new pin every round of 38 minutes. A check that every routed net has
  a guide stops the stage otherwise; on ``5_2_route.odb`` 197,889 of
  198,364 signal nets have both guides and wires, and the other 475 have
  neither.

1 Repair
========

``flow/scripts/eco.tcl`` (``reports/5_3_eco.rpt``), 1605 s at a peak of
11.5 GB; extraction before it 112 s:

.. code-block:: text

   routed                   ss          -92.8       -25506.4       12.8
   routed                   ff          184.4            0.0      -10.6
   routed                   slew 178  capacitance 0  fanout 0
   design                   ss          -92.8       -25897.2       12.8
   design                   slew 14  capacitance 0  fanout 0
   setup                    ss          -40.4        -2835.4       12.8
   redesign                 slew 11  capacitance 0  fanout 0
   hold                     ss          -40.4        -2835.3       17.8
   hold                     ff          211.8            0.0        8.0
   eco: 912 cells added, 58 moved, 48 resized, 1661 threshold swaps; 7867 nets touched, 6894 wires destroyed
   [INFO RSZ-0032] Inserted 855 hold buffers.
   eco: 314092 of 315426 fill cells put back

The clock multiplexer's inputs and the output ports needed no buffer (R21
fixed both in the flow). The setup repair's figure of -40.4 ps is read with
the new nets unextracted (``EST-0027``, wire-load models): the buffers that
it put on the lanes' enable nets drive wires that the final extraction
finds long (``rebuffer45964``, 84.5 ps to the gate enable), which is why
the final WNS is no better than R22's.

2 Route
=======

``flow/scripts/eco_route.tcl`` (14 threads) destroyed the wires of 186,883
nets and routed the block from its guides in 2720 s at a peak of 24.9 GB,
in one round (R22's detailed route: 2774 s):

.. code-block:: text

   eco_route: the wires of 186883 nets destroyed, to be routed from their guides
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 66808 violations.
   [INFO DRT-0195] Start 5th optimization iteration.
       Completing 100% with 23 violations.
       Completing 100% with 0 violations.
   eco_route: 0 DRC violations, 0 antenna nets after the route

No pin without an access point stopped it. The final stage took 370 s and
the GDS 21 s. Design area 64,711 um2 (56%), 195,433 cells in the final
netlist.

3 Final stage and signoff
=========================

Flow figures (final stage, flow constraints, extracted parasitics):

.. code-block:: text

   6_final                  ss          -96.2        -9716.4       16.2
   6_final                  ff          213.8            0.0        0.0

``signoff run signoff/ipe.toml -D build=build/ipe-eco --only
slack,electrical -j 8`` (signoff 1.6d), on this run's final database,
3059 s:

.. code-block:: text

   fail setup/func/SS: -0.083117 ns (at least 0), g_lane[4].u_lane.s2_combo_n[87]$_DFF_P_/QN to _251342__split_13/ENA; 233 of 81660 endpoints miss, by 4.072 ns in all
   fail hold/func/FF: -0.000492 ns (at least 0), g_lane[4].u_lane.def_data[22]$_DFF_P_/QN to g_lane[4].u_lane.u_def_ram.u_macro/wd_in[22]; 1 of 81660 endpoints miss, by 0.000492 ns in all
   fail slew/func/SS: 3 pins over; worst place40710/A 0.3677 ns (at most 0.32), _152343_/Y 0.3281 ns (at most 0.32)
   figures: period_ns=1.176 setup_slack_ns=-0.083117 hold_slack_ns=-0.000492

The same misses stand in shift and capture mode (setup in capture only).
Hold at SS and TT, setup at TT and FF, slew at TT and FF and every
capacitance limit are met. Against R22: setup endpoints from 630 to 233 and
their sum from -14.5 to -4.1 ns, but the worst from -77.5 to -83.1 ps (the
same enable of ``_251342__split_13``); hold at FF from -11.0 ps (84
endpoints) to -0.5 ps on one SRAM data pin; slew misses at SS from 84 to 3.

The project's checks on this run's final database pass: clock_skew (75.4 ps
at SS, 60.4 at FF; SRAM offsets -20.6 and +16.9 ps), slvt (15.29% of
195,433 cells), gds_layers (39 layers, 243 cells, nothing above M7),
track_share (M6 17.1%, M7 24.6%), check_floorplan and scan_shift.

4 What is left
==============

The flow's final report puts 106 gate enables and 383 register inputs below
zero at SS. The enables of the lanes' write-back gates (``_251342`` and
``_236791`` with their copies, down to -96.2 ps) and the inputs of
``quote_free`` (-68.6 ps) end the lanes' frame logic; ``response_beat``,
``broadcast`` and ``read_level`` (down to -62.6 ps) end the leg-best
queue's count and read select. The registers behind the failing gates
launch paths with 600 to 800 ps to spare at SS, and hold into them at FF
has 5 to 16 ps (a timer session on this run's final database): their
clocks can come later. R24 does that, for gates and registers alike.

5 Whole signoff run
===================

A whole signoff run judged R23's final database, the first on this machine
to end (``signoff run signoff/ipe.toml -D build=build/ipe-eco -j 12
--record``, signoff 1.6d, commit d7d14b4, 11,931 s). It took about 75
minutes to the timing checks, 110 minutes for the constraint audits of the
three modes, one mode at a time, and 15 minutes more for routing.
Its verdict:

.. code-block:: text

   SIGNOFF OPEN ipe (not signed off): 18 passed; open: bench, coverage, mutants,
   gatesim, power, ir, slack, clocks, electrical, goals; not applicable:
   frozen, antenna, rebuilt, levels, faults, record

Every failure stands in ``signoff/pending``. Lock, size, structure, design,
placement, equiv, grid, LVS, rtl, DRC, crossings, parasitics, corners, sdc,
constrained, exceptions, macros and routing pass. Slack and electrical give
the figures of section 3. The workload run's update interval (8.20 cycles)
keeps bench, coverage, mutants, gatesim, power, IR and goals open. The clocks
check fails on the clock slew at TT:

.. code-block:: text

   fail slew/func/TT: 74.976 ps (at most 60),
     u_leg_best.g_table[0].entry_n[0][1701]$_DFF_P_/CLK; 185 of 37939 pins over

R22's audit run had 155 pins over (75.7 ps). The tree is R22's, and the
repair of R23 moved cells near the leg-best tables' gates. The run wrote its
figures to ``runs/signoff.csv`` (wire length 1,975,400 um, cell area
31,181 um², 245,913 timed endpoints).
