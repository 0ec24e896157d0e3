# ==============================================================================
# bad_layout.tcl
# Damaged copies of a database for the checks' self-test
# ==============================================================================

# BAD_KIND names the damage, BAD_IN the database it starts from and BAD_OUT
# the copy that is written:
#   grid       an M7 strap of VDD over half the die width
#   clock      one SRAM clock pin moved onto the root of the tree
#   floorplan  one SRAM mirrored, so that its pins face away from the logic
#   chain      one scan flop taken out of its chain
#   rails      the via stacks to M5 of one VDD rail taken out over 20 um

set kind   $::env(BAD_KIND)
set input  $::env(BAD_IN)
set output $::env(BAD_OUT)

read_db $input
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]

proc first_macro {block} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      return $inst
    }
  }
  error "bad_layout: no macro"
}

switch $kind {
  rails {
    # The first rail, from the south, with two or more stacks in the window
    set dbu   [$block getDefUnits]
    set net   [$block findNet VDD]
    set x0    [expr {[$die xMin] + [$die dx] / 2}]
    set x1    [expr {$x0 + 20 * $dbu}]
    set boxes [dict create]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} { continue }
        set via [$box getBlockVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M2"} { continue }
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$cx >= $x0 && $cx <= $x1} {
          dict lappend boxes [expr {([$box yMin] + [$box yMax]) / 2}] $box
        }
      }
    }
    set taken 0
    foreach y [lsort -integer [dict keys $boxes]] {
      if {[llength [dict get $boxes $y]] >= 2} {
        foreach box [dict get $boxes $y] {
          odb::dbSBox_destroy $box
          incr taken
        }
        break
      }
    }
    if {$taken == 0} { error "bad_layout: no via stack to take out" }
    puts "bad_layout: $taken via stacks taken out"
  }

  grid {
    set net   [$block findNet VDD]
    set swire [odb::dbSWire_create $net ROUTED]
    set layer [$tech findLayer M7]
    odb::dbSBox_create $swire $layer [$die xMin] [$die yMin] \
      [expr {[$die xMin] + [$die dx] / 2}] [$die yMax] STRIPE
  }

  clock {
    # The SRAM's own buffer is bypassed, so its pin hangs on the net that
    # the clock multiplexer drives, ahead of every tree buffer.
    set macro [first_macro $block]
    set root ""
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [string match clknet_sram_* [$net getName]]} {
        set driver [[$net getFirstOutput] getInst]
        set root [[$driver findITerm A] getNet]
        while {[set upstream [$root getFirstOutput]] ne "NULL" &&
               [string match BUF* [[[$upstream getInst] getMaster] getName]]} {
          set root [[[$upstream getInst] findITerm A] getNet]
        }
        $iterm disconnect
        $iterm connect $root
        puts "bad_layout: [$macro getName] clock pin moved to [$root getName]"
        break
      }
    }
    if {$root eq ""} {
      error "bad_layout: no SRAM clock buffer in $input"
    }
  }

  floorplan {
    set macro [first_macro $block]
    set turned [dict get {R0 MY MY R0 MX R180 R180 MX} [$macro getOrient]]
    $macro setPlacementStatus PLACED
    $macro setOrient $turned
    $macro setPlacementStatus FIRM
    puts "bad_layout: [$macro getName] turned to $turned"
  }

  chain {
    foreach inst [$block getInsts] {
      if {[string match SDF* [[$inst getMaster] getName]]} {
        set iterm [$inst findITerm SI]
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          $iterm disconnect
          puts "bad_layout: [$inst getName] taken off [$net getName]"
          break
        }
      }
    }
  }

  default {
    error "bad_layout: unknown kind $kind"
  }
}

write_db $output
