# ==============================================================================
# rail_patch.tcl
# Via stacks for the rails beside the macros' halos, on a routed database
# ==============================================================================

# A metal-only round on a final database (make rail-round): the via stacks
# that rail_vias.tcl finds missing are drawn, and the signal nets that come
# near them lose their wires; eco_route.sh then routes those nets alone
# (ECO_ROUTE_ALL=0) from the guides that the database keeps. No cell moves.
source flow/scripts/load.tcl
source flow/scripts/rail_vias.tcl
read_db $build_dir/5_2_route.odb
file mkdir $build_dir/reports
set report $build_dir/reports/5_3_rail_vias.rpt

set gaps [rail_vias_gaps]
set open [rail_vias_add]
set left [rail_vias_gaps]
set lines [list "rail_patch: [llength $gaps] rail stretches longer than $rail_vias_gap um without a via stack before, [llength $left] after; [llength $open] nets to route anew"]
foreach gap $left {
  lassign $gap name y x0 x1
  set dbu [[ord::get_db_block] getDefUnits]
  lappend lines "rail_patch: left $name rail y = [expr {$y / double($dbu)}] um, x = [expr {$x0 / double($dbu)}] to [expr {$x1 / double($dbu)}] um"
}
puts [join $lines \n]
set stream [open $report w]
puts $stream [join $lines \n]
close $stream
if {[llength $left] > 0} {
  error "rail_patch: [llength $left] rail stretches still have no via stack"
}
save_stage 5_3_eco
