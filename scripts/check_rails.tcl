# ==============================================================================
# check_rails.tcl
# Every stretch of a follow-pin rail reaches a via stack to M5
# ==============================================================================

# A rail that crosses no M5 strap over a long stretch is fed along its own
# M1 and M2 alone (about 28 ohm/um), which raises the static drop of the
# cells on it. The flow draws a via stack wherever the grid's straps cross a
# rail (pdn.tcl, rail_vias.tcl); this check fails on any stretch longer than
# rail_vias_gap without one.

source flow/scripts/load.tcl
source flow/scripts/rail_vias.tcl

set stage    [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "6_final"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/$stage.odb"}]
if {![file exists $database]} {
  puts "check_rails: FAIL, no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

set rails 0
foreach name {VDD VSS} {
  set shapes [rail_vias_shapes [$block findNet $name]]
  set count [llength [dict get $shapes rails]]
  set stacks [llength [dict get $shapes stacks]]
  puts "check_rails: $name $count rails, $stacks via stacks to M5"
  if {$count == 0 || $stacks == 0} {
    puts "check_rails: FAIL, $name has no rails or no via stacks"
    exit 1
  }
  incr rails $count
}
set gaps [rail_vias_gaps]
foreach gap $gaps {
  lassign $gap name y x0 x1
  puts [format "check_rails: %s rail at y = %.3f um has no via stack from x = %.3f to %.3f um (%.1f um)" \
    $name [expr {$y / double($dbu)}] [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
    [expr {($x1 - $x0) / double($dbu)}]]
}
if {[llength $gaps] > 0} {
  puts "check_rails: FAIL, [llength $gaps] rail stretches longer than $rail_vias_gap um without a via stack"
  exit 1
}
puts "check_rails: pass, no stretch of $rails rails longer than $rail_vias_gap um without a via stack"
