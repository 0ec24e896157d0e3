# ==============================================================================
# track_share.tcl
# Power grid's share of the M6 and M7 tracks
# ==============================================================================

source flow/scripts/load.tcl

set stage    [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "6_final"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/$stage.odb"}]

# The grid should take near 30% of M6 and M7, which also carry the long buses.
set layers      {M6 M7}
set share_limit 35.0
set nets        {VDD VSS}

if {![file exists $database]} {
  puts "track_share: FAIL, no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]

# A track is blocked along the length of a strap when a wire of minimum width
# on it would come within minimum spacing of the strap.
set failures 0
puts [format "%-6s %8s %14s %8s" layer tracks blocked share]
foreach layer_name $layers {
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL" || [set grid [$block findTrackGrid $layer]] eq "NULL"} {
    puts "track_share: FAIL, no tracks on $layer_name"
    exit 1
  }
  set reach [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
    set length [$die dx]
  } else {
    set tracks [$grid getGridX]
    set length [$die dy]
  }
  set tracks [lsort -integer -unique $tracks]

  # Blocked spans on each track, merged where straps meet along it
  array unset spans
  foreach net_name $nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      puts "track_share: FAIL, no net $net_name"
      exit 1
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set low  [expr {[$box yMin] - $reach}]
          set high [expr {[$box yMax] + $reach}]
          set span [list [$box xMin] [$box xMax]]
        } else {
          set low  [expr {[$box xMin] - $reach}]
          set high [expr {[$box xMax] + $reach}]
          set span [list [$box yMin] [$box yMax]]
        }
        foreach track $tracks {
          if {$track > $low && $track < $high} {
            lappend spans($track) $span
          }
        }
      }
    }
  }

  set blocked 0
  foreach track [array names spans] {
    set end -1e18
    foreach span [lsort -integer -index 0 $spans($track)] {
      lassign $span start stop
      if {$stop <= $end} {
        continue
      }
      set blocked [expr {$blocked + $stop - max($start, $end)}]
      set end $stop
    }
  }
  set share [expr {100.0 * $blocked / ([llength $tracks] * double($length))}]
  puts [format "%-6s %8d %14.1f %7.1f%%" $layer_name [llength $tracks] \
    [expr {$blocked / double($length)}] $share]
  if {$blocked == 0 || $share > $share_limit} {
    incr failures
  }
}

if {$failures} {
  puts "track_share: FAIL, the grid takes none or over $share_limit% of some layer ($database)"
  exit 1
}
puts "track_share: PASS, at most $share_limit% of each layer ($database)"
