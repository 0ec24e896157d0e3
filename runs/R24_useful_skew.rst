.. ----------------------------------------------------------------------------
.. R24_useful_skew.rst
.. Useful skew on the late gates and registers, in the repair on R22's route
.. ----------------------------------------------------------------------------

==================================================================
R24 Useful skew in the repair on the routed database
==================================================================

R24 repeats R23 on R22's routed database (``5_2_route.odb``, commit 1d0aa39,
RTL of 831ba2e), in a build folder of its own, with one more step ahead of
the repair: ``flow/scripts/eco_skew.tcl`` delays the clock of each late gate
and register (``make eco gds BUILD_DIR=build/ipe-eco2``, the flow's
defaults). Its cause is R23's final database (runs/R23, section 4): the
setup misses that are left end on the lanes' write-back gate enables and on
registers behind the leg-best queue's count and read select, logic that the
resizer no longer shortens, while the registers behind those gates launch
paths with 600 to 800 ps to spare.

The step, on the route's own parasitics (specification, section 11.2):

- takes as targets every gate enable and register input on which a setup
  path at SS ends below zero (904 on R22's route, by the flow's
  constraints);
- puts a chain of ``BUFx12_ASAP7_75t_SL`` (the tree's buffer) at each
  target's clock pin, enough to bring its slack to +10 ps, but no more than
  leaves every path that the delayed registers launch 10 ps, and no more
  than keeps the delayed registers' late arrival within the spread bound of
  120 ps less 10 ps, at SS and at FF, from the earliest register; port
  registers are never delayed;
- measures the delay of one buffer after the first round (24.7 ps at SS,
  15.4 ps at FF, against 20 and 12 assumed) and gives the targets still
  short one more buffer where the bounds allow.

The hold repair that follows mends what the later captures break at FF
(scan hops and short paths into the delayed registers, and the gate
enables' own hold), with up to 2% of the instances in buffers (R23: 1%).

1 Skew and repair
=================

``flow/scripts/eco.tcl`` with ``eco_skew.tcl`` (``reports/5_3_eco.rpt``),
2121 s at a peak of 11.7 GB:

.. code-block:: text

   routed                   ss          -92.8       -25506.4       12.8
   routed                   ff          184.4            0.0      -10.6
   eco_skew: 904 setup misses at SS on gate enables and register inputs
   eco_skew: round 1, 868 clock pins delayed by 1897 buffers
   eco_skew: one buffer delays by 24.7 ps at SS and 15.4 ps at FF
   eco_skew: round 2, 94 clock pins delayed by 94 buffers
   eco_skew: 1991 delay buffers on 904 targets; end states: spread 174 met 662 launch 68
   skew                     ss          -66.6        -1854.1      -54.1
   skew                     ff          208.0            0.0      -46.4
   setup                    ss           -6.2          -12.5      -54.1
   [INFO RSZ-0046] Found 2991 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3656 hold buffers.
   hold                     ss           -6.2          -14.2       17.8
   hold                     ff          208.0            0.0        8.0
   hold                     slew 10  capacitance 0  fanout 0
   eco: 7513 cells added, 21 moved, 19 resized, 204 threshold swaps; 30333 nets touched, 22795 wires destroyed
   eco: 305716 of 315426 fill cells put back

The skew alone took setup at SS from -92.8 to -66.6 ps and its sum from
-25.5 to -1.9 ns. 662 targets reached +10 ps; 174 stopped at the spread
bound, at up to -34.6 ps (the lanes' write-back gates ``_251342`` and
``_236791``, ``response_beat`` and ``broadcast`` among them); 68
stopped because the delayed register itself launches a failing path (the
leg-best queue's ``count`` and ``read_select`` registers, and the lanes'
``s2_combo_n`` registers, which launch the enable paths). The setup repair
then reached -6.2 ps, again with its new nets unextracted.

The first start of this stage stopped after the legalisation with a Tcl
syntax error (``extra words after "else" clause``) in lines that had not
changed; its header comment had been edited while the session ran. The
second start, with the file unchanged during the run, passed the same
point. The session appears to read the script as it goes, so a script is
not to be edited while a stage runs it.

2 Route and final stage
=======================

``flow/scripts/eco_route.tcl`` (14 threads) destroyed the wires of 174,559
nets and routed the block from its guides in 2790 s at a peak of 25.0 GB,
with no violation after the fifth iteration's repair passes and no antenna
net. The final stage took 404 s and the GDS 25 s. Design area 65,509 um2
(57%), 202,034 cells in the final netlist.

Flow figures (final stage, flow constraints, extracted parasitics):

.. code-block:: text

   6_final                  ss          -56.1         -515.6        1.6
   6_final                  ff          206.8            0.0      -26.2

Setup at SS is the best of any run so far (R23: -96.2 ps, -9.7 ns); the
worst path is now ``u_leg_best.g_queue[1].read_select[1]`` to
``response_beat[11]``, whose launching register the step may not delay,
then the write-back gates ``_251342__split_12`` and ``_11``. Hold at FF is
-26.2 ps, on paths from the leg-best tables into ``response_beat`` and
``broadcast`` registers whose clocks the step delayed: their clock pins now
come 146 ps after the launching registers' at FF.

The project's checks on this run's final database: clock_skew fails, since
the delayed registers came out later than the step had planned:

.. code-block:: text

   corner sinks       count    min_ps   mean_ps    max_ps spread_ps
   ss     register    37961     688.5     725.3     865.3     176.8
   ff     register    37961     444.9     472.6     573.5     128.5
   clock_skew: FAIL (skew limit 120.0 ps, SRAM offset limit 40.0 ps)

The step had bounded the latest arrival at 795.9 ps at SS (earliest 685.9
plus 110); after the route it is 865.3 ps. It timed each chain with the
chain's nets unextracted and its buffers stacked at the clock pin, while
legalisation spread them and the route gave them wires, about 14 ps more
a buffer. The hold repair judged the later captures the same way. slvt
(15.05% of 202,034 cells), gds_layers (39 layers, 239 cells), track_share
(M6 17.1%, M7 24.6%), check_floorplan and scan_shift (SCAN PASS, 16 chains)
pass.

3 Signoff
=========

``signoff run signoff/ipe.toml -D build=build/ipe-eco2 --only
slack,electrical -j 8`` (signoff 1.6d), on this run's final database,
3578 s:

.. code-block:: text

   fail setup/func/SS: -0.04192 ns (at least 0), u_leg_best.g_queue[1].read_select[1]$_SDFFE_PP0P_/QN to response_beat[11]$_SDFF_PN0_/D; 11 of 81660 endpoints miss, by 0.1547 ns in all
   fail hold/func/TT: -0.010993 ns (at least 0), u_leg_best.g_table[1].entry_n[0][1964]$_DFF_P_/QN to response_beat[47]$_SDFF_PN0_/D; 27 of 81660 endpoints miss, by 0.09943 ns in all
   fail hold/func/FF: -0.025974 ns (at least 0), u_leg_best.g_table[1].entry_n[0][1964]$_DFF_P_/QN to response_beat[47]$_SDFF_PN0_/D; 168 of 81660 endpoints miss, by 1.355 ns in all
   fail slew/func/SS: 12 pins over; worst place40710/A 0.3695 ns (at most 0.32), place43440/A 0.3362 ns (at most 0.32)
   figures: period_ns=1.176 setup_slack_ns=-0.04192 hold_slack_ns=-0.025974

The same misses stand in shift and capture mode (setup in capture only).
Against R23: setup at SS from -83.1 to -41.9 ps and from 233 to 11
endpoints (-4.1 to -0.15 ns); hold from -0.5 ps at FF (1 endpoint) to
-11.0 ps at TT (27) and -26.0 ps at FF (168); slew misses at SS from 3 to
12.

4 Verdict
=========

Useful skew took setup at SS from -83.1 to -41.9 ps and from 233 to 11
endpoints in signoff (-96.2 to -56.1 ps in the flow's figures), but broke the spread bound of the tree
(176.8 ps against 120) and hold at FF (-26.2 ps), so R24 is not adopted:
R23 stays the block's layout, and the step is off by default
(``ECO_SKEW=1`` turns it on). To make it hold, the chains have to be timed
with their wires: legalised and extracted (a repair round on the route
that follows them) before the bounds are judged and the hold repair runs,
or the skew has to be planned at the tree stage, where every net is
estimated alike.
