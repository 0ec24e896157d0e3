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

# Decap cells fill the rows before the route, so that the router sees the M1
# inside them, with the plain fillers closing what is narrower than the
# smallest decap; with decaps alone the placer stops on gaps whose width no
# sum of decap widths gives (DPL-0002). With one- and half-site fillers alone,
# 1,542,058 of the 1,764,639 instances of R17's final database were fillers.
# The placer takes each gap's threshold flavour from its neighbours.
set decaps {}
foreach size {10 6 4 2 1} {
  foreach vt {R L SL} {
    lappend decaps DECAPx${size}_ASAP7_75t_$vt
  }
}
foreach vt {R L SL} {
  lappend decaps FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement -prefix FILL_ $decaps
check_placement -verbose
global_connect
set decap_count 0
set filler_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DECAPx* $master]} {
    incr decap_count
  } elseif {[string match FILLER* $master]} {
    incr filler_count
  }
}
puts "detail_route: $decap_count decap cells and $filler_count fillers placed"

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
