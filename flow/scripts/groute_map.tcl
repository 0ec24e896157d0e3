# ==============================================================================
# groute_map.tcl
# Global route of the placed design for its congestion map
# ==============================================================================

source flow/scripts/load.tcl
load_stage 3_3_place
file mkdir $build_dir/reports

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# The map needs the congestion, not a clean route, so the router stops after
# five passes of overflow repair.
tee -file $build_dir/reports/groute.rpt \
  [list global_route -congestion_report_file $build_dir/reports/congestion.rpt \
     -congestion_iterations 5 -allow_congestion -verbose]

# ------------------------------------------------------------------------------
# Congestion map
# ------------------------------------------------------------------------------

# Each pixel is the usage over capacity of all signal layers together in a
# square of gcells, from blue (empty) through green and yellow to red (full).
# White marks a square where some layer overflows, and grey one with no
# capacity at all.
set block [ord::get_db_block]
set grid  [$block getGCellGrid]
set columns [llength [$grid getGridX]]
set rows    [llength [$grid getGridY]]
set layers  {}
lassign [split $signal_layers -] lowest highest
foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"
      && [$layer getRoutingLevel] >= [[[$block getTech] findLayer $lowest] getRoutingLevel]
      && [$layer getRoutingLevel] <= [[[$block getTech] findLayer $highest] getRoutingLevel]} {
    lappend layers $layer
  }
}

set pixel 2
set width  [expr {($columns + $pixel - 1) / $pixel}]
set height [expr {($rows + $pixel - 1) / $pixel}]
set usage    [dict create]
set capacity [dict create]
set overflow [dict create]
set overflowed 0
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set key [list [expr {$column / $pixel}] [expr {$row / $pixel}]]
    set over 0
    foreach layer $layers {
      set available [$grid getCapacity $layer $column $row]
      set used [$grid getUsage $layer $column $row]
      dict incr capacity $key [expr {int($available)}]
      dict incr usage $key [expr {int($used)}]
      if {$used > $available} {
        set over 1
      }
    }
    incr overflowed $over
    if {$over} {
      dict set overflow $key 1
    }
  }
}

proc colour {ratio} {
  if {$ratio < 0} {
    return [list 128 128 128]
  }
  if {$ratio > 1.0} {
    return [list 255 255 255]
  }
  set stops {{0.0 0 0 160} {0.5 0 180 0} {0.8 230 230 0} {1.0 230 0 0}}
  for {set index 1} {$index < [llength $stops]} {incr index} {
    lassign [lindex $stops [expr {$index - 1}]] low r0 g0 b0
    lassign [lindex $stops $index] high r1 g1 b1
    if {$ratio <= $high} {
      set part [expr {($ratio - $low) / ($high - $low)}]
      return [lmap a [list $r0 $g0 $b0] b [list $r1 $g1 $b1] {expr {round($a + $part * ($b - $a))}}]
    }
  }
}

proc png_chunk {type data} {
  return [binary format I [string length $data]]$type$data[binary format I [zlib crc32 $type$data]]
}

# North at the top, so rows are written from the highest gcell row down.
set scanlines ""
for {set row [expr {$height - 1}]} {$row >= 0} {incr row -1} {
  append scanlines \x00
  for {set column 0} {$column < $width} {incr column} {
    set key [list $column $row]
    set total [dict get $capacity $key]
    if {[dict exists $overflow $key]} {
      set ratio 2.0
    } elseif {$total == 0} {
      set ratio -1.0
    } else {
      set ratio [expr {[dict get $usage $key] / double($total)}]
    }
    append scanlines [binary format c3 [colour $ratio]]
  }
}
set stream [open $build_dir/ipe_congestion.png wb]
puts -nonewline $stream "\x89PNG\r\n\x1a\n"
puts -nonewline $stream [png_chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
puts -nonewline $stream [png_chunk IDAT [zlib compress $scanlines]]
puts -nonewline $stream [png_chunk IEND ""]
close $stream

puts "groute_map: $columns x $rows gcells, $overflowed over capacity, map $width x $height pixels"
