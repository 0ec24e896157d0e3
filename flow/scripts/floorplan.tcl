# ==============================================================================
# floorplan.tcl
# Outline, macros and pins of ipe_top
# ==============================================================================

source flow/scripts/load.tcl
load_stage 2_1_scan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The core is sized from the scan netlist for 52% of standard cells and macros
# over the core area. The die is 4:1 with the long axis east-west, and the
# core sits 2.16 um inside it, so that the edge rails keep their vias. Core
# height and margin are multiples of 2.16 um, so that north macros sit flush
# with the core edge and keep their M4 pins on the 48 nm track grid.
set utilization 0.52
set aspect      4
set step        2.16
set margin      2.16

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core width is aspect * (height + 2 margin) - 2 margin. Of the two heights
# on the grid around the exact one, the closer utilization wins.
set used [expr {$cell_area + $macro_area}]
set extra [expr {2 * $margin * ($aspect - 1)}]
set exact [expr {(-$extra + sqrt($extra * $extra + 4 * $aspect * $used / $utilization)) / (2 * $aspect)}]
set best ""
foreach height [list [expr {floor($exact / $step) * $step}] [expr {ceil($exact / $step) * $step}]] {
  set width [expr {$aspect * $height + $extra}]
  set error [expr {abs($used / ($width * $height) - $utilization)}]
  if {$best eq "" || $error < [lindex $best 0]} {
    set best [list $error $width $height]
  }
}
lassign $best - core_width core_height
set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, die %.2f x %.2f um, core %.2f x %.2f um, utilization %.2f%%" \
  $cell_area $macro_area $die_width $die_height $core_width $core_height \
  [expr {100.0 * $used / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Macros and pins
# ------------------------------------------------------------------------------

source flow/scripts/macros.tcl
source flow/scripts/pins.tcl

save_stage 2_2_floorplan
