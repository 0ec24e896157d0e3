# ==============================================================================
# rail_vias.tcl
# The follow-pin rails that border a macro's halo, and their via stacks to M5
# ==============================================================================
#
# pdngen cuts the core grid's M5 straps at the macros' 2 um halo and ends them
# at the last M6 strap they cross. The row rail that lies just outside the
# halo, 2.01 um from a macro's edge, then crosses no M5 strap for the width
# of the macro: it is fed along its own M1 and M2 (28 ohm/um) from the first
# full-height straps on either side, up to 43 um away.
#
# rail_vias_gaps lists, for each supply net, the stretches of a rail longer
# than rail_vias_gap that hold no M2 to M5 via stack. rail_vias_find lists
# the core M5 straps whose end lies within rail_vias_reach of such a stretch,
# over it. rail_vias_add extends each of those straps across the rail, copies
# the via stack of the strap's nearest crossing with that net, and destroys
# the wires of every signal net that comes within rail_vias_clear of the new
# shapes on M3 to M5, so that the router lays them anew; it returns those
# nets. The stack's M2 pad lies inside the rail.

set rail_vias_gap   10.0
set rail_vias_reach 0.60
set rail_vias_clear 0.060

proc rail_vias_dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDefUnits])}]
}

# Boxes of one net's special wires, by layer or via bottom layer
proc rail_vias_shapes {net} {
  set out [dict create rails {} straps {} stacks {}]
  foreach sw [$net getSWires] {
    foreach box [$sw getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {[[$via getBottomLayer] getName] eq "M2"} {
          set cx [expr {([$box xMin] + [$box xMax]) / 2}]
          set cy [expr {([$box yMin] + [$box yMax]) / 2}]
          dict lappend out stacks [list $cx $cy]
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN"} {
        dict lappend out rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif {$layer eq "M5" && [$box getWireShapeType] eq "STRIPE"} {
        dict lappend out straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $out
}

# Stretches of rails without a stack: {net rail_y x_from x_to}
proc rail_vias_gaps {} {
  global rail_vias_gap
  set block [ord::get_db_block]
  set longest [rail_vias_dbu $rail_vias_gap]
  set gaps {}
  foreach name {VDD VSS} {
    set shapes [rail_vias_shapes [$block findNet $name]]
    set at [dict create]
    foreach s [dict get $shapes stacks] {
      dict lappend at [lindex $s 1] [lindex $s 0]
    }
    foreach rail [dict get $shapes rails] {
      lassign $rail rx0 ry0 rx1 ry1
      set cy [expr {($ry0 + $ry1) / 2}]
      set xs [list $rx0 $rx1]
      if {[dict exists $at $cy]} {
        foreach x [dict get $at $cy] {
          if {$x >= $rx0 && $x <= $rx1} { lappend xs $x }
        }
      }
      set xs [lsort -integer $xs]
      foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
        if {$x1 - $x0 > $longest} { lappend gaps [list $name $cy $x0 $x1] }
      }
    }
  }
  return $gaps
}

# Straps to extend over a gap: {net strap_box rail_y end} with end top or bottom
proc rail_vias_find {} {
  global rail_vias_reach
  set block [ord::get_db_block]
  set reach [rail_vias_dbu $rail_vias_reach]
  set found {}
  foreach gap [rail_vias_gaps] {
    lassign $gap name cy gx0 gx1
    set shapes [rail_vias_shapes [$block findNet $name]]
    foreach strap [dict get $shapes straps] {
      lassign $strap sx0 sy0 sx1 sy1
      set cx [expr {($sx0 + $sx1) / 2}]
      if {$cx <= $gx0 || $cx >= $gx1} { continue }
      if {$cy > $sy1 && $cy - $sy1 <= $reach} {
        lappend found [list $name $strap $cy top]
      } elseif {$cy < $sy0 && $sy0 - $cy <= $reach} {
        lappend found [list $name $strap $cy bottom]
      }
    }
  }
  return $found
}

# The via stack of a strap's crossing nearest to y: its boxes as
# {via-or-layer shape dx dy} or {layer shape x0 y0 x1 y1} relative to the centre
proc rail_vias_template {net cx y} {
  set best ""
  set bestd 0
  foreach sw [$net getSWires] {
    foreach box [$sw getWires] {
      if {![$box isVia]} { continue }
      set via [$box getBlockVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M2"} { continue }
      set vx [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$vx != $cx} { continue }
      set vy [expr {([$box yMin] + [$box yMax]) / 2}]
      set d [expr {abs($vy - $y)}]
      if {$best eq "" || $d < $bestd} { set best $vy; set bestd $d }
    }
  }
  if {$best eq ""} { error "rail_vias: no via stack on the strap at x = $cx" }
  set tpl {}
  foreach sw [$net getSWires] {
    foreach box [$sw getWires] {
      set bx [expr {([$box xMin] + [$box xMax]) / 2}]
      set by [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$bx != $cx || $by != $best} { continue }
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} { continue }
        set bottom [[$via getBottomLayer] getName]
        if {$bottom ni {M2 M3 M4}} { continue }
        lappend tpl [list via $via [$box getWireShapeType]]
      } else {
        set layer [$box getTechLayer]
        if {[$layer getName] ne "M3"} { continue }
        lappend tpl [list box $layer [$box getWireShapeType] \
          [expr {[$box xMin] - $cx}] [expr {[$box yMin] - $by}] \
          [expr {[$box xMax] - $cx}] [expr {[$box yMax] - $by}]]
      }
    }
  }
  if {[llength $tpl] < 4} { error "rail_vias: incomplete via stack at $cx $best" }
  return $tpl
}

# Boxes, by layer, that the stack and the strap's extension would draw
proc rail_vias_boxes {tpl cx cy strap end} {
  lassign $strap sx0 sy0 sx1 sy1
  set boxes {}
  foreach t $tpl {
    if {[lindex $t 0] eq "via"} {
      foreach b [[lindex $t 1] getBoxes] {
        set l [[$b getTechLayer] getName]
        if {$l ni {M2 M3 M4 M5}} { continue }
        lappend boxes [list $l [expr {$cx + [$b xMin]}] [expr {$cy + [$b yMin]}] \
                                [expr {$cx + [$b xMax]}] [expr {$cy + [$b yMax]}]]
      }
    } else {
      lassign $t - layer - x0 y0 x1 y1
      lappend boxes [list [$layer getName] [expr {$cx + $x0}] [expr {$cy + $y0}] \
                                            [expr {$cx + $x1}] [expr {$cy + $y1}]]
    }
  }
  # The strap runs on to the far edge of the stack's M5 pad
  set top 0
  set bottom 0
  foreach b $boxes {
    if {[lindex $b 0] eq "M5"} {
      set top [expr {max($top, [lindex $b 4])}]
      set bottom [expr {$bottom == 0 ? [lindex $b 2] : min($bottom, [lindex $b 2])}]
    }
  }
  if {$end eq "top"} {
    lappend boxes [list M5 $sx0 $sy1 $sx1 $top]
  } else {
    lappend boxes [list M5 $sx0 $bottom $sx1 $sy0]
  }
  return $boxes
}

# For each candidate, given as a list of boxes, the signal nets on M3 to M5
# that come within clear of one of its boxes, in one pass over every wire
proc rail_vias_blocked {candidates clear} {
  set bin [rail_vias_dbu 5]
  set areas [dict create]
  set hits [lrepeat [llength $candidates] {}]
  set k 0
  foreach boxes $candidates {
    foreach b $boxes {
      lassign $b l x0 y0 x1 y1
      if {$l ni {M3 M4 M5}} { continue }
      set a [list $k $l [expr {$x0 - $clear}] [expr {$y0 - $clear}] \
                        [expr {$x1 + $clear}] [expr {$y1 + $clear}]]
      for {set i [expr {($x0 - $clear) / $bin}]} {$i <= ($x1 + $clear) / $bin} {incr i} {
        for {set j [expr {($y0 - $clear) / $bin}]} {$j <= ($y1 + $clear) / $bin} {incr j} {
          dict lappend areas $i,$j $a
        }
      }
    }
    incr k
  }
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    $itr begin $wire
    while {[$itr getNextPath $path]} {
     while {[$itr getNextShape $pshape]} {
      set shape [$pshape cget -shape]
      set sx0 [$shape xMin]; set sy0 [$shape yMin]
      set sx1 [$shape xMax]; set sy1 [$shape yMax]
      set near {}
      for {set i [expr {$sx0 / $bin}]} {$i <= $sx1 / $bin} {incr i} {
        for {set j [expr {$sy0 / $bin}]} {$j <= $sy1 / $bin} {incr j} {
          if {[dict exists $areas $i,$j]} { lappend near {*}[dict get $areas $i,$j] }
        }
      }
      if {$near eq {}} { continue }
      # A via counts on both its metals, over the bounding box of both
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      foreach a $near {
        lassign $a k l x0 y0 x1 y1
        if {$l ni $layers} { continue }
        if {$sx1 > $x0 && $sx0 < $x1 && $sy1 > $y0 && $sy0 < $y1} {
          lset hits $k [lsort -unique [concat [lindex $hits $k] [list $net]]]
        }
      }
     }
    }
  }
  return $hits
}

proc rail_vias_add {} {
  global rail_vias_clear
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set clear [rail_vias_dbu $rail_vias_clear]
  set found [rail_vias_find]
  set candidates {}
  set tpls {}
  foreach f $found {
    lassign $f name strap cy end
    lassign $strap sx0 sy0 sx1 sy1
    set cx [expr {($sx0 + $sx1) / 2}]
    set tpl [rail_vias_template [$block findNet $name] $cx $cy]
    lappend tpls $tpl
    lappend candidates [rail_vias_boxes $tpl $cx $cy $strap $end]
  }
  set hits [rail_vias_blocked $candidates $clear]
  set open {}
  foreach f $found tpl $tpls boxes $candidates h $hits {
    lassign $f name strap cy end
    lassign $strap sx0 sy0 sx1 sy1
    set cx [expr {($sx0 + $sx1) / 2}]
    set net [$block findNet $name]
    set sw [odb::dbSWire_create $net ROUTED]
    foreach t $tpl {
      if {[lindex $t 0] eq "via"} {
        odb::dbSBox_create $sw [lindex $t 1] $cx $cy [lindex $t 2]
      } else {
        lassign $t - layer shape x0 y0 x1 y1
        odb::dbSBox_create $sw $layer [expr {$cx + $x0}] [expr {$cy + $y0}] \
          [expr {$cx + $x1}] [expr {$cy + $y1}] $shape
      }
    }
    lassign [lindex $boxes end] - x0 y0 x1 y1
    odb::dbSBox_create $sw [[ord::get_db_tech] findLayer M5] $x0 $y0 $x1 $y1 STRIPE
    set names [lmap n $h {$n getName}]
    puts "rail_vias: stack on $name at x = [expr {$cx / double($dbu)}], y = [expr {$cy / double($dbu)}] um;\
 nets to route anew: [expr {[llength $h] ? [join $names {, }] : {none}}]"
    lappend open {*}$h
  }
  set open [lsort -unique $open]
  foreach net $open {
    odb::dbWire_destroy [$net getWire]
  }
  puts "rail_vias: [llength $found] stacks added, the wires of [llength $open] nets destroyed"
  return $open
}
