.. ----------------------------------------------------------------------------
.. R29_rail_vias.rst
.. Cause of R27's drop on VDD, via stacks on the rails beside the macros
.. ----------------------------------------------------------------------------

==================================================================
R29 Via stacks on the rails beside the macros, whole sign-off
==================================================================

R29 is run R28's final database (R27 with a last round of slew and hold
repair, ``make eco-round``) with the via stacks that eight rail stretches
beside the macros lacked, and only the signal nets near the new stacks
routed again (``make rail-round FROM=build/ipe-r28 BUILD_DIR=build/ipe-r29
THREADS=8 ROUTE_THREADS=14``). No cell moved. The netlist is that of R28,
from the synthesis of 8e2dd46; equiv passes against the frozen RTL of
c6d7d38.

1 Cause of the drop on VDD
==========================

R27's whole signoff run failed the static drop on VDD: 3.13% (21.9 mV at
``clkbal_917``, x = 355.4 um, y = 126.63 um), with VSS at 2.97%. Its drop
map (``ir/VDD.voltage.csv`` of that run), by the worst node in each 5 um
square, shows one raised strip: the rail at y = 126.63 um from x = 325 to
365 um drops 19.7 to 21.9 mV, while the rows 5 um south of it drop 15 to
16.5 mV and the rows beside the macros east and west of it 11 to 13 mV.
That stretch lies under the fan-out banks 0 and 1 (``fakeram_256x64`` at
x = 328.86 to 362.32 um, south edge y = 128.64 um).

The grid there (the final database of R27, read with OpenROAD):

- The core grid's M5 straps of VDD at x = 330.06 to 362.46 um end at
  y = 126.504 um, the north edge of the M6 strap below the macros' halo of
  2 um; pdngen cuts them at the halo and trims them to their last
  connection.
- The VDD rail at y = 126.63 um, 2.01 um from the macros' edge, lies just
  outside the halo, so it runs on across the macros' width, but 0.126 um
  beyond the straps' ends. It crosses no strap from x = 324.66 to
  367.86 um: over 43.2 um it has no via stack to M5 and is fed along its
  own M1 and M2 (0.018 um wide, about 28 ohm/um together).
- The VSS rail below it, at y = 126.09 um, lies under the straps and has
  its stacks.

Over the whole die, rails with a stretch of more than 10 um without a via
stack (``scripts/check_rails.tcl`` on R27's and R28's final database):

.. code-block:: text

   VDD y = 126.630 um  x = 324.660 to 367.860 um (43.2 um)
   VDD y =  46.170 um  x = 324.660 to 367.860 um (43.2 um)
   VDD y = 126.630 um  x = 421.860 to 448.860 um (27.0 um)
   VDD y = 126.630 um  x = 511.596 to 535.260 um (23.7 um)
   VDD y = 126.630 um  x = 598.572 to 621.660 um (23.1 um)
   VDD y = 126.630 um  x =  85.644 to 108.660 um (23.0 um)
   VDD y = 126.630 um  x = 173.460 to 195.060 um (21.6 um)
   VDD y = 126.630 um  x =   2.160 to  22.260 um (20.1 um)
   check_rails: FAIL, 8 rail stretches longer than 10.0 um without a via stack

Every one lies beside the halo of a ``fakeram_256x64``: seven under the
south edge (y = 128.64 um) of the six definition memories and of the fan-out
banks 0 and 1, and one over the north edge (y = 44.16 um) of the fan-out
banks 2 and 3, where the straps start 0.517 um north of the rail. The
taller macros, whose edges lie at y = 86.16 and 123.84 um, leave no such
rail. VSS has none. The stretches
come from the grid stage and were the same in R25, whose layout met the
limit.

What changed is the current drawn from the longest stretch. The cells whose
VDD pin lies on the rail at y = 126.63 um between x = 324.66 and 367.86 um,
with the powers that R27's IR check read:

