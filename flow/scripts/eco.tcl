# ==============================================================================
# eco.tcl
# Repair on the routed database with its extracted parasitics, ahead of a new
# route of every net from its guide
# ==============================================================================

# One round: the detailed route's own parasitics (eco_extract.tcl), the fill
# taken out, buffers on the clock multiplexer's long inputs, slew and
# capacitance repair, bounded setup and hold repair, legalisation of the new
# and resized cells only, the wires of every touched net destroyed, an
# incremental global route and the fill put back where it still fits; the
# detailed router then routes every net from its guide in a session of its
# own (eco_route.tcl), since in one session with the timer and the
# parasitics the router reached 28.7 GB and was stopped by the kernel.
#
# The repair times every net that it adds or changes without wires (the
# extracted parasitics stay on the old nets, EST-0027), so its own figures
# are better than those of the route that follows: in R27 it ended at
# -39.1 ps at SS, and the final extraction gave -141.1 ps, on a gate copy
# (clone48412) whose new net it had timed without its wire.
source flow/scripts/load.tcl
load_corner_stage 5_2_route
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_thread_count $::env(THREADS)
file mkdir $build_dir/reports
set report $build_dir/reports/5_3_eco.rpt
close [open $report w]

# Every net keeps its extracted parasitics. Nets that the repair adds or
# changes have none until the final extraction: with a placement estimate
# made ahead of the SPEF, repair_design stopped on EST-0104 (inconsistent
# parasitics state).
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/5_2_route.spef
}
read_flow_sdc

# Violators of the slew, capacitance and fanout limits, counted from the
# timer's report (each section's VIOLATED lines)
proc report_electrical {title} {
  global build_dir report
  set file $build_dir/reports/5_3_eco_electrical_$title.rpt
  tee -quiet -file $file {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set counts {slew 0 capacitance 0 fanout 0}
  set section ""
  set stream [open $file]
  foreach text [split [read $stream] \n] {
    switch -regexp -- $text {
      {^max slew} {set section slew}
      {^max capacitance} {set section capacitance}
      {^max fanout} {set section fanout}
      {VIOLATED} {
        if {$section eq ""} {
          error "eco: violator outside a section in $file: $text"
        }
        dict incr counts $section
      }
    }
  }
  close $stream
  set line [format "%-24s slew %d  capacitance %d  fanout %d" $title \
    [dict get $counts slew] [dict get $counts capacitance] [dict get $counts fanout]]
  puts $line
  set stream [open $report a]
  puts $stream $line
  close $stream
}

report_corner_slack routed $report
report_electrical routed

# ------------------------------------------------------------------------------
# State before the repair
# ------------------------------------------------------------------------------

# Each instance's master, place and nets, so that the cells and nets that the
# repair touched can be told afterwards; and the fill, which is taken out for
# the repair and put back where it still fits.
set before {}
set fills  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    lappend fills [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [$net getName]
    }
  }
  dict set before [$inst getName] [list [$master getName] {*}[$inst getLocation] \
                                        [$inst getPlacementStatus] $nets]
}
puts "eco: [dict size $before] cells and [llength $fills] fill cells before the repair"
remove_fillers
global_route -start_incremental

# ------------------------------------------------------------------------------
# Clock multiplexer inputs
# ------------------------------------------------------------------------------

# The clock multiplexer's select gate was placed on the west edge, but had
# moved to the root of the tree, near the middle of the die, by the routed
# database, while the scan clock and the select signals
# come from the west edge: in R19 its inputs had slews of 600 to 743 ps
# against the limit of 320. The resizer does not buffer the scan clock, so
# each input of the gate whose driver is farther than one buffer spacing
# gets a chain of buffers along the straight line from the driver.
set chain_index 0
proc driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] - x y
      return [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return {}
}

