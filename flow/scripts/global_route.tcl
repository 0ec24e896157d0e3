# ==============================================================================
# global_route.tcl
# Global route, antennas and repair on routed parasitics
# ==============================================================================

source flow/scripts/load.tcl
source flow/scripts/clock_wires.tcl
load_corner_stage 4_cts
estimate_parasitics -placement
read_flow_sdc
file mkdir $build_dir/reports
set report $build_dir/reports/5_1_grt.rpt

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

# The lower layers are held back more than the upper ones, because pin access
# and the cell rails crowd them and the detailed router then needs the room.
# M4 keeps more of its tracks, since the channels in front of the SRAM pins
# overflowed there in the congestion map.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.15

# The tree builder gives the trunk nets of each tree double spacing. With the
# balanced tree in, global routing still had overflow after 30 extra
# iterations and then took that rule off net by net itself (GRT-0273), so it
# is taken off every clock net beforehand.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "global_route: double spacing taken off $ndr_nets clock nets"

# The overflow that is left after 20 extra iterations is reported and judged
# before detailed routing, rather than stopping the stage.
set congestion $build_dir/reports/5_1_congestion.rpt
global_route -congestion_report_file $congestion -congestion_iterations 20 -allow_congestion -verbose

estimate_parasitics -global_routing
close [open $report w]
report_corner_slack routed $report

# The leaf clock nets lost up to 212 ps after the global route of R15, against
# about 70 ps estimated from placement and on a route of the clock nets alone,
# so their routed wire delays are listed with each route.
close [open $build_dir/reports/5_1_clock_wires.rpt w]
report_clock_wires routed $build_dir/reports/5_1_clock_wires.rpt

# ------------------------------------------------------------------------------
# Repair on routed parasitics
# ------------------------------------------------------------------------------

# GRT_REPAIR=0 leaves the repair out, for a first pass that has to end
# within a session; the timing then goes to detailed routing as routed. R21
# went without it and ended with 163 slew misses at SS and hold misses down
# to -22.6 ps at FF, on nets whose routes the placement estimate had not
# foreseen.
if {![info exists ::env(GRT_REPAIR)] || $::env(GRT_REPAIR) ne "0"} {
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion -allow_congestion

estimate_parasitics -global_routing
# Bounded as after the tree: the clock-gate enables gain a fraction of a
# picosecond an iteration, and an unbounded repair would hold the stage.
repair_timing -setup -repair_tns 10 -max_iterations 150 -verbose
# The hold repair is bounded by its buffers (1% of the instances): in R19 it
# was stopped after 930 iterations on one endpoint.
repair_timing -hold -hold_margin 5 -max_buffer_percent 1 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion -allow_congestion
}

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# ASAP7's LEFs give no antenna rules and the kit has no diode, so the checker
# finds nothing and repair has nothing to insert. Repair still runs wherever
# the checker reports a net, and fails there for want of a diode.
set antenna_nets [check_antennas -report_file $build_dir/reports/5_1_antennas.rpt]
if {$antenna_nets > 0} {
  repair_antennas -iterations 5 -ratio_margin 10
  check_placement -verbose
  set antenna_nets [check_antennas -report_file $build_dir/reports/5_1_antennas.rpt]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_corner_slack repair $report
report_checks -path_delay max -scenes ss -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -scenes ff -format full_clock_expanded -digits 1 >> $report
tee -append -file $report {report_design_area}
tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts "global_route: $antenna_nets nets break antenna rules"

save_stage 5_1_grt