.. code-block:: text

   129 cells, 64.7 uW (92 uA at 0.7 V)
     5 branch-delay buffers clkbal_* (BUFx12)   41.3 uW
     1 leaf buffer clkbuf_leaf_89_clk_regs      13.2 uW
     1 clock gate _180381__split_1 (ICGx4)       5.6 uW
     1 clock load inverter clkload323            3.4 uW
     the other 121 cells                          1.2 uW
       of which hold buffers of R27's repair       0.1 uW

Nine tenths of it is clock: R26's tree placed five of its branch-delay
buffers, a leaf buffer and a clock gate along that rail, all since R26's
clock-tree stage; R27's repair added almost nothing there. On a rail fed
only at its ends 43 um apart, 92 uA is enough for the 6 to 8 mV by which the
stretch exceeds the rows next to it. R25's database is not kept, so its
cells on that stretch cannot be counted; its drop (2.25%) shows that its
tree left the stretch with far less current. The 7% rise of the power
(208 to 223.4 mW) does not explain the figure, since VSS stayed at 2.97%.

The rails' share of the drop budget (specification, section 10) is 0.2%,
about 1.4 mV; the unfed stretch alone took about 1%.

2 The rail round
================

``flow/scripts/rail_vias.tcl`` finds each rail stretch longer than 10 um
without a via stack, and each core M5 strap whose end lies within 0.6 um of
it, over it. ``flow/scripts/rail_patch.tcl`` extends each such strap across
the rail, copies the strap's nearest via stack of the same net (``VIA23``,
``VIA34`` and ``VIA45`` arrays with the router's M3 patch), and destroys the
wires of every signal net that comes within 60 nm of the new shapes on M3
to M5; the router then routes those nets alone from their guides
(``eco_route.sh``, ``ECO_ROUTE_ALL=0``).

.. code-block:: text

   rail_vias: 36 stacks added, the wires of 58 nets destroyed
   rail_patch: 8 rail stretches longer than 10.0 um without a via stack
     before, 0 after; 58 nets to route anew
   eco_route: 0 DRC violations, 0 antenna nets after the route
   elapsed 2171.36 s, peak 25653600 kB          (14 threads, one round)

Of the 36 stacks, 8 came near no signal wire. The 58 nets include four clock
nets (``clknet_leaf_590_clk`` and three gated clocks). A first try with
straps that end within 0.3 um found the 29 stacks at y = 126.63 um only, and
was stopped in its route's pin access; a reach of 0.6 um counted by strap end alone
also caught the macros' own M5 straps and then the straps it had just
extended, so the search now starts from the unfed stretches.

The final stage, with both corners' extracted parasitics, is R28's to the
tenth of a ps:

.. code-block:: text

   6_final                  corner      setup            tns       hold
   6_final                  ss         -138.9       -21599.4       12.3
   6_final                  ff          227.5            0.0        7.4

3 Signoff
=========

