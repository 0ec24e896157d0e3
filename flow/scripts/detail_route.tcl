# ==============================================================================
# detail_route.tcl
# Detailed route on the global route's guides
# ==============================================================================

source flow/scripts/load.tcl
read_db $build_dir/5_1_grt.odb
file mkdir $build_dir/reports

if {![grt::have_routes]} {
  error "5_1_grt.odb holds no global route"
}

# The router's result depends on its thread count, so the count is pinned to
# the make variable rather than taken from the machine.
set_thread_count $::env(THREADS)

# DROUTE_END_ITER bounds the router's search-and-repair iterations, for a
# pass that has to end within a session; unset, the router's own limit holds.
set end_iter {}
if {[info exists ::env(DROUTE_END_ITER)] && $::env(DROUTE_END_ITER) ne ""} {
  set end_iter [list -droute_end_iter $::env(DROUTE_END_ITER)]
}

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route \
  -output_drc $build_dir/reports/5_2_route_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1 \
  {*}$end_iter

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set antenna_nets [check_antennas -report_file $build_dir/reports/5_2_antennas.rpt]

set violations 0
if {[file exists $build_dir/reports/5_2_route_drc.rpt]} {
  set stream [open $build_dir/reports/5_2_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
}
puts "detail_route: $violations DRC violations, $antenna_nets antenna nets"

report_design_area
save_stage 5_2_route
