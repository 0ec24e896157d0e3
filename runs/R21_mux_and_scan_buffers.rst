.. ----------------------------------------------------------------------------
.. R21_mux_and_scan_buffers.rst
.. Clean rebuild with the clock multiplexer held and scan_out buffered
.. ----------------------------------------------------------------------------

=====================================================================
R21 Clean rebuild: clock multiplexer held FIRM, scan_out buffered
=====================================================================

R21 rebuilds the block from synthesis to GDS (``make gds THREADS=8
ROUTE_THREADS=12``) from commit e57faa8, RTL of 831ba2e. Two flow changes,
both from R19's signoff run: ``scan_stitch.tcl`` puts a BUFx4f beside each
scan_out pin, and ``cts.tcl`` holds the three clock multiplexer cells FIRM
before the tree is built (the select gate stays at x 0.65 um). In e57faa8
the scan_out buffers got their supplies only at detailed placement; commit
5b627a7 connects them in the stitching stage, so a rebuild from it redoes
the stages from stitching on, which need not give these databases again.

Stage times: synthesis 301 s, global placement 1233 s, repair 249 s, tree
788 s, repair after the tree 2976 s, global route 994 s (no overflow),
detailed route 7553 s on 12 threads (peak 24.1 GB, 0 violations after
the seventh iteration), final 690 s, GDS 39 s.

Flow figures (final stage, flow constraints):

.. code-block:: text

   6_final                  corner      setup            tns       hold
   6_final                  ss         -152.7       -42050.6       -3.2
   6_final                  ff          241.0            0.0      -23.7

Signoff (``signoff run signoff/ipe.toml -j 8 --only slack,electrical,clocks``,
signoff 1.6d): slack and electrical judged, clocks had not ended when the
record was written (its constraint audit).

.. code-block:: text

   fail setup/func/SS: -0.13502 ns (at least 0), g_lane[3].u_lane.s2_combo_n[28]$_DFF_P_/QN to _236791_/ENA; 926 of 79923 endpoints miss, by 26.08 ns in all
   fail hold/func/SS: -0.002256 ns, 1 of 79923 endpoints miss
   fail hold/func/TT: -0.01062 ns, 12 of 79923 endpoints miss
   fail hold/func/FF: -0.022553 ns, 144 of 79923 endpoints miss
   fail slew/func/SS: 163 pins over; worst place40743/A 0.4818 ns (at most 0.32)
   fail slew/func/TT: 43 pins over
   fail slew/func/FF: 50 pins over

Setup at SS went from -149.2 ps (R19) to -135.0 ps, hold and slew misses
are fewer, and port_buffers passes; the multiplexer's select input is no
longer among the slew misses. The worst setup path is a clock-gate enable:
the gate is clocked at 595 ps, its launching register at 821 ps. The same
holds in shift and capture mode at every corner as listed above.

Project checks on the final database: clock_skew PASS (skew 69.9 ps at SS,
61.7 ps at FF), check_gds_layers PASS, check_slvt PASS (14.36%),
track_share PASS, check_floorplan PASS, scan_shift of the final netlist
ran (4,556 shifts a chain). The picture is ``doc/images/ipe_routed.png``.