The whole run, ``signoff run signoff/ipe.toml -j 8 -D build=build/ipe-r29
--out build/signoff-r29 --record`` (signoff 1.6d, RTL and testbench of the
frozen commit, beside the project's own checks and a CI run), took
3 h 36 min (12,949 s) and ends:

.. code-block:: text

   SIGNOFF OPEN ipe (not signed off): 25 passed; open: slack, clocks,
     electrical; not applicable: frozen, antenna, rebuilt, levels, faults,
     record

Each check:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  bench        16 of 16 items passed
   PASS  structure    7 of 7 items passed
   PASS  coverage     6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  rtl          6 of 6 items passed
   PASS  crossings    4 of 4 items passed
   OPEN  electrical   16 of 19 items passed
   PASS  parasitics   3 of 3 items passed
   OPEN  slack        52 of 54 items passed
   PASS  corners      14 of 14 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   OPEN  clocks       12 of 15 items passed
   PASS  sdc          30 of 30 items passed
   PASS  power        4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  macros       15 of 15 items passed
   PASS  routing      6 of 6 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared

The static drop, with the 85 feed points of each rail, at 223.4 mW in the
workload run at TT (R27: 223.4 mW):

.. code-block:: text

   VDD  2.50%  17.5 mV  worst at the supply pin of u_walker.g_bank[1].u_fanout_ram
                        (353.96, 149.81 um)       R27: 3.13%, 21.9 mV at clkbal_917
   VSS  2.97%  20.8 mV  worst at g_lane[0].u_lane.u_def_ram (10.52, 149.42 um)
                                                  R27: 2.97%

On the stretch at y = 126.63 um, x = 325 to 365 um, the worst node in each
5 um square now drops 8.4 to 15.5 mV, as the rows south of it do (R27:
16.3 to 21.9 mV). VSS keeps 0.2 mV of margin; its worst point lies at a
macro's supply pin and the stacks do not touch it.

The open items, each on its pending row:

.. code-block:: text

   fail setup/func/SS: -0.12167 ns (at least 0),
     u_leg_best.g_queue[5].read_select[1]$_SDFFE_PP0P_/QN to
     response_beat[30]$_SDFF_PN0_/D; 380 of 84946 endpoints miss, by 14.5 ns in all
   fail setup/capture/SS: the same
   fail slew/func/SS: 6 pins over; worst _227732_/B 0.358 ns (at most 0.32),
     _227706_/B 0.3446 ns (at most 0.32)  (the same in shift and capture)
   fail slew/func/TT (clocks): 61.726 ps (at most 60),
     u_leg_best.g_table[0].entry_n[0][325]$_DFF_P_/CLK; 3 of 39445 pins over
     (the same in shift and capture)

Hold meets in every mode: +12.3 ps at SS, +11.8 ps at TT, +6.3 ps at FF
(R27: -5.6, -13.3 and -19.0 ps on one scan hop). R28's slew-and-hold round
mended that hop; R28 itself had no DRC, LVS or routing check, and R29,
which holds it, passes all three. The worst ``scan_en`` end of capture
mode's bound is the clock mux select with +708.3 ps.

4 The project's own checks
==========================

Run on R29's final database with the commands of ``make signoff`` (four
threads, beside the signoff run; the stage databases of R26 that the
floorplan check and the self-test read were linked into R29's build
folder):

.. code-block:: text

   feed points      signoff/ipe_sources.toml written again from 6_final.odb: equal
   check_gds_layers PASS, nothing above M7 (39 layers, 246 cells)
   check_slvt       PASS, SLVT 16.01% of 206,462 cells (limit 28%)
   clock_skew       ss 72.4 ps, worst SRAM 24.6 ps; ff 69.5 ps, 20.0 ps: PASS
   track_share      M6 17.1%, M7 24.6%: PASS
   check_rails      no stretch of 4,766 rails longer than 10.0 um without a via stack: pass
   check_floorplan  PASS (77 items)
   scan_shift       SCAN PASS 16 chains of 2465 to 2466 flops, 4697 shifts
   selftest_layout  9 of 9 cases as expected (check_rails on 6_final.odb and
                    on a copy with one rail's stacks taken out among them)

The first floorplan check and self-test failed for want of R26's
floorplan database in R29's folder (``FAIL  no database``); with it linked
they passed as above. The views were written again from R29 (``make views``'
five sessions).

5 The grid stage
================

The grid stage (``flow/scripts/pdn.tcl``) now calls ``rail_vias_add`` after
pdngen and fails if any rail stretch longer than 10 um is left without a
via stack. On R26's floorplan database it drew the same 36 stacks, with no
signal wire to clear, and ``scripts/check_rails.tcl`` passes on its output
(26,496 VDD and 26,450 VSS stacks over 2,373 and 2,393 rails). R29 itself
was not rebuilt from that stage; on a database whose grid stage drew the
stacks, ``make rail-round`` draws nothing.

``scripts/check_rails.tcl`` fails on R27's and R28's final databases (the
list in section 1), and on a copy with four stacks of one rail taken out
(``scripts/bad_layout.tcl``, damage ``rails``):

.. code-block:: text

   bad_layout: 4 via stacks taken out
   check_rails: VDD rail at y = 46.170 um has no via stack from x = 340.860 to 367.860 um (27.0 um)
   check_rails: FAIL, 1 rail stretches longer than 10.0 um without a via stack
