# ==============================================================================
# eco_route.tcl
# Detailed route of every net from its guide after the repair on the routed database
# ==============================================================================

source flow/scripts/load.tcl
read_db $build_dir/5_3_eco.odb
set_thread_count $::env(THREADS)
file mkdir $build_dir/reports

if {![grt::have_routes]} {
  error "5_3_eco.odb holds no global route"
}

# Pins that an earlier round of the router found without an access point
# (DRT-1231, written by eco_route.sh): their nets still had the wires of the
# first route, which the router could not join again. Those wires are
# destroyed, so that the router routes the nets anew.
set block [ord::get_db_block]
set pins_file $build_dir/5_4_eco_route_pins.txt
set rerouted 0
if {[file exists $pins_file]} {
  set stream [open $pins_file]
  foreach name [split [string trim [read $stream]] \n] {
    if {$name eq ""} {
      continue
    }
    set cut  [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
      error "eco_route: no instance for the pin $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$cut + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco_route: no net on the pin $name"
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  close $stream
}
puts "eco_route: $rerouted nets routed anew for pins without an access point"

# Every signal wire is destroyed and the router works from the guides, which
# the database keeps for every net (the global route's for untouched nets,
# the incremental route's for touched ones). With only the touched nets
# open, R20's route stopped in its first iteration on a pin without an access
# point (DRT-1231) on a net that the repair had not touched, one new pin each
# round of 38 minutes, and did not converge. A route of every net from its
# guides costs about as much as the detailed route (R22: 46 minutes on 14
# threads). ECO_ROUTE_ALL=0 keeps the untouched nets' wires.
set route_all 1
if {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL) ne ""} {
  set route_all $::env(ECO_ROUTE_ALL)
}
if {$route_all} {
  set cleared 0
  set unguided 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    if {[llength [$net getGuides]] == 0} {
      incr unguided
      continue
    }
    odb::dbWire_destroy $wire
    incr cleared
  }
  if {$unguided > 0} {
    error "eco_route: $unguided routed nets have no guide"
  }
  puts "eco_route: the wires of $cleared nets destroyed, to be routed from their guides"
}

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route \
  -output_drc $build_dir/reports/5_4_eco_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1

set antenna_nets [check_antennas -report_file $build_dir/reports/5_4_antennas.rpt]
set violations 0
if {[file exists $build_dir/reports/5_4_eco_drc.rpt]} {
  set stream [open $build_dir/reports/5_4_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
}
set line "eco_route: $violations DRC violations, $antenna_nets antenna nets after the route"
puts $line
set stream [open $build_dir/reports/5_4_eco_route.rpt w]
puts $stream $line
close $stream

report_design_area
save_stage 5_4_eco_route