proc chain_input {iterm cell spacing} {
  global chain_index block dbu
  set net  [$iterm getNet]
  set from [driver_xy $net]
  if {$from eq ""} {
    return 0
  }
  lassign $from fx fy
  lassign [$iterm getAvgXY] - tx ty
  set length [expr {(abs($tx - $fx) + abs($ty - $fy)) / double($dbu)}]
  set count  [expr {int($length / $spacing)}]
  if {$count < 1} {
    return 0
  }
  set master [[ord::get_db] findMaster $cell]
  $iterm disconnect
  set current $net
  for {set i 1} {$i <= $count} {incr i} {
    set f      [expr {double($i) / ($count + 1)}]
    set buffer [odb::dbInst_create $block $master eco_chain_$chain_index]
    set output [odb::dbNet_create $block eco_chain_net_$chain_index]
    $output setSigType [$net getSigType]
    [$buffer findITerm A] connect $current
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {round($fx + $f * ($tx - $fx))}] [expr {round($fy + $f * ($ty - $fy))}]
    $buffer setPlacementStatus PLACED
    set current $output
    incr chain_index
  }
  $iterm connect $current
  return $count
}

set chained 0
set mux [$block findInst u_clock_mux.u_clock_select]
if {$mux eq "NULL"} {
  error "eco: the clock multiplexer's select gate u_clock_mux.u_clock_select is missing"
}
# The core clock's input is a clock net, which the tree builder buffered.
foreach iterm [$mux getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "CLOCK"} {
    incr chained [chain_input $iterm BUFx4f_ASAP7_75t_SL 60.0]
  }
}
puts "eco: $chained buffers on the clock multiplexer's inputs"

# ------------------------------------------------------------------------------
# Output port buffers
# ------------------------------------------------------------------------------

# The scan chains are stitched after global placement, so the last flop of
# each chain drives its scan_out port directly, which signoff's port check
# fails (R19: 14 ports that meet logic with no buffer between). Each output
# port whose driver is neither a buffer nor a tie cell gets one beside its
# pin.
set port_buffers 0
set port_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [string match {[BT][UI][FE]*} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set box    [$bterm getBBox]
  set buffer [odb::dbInst_create $block $port_master eco_port_$port_buffers]
  set output [odb::dbNet_create $block eco_port_net_$port_buffers]
  $bterm disconnect
  $bterm connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
puts "eco: $port_buffers output ports buffered"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# ECO_SETUP=0 leaves out the first slew repair and the setup repair, for a
# last round on a database whose setup repair is done (make eco-round): the
# slew repair with its margin and the hold repair then run alone, so that
# few nets change.
set setup_round [expr {![info exists ::env(ECO_SETUP)] || $::env(ECO_SETUP) ne "0"}]
if {$setup_round} {
  repair_design -verbose
  report_corner_slack design $report
  report_electrical design

  # Setup repair is bounded as after the tree (cts_repair.tcl): the clock-gate
  # enables gain a fraction of a picosecond an iteration.
  set setup_iterations 300
  if {[info exists ::env(ECO_SETUP_ITERATIONS)]} {
    set setup_iterations $::env(ECO_SETUP_ITERATIONS)
  }
  repair_timing -setup -repair_tns 10 -max_iterations $setup_iterations -verbose
  report_corner_slack setup $report
}

# The setup repair's moves leave slew misses behind it (R22: 84 pins above
# the limit at SS in signoff, after the repair on the global route had run
# repair_design ahead of its setup and hold repair), so the slew repair runs
# again before the hold repair, whose delay cells drive short nets. It keeps
# a margin of 5% of the limit, because the route of every net afterwards
# moves wires (R25: 23 scan-enable pins of clock gates up to 4.8 ps above the
# limit at SS in signoff).
repair_design -slew_margin 5 -verbose
report_corner_slack redesign $report
report_electrical redesign

# repair_timing -hold does not stop at -max_iterations (R19's repair after
# the global route added 858 buffers on one endpoint), so the hold repair is
# bounded by its buffer count instead. Its margin covers the typical corner,
# which the flow does not load (R22: -1.1 ps at TT in signoff, -11.0 ps at
# FF), and the wires of its own buffers, which have no parasitics until the
# final extraction.
set hold_margin 8
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
# The hold repair may add up to 1% of the instances in buffers (R23: 855).
set hold_buffers 1
if {[info exists ::env(ECO_HOLD_BUFFER_PERCENT)]} {
  set hold_buffers $::env(ECO_HOLD_BUFFER_PERCENT)
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffers -verbose
report_corner_slack hold $report
report_electrical hold

# ------------------------------------------------------------------------------
# Legalisation of the new and resized cells only
# ------------------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    continue
  }
  lassign [dict get $before $name] master x y status
  if {[$inst isPlaced] && ![$inst isFixed] && [[$inst getMaster] getName] eq $master} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst $status
  }
}
detailed_placement
foreach {inst status} $locked {
  $inst setPlacementStatus $status
}

