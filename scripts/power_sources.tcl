# ==============================================================================
# power_sources.tcl
# M7 feed points of VDD and VSS for IR analysis
# ==============================================================================
# Usage: SOURCES_DB=DB SOURCES_OUT=FILE openroad -exit scripts/power_sources.tcl

set database [expr {[info exists ::env(SOURCES_DB)] ? $::env(SOURCES_DB) : "build/ipe/6_final.odb"}]
if {![info exists ::env(SOURCES_OUT)]} {
  puts "power_sources: FAIL, SOURCES_OUT names no output file"
  exit 1
}
set output $::env(SOURCES_OUT)
if {![file exists $database]} {
  puts "power_sources: FAIL, no database $database"
  exit 1
}

# Feed columns alternate between VDD and VSS every 20 um, so each net is fed
# on a 40 um pitch, and rows repeat every 40 um. Both patterns are centred on
# the core.
set column_pitch 20.0
set row_pitch    40.0
set layer_name   M7
set nets         {VDD VSS}

read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# ------------------------------------------------------------------------------
# Straps
# ------------------------------------------------------------------------------

foreach net_name $nets {
  set straps($net_name) {}
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    puts "power_sources: FAIL, no net $net_name"
    exit 1
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      lappend straps($net_name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $straps($net_name)]} {
    puts "power_sources: FAIL, $net_name has no straps on $layer_name"
    exit 1
  }
}

# ------------------------------------------------------------------------------
# Feed points
# ------------------------------------------------------------------------------

# The column count is even, so that both nets get as many columns.
set width  [um [$core dx]]
set height [um [$core dy]]
set columns [expr {int(floor($width / $column_pitch)) + 1}]
set columns [expr {$columns - $columns % 2}]
set rows    [expr {int(floor($height / $row_pitch)) + 1}]
set first_x [expr {[um [$core xMin]] + ($width - ($columns - 1) * $column_pitch) / 2}]
set first_y [expr {[um [$core yMin]] + ($height - ($rows - 1) * $row_pitch) / 2}]

# Each column moves to the centre of the nearest strap of its net that spans
# all rows.
foreach net_name $nets {
  set points($net_name) {}
}
for {set column 0} {$column < $columns} {incr column} {
  set net_name [lindex $nets [expr {$column % 2}]]
  set target [expr {round(($first_x + $column * $column_pitch) * $dbu)}]
  set best ""
  foreach strap $straps($net_name) {
    lassign $strap x0 y0 x1 y1
    set spans [expr {$y0 <= round($first_y * $dbu)
                     && $y1 >= round(($first_y + ($rows - 1) * $row_pitch) * $dbu)}]
    set distance [expr {abs(($x0 + $x1) / 2 - $target)}]
    if {$spans && ($best eq "" || $distance < [lindex $best 0])} {
      set best [list $distance [expr {($x0 + $x1) / 2}]]
    }
  }
  if {$best eq ""} {
    puts "power_sources: FAIL, no $layer_name strap of $net_name spans the rows near x = [um $target] um"
    exit 1
  }
  for {set row 0} {$row < $rows} {incr row} {
    lappend points($net_name) [list [um [lindex $best 1]] [expr {$first_y + $row * $row_pitch}]]
  }
}

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

set stream [open $output w]
puts $stream "# Written by scripts/power_sources.tcl from the routed power grid; do not edit."
puts $stream [format "# %d columns and %d rows on %s, %.0f um apart for each net" \
  $columns $rows $layer_name [expr {2 * $column_pitch}]]
puts $stream ""
puts $stream "\[power.sources\]"
foreach net_name $nets {
  puts $stream "$net_name = \["
  foreach point $points($net_name) {
    puts $stream [format "  \[\"%s\", %.3f, %.3f\]," $layer_name {*}$point]
  }
  puts $stream "\]"
}
close $stream

foreach net_name $nets {
  puts [format "power_sources: %-4s %3d points on %s" $net_name [llength $points($net_name)] $layer_name]
}
puts "power_sources: wrote $output from $database"