# ------------------------------------------------------------------------------
# Touched cells and nets
# ------------------------------------------------------------------------------

# A cell is touched when it is new, has moved or has another footprint; a
# change of threshold flavour alone keeps the footprint and the pins, so its
# wires stay. A net is touched when it has a touched cell or a pin that
# changed nets.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}
set dirty  {}
set added 0
set moved 0
set resized 0
set swapped 0
set touched_rows {}
foreach inst [$block getInsts] {
  set name     [$inst getName]
  set master   [[$inst getMaster] getName]
  set old_nets {}
  set nets     {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [$net getName]
    }
  }
  set touched 0
  if {![dict exists $before $name]} {
    incr added
    set touched 1
  } else {
    lassign [dict get $before $name] old_master x y status old_nets
    if {[list $x $y] ne [$inst getLocation]} {
      incr moved
      set touched 1
    } elseif {[footprint $old_master] ne [footprint $master]} {
      incr resized
      set touched 1
    } elseif {$old_master ne $master} {
      incr swapped
    }
    if {!$touched && $old_nets ne $nets} {
      foreach {pin old} $old_nets {
        dict set dirty $old 1
      }
      foreach {pin new} $nets {
        dict set dirty $new 1
      }
    }
  }
  if {$touched} {
    foreach {pin net} $nets {
      dict set dirty $net 1
    }
    foreach {pin old} $old_nets {
      dict set dirty $old 1
    }
    set box [$inst getBBox]
    dict lappend touched_rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
# The detailed router stopped on a pin without an access point (DRT-1231,
# g_lane[1].u_lane.walk_view[143]/SE) on a net that the repair had not
# touched, beside a touched cell. So the nets of every cell within two sites
# of a touched cell in its row are routed again too.
set site   [[lindex [$block getRows] 0] getSite]
set reach  [expr {2 * [$site getWidth]}]
set rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set neighbours 0
dict for {y spans} $touched_rows {
  if {![dict exists $rows $y]} {
    continue
  }
  foreach span $spans {
    lassign $span lo hi
    foreach entry [dict get $rows $y] {
      lassign $entry xlo xhi inst
      if {$xlo <= $hi + $reach && $xhi >= $lo - $reach} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $dirty [$net getName]]} {
            dict set dirty [$net getName] 1
            incr neighbours
          }
        }
      }
    }
  }
}
puts "eco: $neighbours nets of neighbouring cells added"

set destroyed 0
dict for {name -} $dirty {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
set line "eco: $added cells added, $moved moved, $resized resized, $swapped threshold swaps; [dict size $dirty] nets touched, $destroyed wires destroyed"
puts $line
set stream [open $report a]
puts $stream $line
close $stream

global_route -end_incremental -congestion_report_file $build_dir/reports/5_3_congestion.rpt -allow_congestion

# ------------------------------------------------------------------------------
# Fill back where it still fits
# ------------------------------------------------------------------------------

# The router's wires were laid around the decap cells' M1, so each one goes
# back to its old place unless a touched cell now covers it; final.tcl closes
# the gaps with plain fillers.
set restored 0
foreach fill $fills {
  lassign $fill name master x y orient
  set m [[ord::get_db] findMaster $master]
  set x_end [expr {$x + [$m getWidth]}]
  set free 1
  if {[dict exists $touched_rows $y]} {
    foreach span [dict get $touched_rows $y] {
      lassign $span lo hi
      if {$lo < $x_end && $hi > $x} {
        set free 0
        break
      }
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block $m $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
}
global_connect
check_placement -verbose
puts "eco: $restored of [llength $fills] fill cells put back"

report_design_area
save_stage 5_3_eco
