# ==============================================================================
# check_floorplan.tcl
# Placed design against the floorplan and scan targets
# ==============================================================================

source flow/scripts/load.tcl

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_3_place"}]
set placed_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/$stage.odb"}]
set floorplan_db [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) \
                          : "$build_dir/2_2_floorplan.odb"}]

set utilization_target    52.0
set utilization_tolerance 1.0
set aspect_target         4.0
set aspect_tolerance      0.005
set halo                  2.0
set book_clearance        16.0
set chain_count           16
set top_layer             M7

set failures 0
proc item {ok name detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-24s %s" $name $detail]
  } else {
    puts [format "FAIL  %-24s %s" $name $detail]
    incr failures
  }
}

foreach path [list $placed_db $floorplan_db] {
  if {![file exists $path]} {
    puts "FAIL  no database $path"
    exit 1
  }
}
read_db $placed_db
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
set core [$block getCoreArea]
set die  [$block getDieArea]

# ------------------------------------------------------------------------------
# Outline and starting utilization
# ------------------------------------------------------------------------------

set aspect [expr {[$die dx] / double([$die dy])}]
item [expr {abs($aspect - $aspect_target) <= $aspect_tolerance * $aspect_target}] outline \
  [format "%.2f x %.2f um, %.3f:1, long axis east-west" [um [$die dx]] [um [$die dy]] $aspect]

# Starting utilization is taken from the floorplan before taps, repair or
# buffering, as standard cells and macros over the core.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $floorplan_db
set start_block [[$start_db getChip] getBlock]
set used 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set start_core [$start_block getCoreArea]
set start_utilization [expr {100.0 * $used / (double([$start_core dx]) * [$start_core dy])}]
item [expr {abs($start_utilization - $utilization_target) <= $utilization_tolerance}] \
  start_utilization [format "%.2f%% (target %.0f%% +- %.1f)" $start_utilization \
  $utilization_target $utilization_tolerance]

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight]}]
}
puts [format "INFO  %-24s %.2f%% with taps and buffers" placed_utilization \
  [expr {100.0 * $placed_area / (double([$core dx]) * [$core dy])}]]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Expected edge and pin side by role
set roles {
  {^g_lane\[\d\]\.u_lane\.u_def_ram\.u_macro$}      fakeram_256x64   north east
  {^g_lane\[\d\]\.u_lane\.u_book_ram\.u_macro$}     fakeram7_256x256 south east
  {^g_lane\[\d\]\.u_lane\.u_leg_ram\.u_macro$}      fakeram7_64x256  north west
  {^u_walker\.g_bank\[[01]\]\.u_fanout_ram\.u_macro$} fakeram_256x64 north any
  {^u_walker\.g_bank\[[23]\]\.u_fanout_ram\.u_macro$} fakeram_256x64 south any
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
item [expr {[llength $macros] == 22}] macro_count "[llength $macros] macros"

proc pin_side {inst} {
  switch [$inst getOrient] {
    R0 - MX { return west }
    MY - R180 { return east }
    default { return rotated }
  }
}

proc signal_pins {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}

foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set edge [expr {[$box yMax] == [$core yMax] ? "north" : ([$box yMin] == [$core yMin] ? "south" : "none")}]
  set side [pin_side $inst]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]
                    && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
  set ok [expr {$inside && [$inst getPlacementStatus] in {FIRM LOCKED COVER} && $side ne "rotated"}]
  set expected "no role"
  foreach {pattern role_master role_edge role_side} $roles {
    if {[regexp $pattern $name]} {
      set expected "$role_master $role_edge pins $role_side"
      set ok [expr {$ok && $master eq $role_master && $edge eq $role_edge
                    && ($role_side eq "any" || $side eq $role_side)}]
    }
  }
  if {$expected eq "no role"} {
    set ok 0
  }
  item $ok macro [format "%-44s %-16s %-5s pins %-4s %s (expected %s)" $name $master $edge $side \
    [$inst getPlacementStatus] $expected]
}

# Pairwise overlap, and the book rule
set overlaps 0
set clearances {}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      incr overlaps
    }
  }
}
item [expr {$overlaps == 0}] macro_overlap "$overlaps overlapping pairs"

set closest 1e9
foreach book $macros {
  if {[[$book getMaster] getName] ne "fakeram7_256x256"} {
    continue
  }
  foreach north $macros {
    set a [$book getBBox]
    set b [$north getBBox]
    if {[$b yMax] != [$core yMax]} {
      continue
    }
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]} {
      set closest [expr {min($closest, [um [expr {[$b yMin] - [$a yMax]}]])}]
    }
  }
}
item [expr {$closest >= $book_clearance}] book_clearance \
  [format "%.2f um below the nearest north macro that overlaps a book in x (at least %.0f)" \
  $closest $book_clearance]

# ------------------------------------------------------------------------------
# Channels and keep-outs
# ------------------------------------------------------------------------------

# A pin edge faces a channel of 20 um for 500 pins or more, else 10 um. No
# macro and no other channel may lie in it.
set channels {}
foreach inst $macros {
  set box [$inst getBBox]
  set depth [expr {round(([signal_pins [$inst getMaster]] >= 500 ? 20.0 : 10.0) * $dbu)}]
  if {[pin_side $inst] eq "east"} {
    set channel [list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]]
  } else {
    set channel [list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]]
  }
  lappend channels [list $inst $channel]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

foreach entry $channels {
  lassign $entry inst channel
  lassign $channel x0 y0 x1 y1
  set problems {}
  if {$x0 < [$core xMin] || $x1 > [$core xMax]} {
    lappend problems "leaves the core"
  }
  foreach other $macros {
    set box [$other getBBox]
    if {[overlap $channel [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
      lappend problems "holds [string map {\\ {}} [$other getName]]"
    }
  }
  foreach other $channels {
    lassign $other other_inst other_channel
    if {$other_inst ne $inst && [overlap $channel $other_channel]} {
      lappend problems "shared with [string map {\\ {}} [$other_inst getName]]"
    }
  }
  item [expr {![llength $problems]}] channel [format "%-44s %.1f um %s" \
    [string map {\\ {}} [$inst getName]] [um [expr {$x1 - $x0}]] [join $problems ", "]]
}

# No row, and once cells are legal no cell, within the halo of a macro
set margin [expr {round(($halo - 0.01) * $dbu)}]
proc near_macro {box} {
  global macros margin
  foreach macro $macros {
    set bound [$macro getBBox]
    if {[overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
          [list [expr {[$bound xMin] - $margin}] [expr {[$bound yMin] - $margin}] \
                [expr {[$bound xMax] + $margin}] [expr {[$bound yMax] + $margin}]]]} {
      return 1
    }
  }
  return 0
}

set crowded 0
foreach row [$block getRows] {
  incr crowded [near_macro [$row getBBox]]
}
item [expr {$crowded == 0}] macro_keepout "$crowded rows within $halo um of a macro"

if {![string match {3_[12]_*} $stage]} {
  set crowded 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      incr crowded [near_macro [$inst getBBox]]
    }
  }
  item [expr {$crowded == 0}] macro_halo "$crowded cells within $halo um of a macro"
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# The hub lies between lane 2's leg copy and lane 3's definition memory.
set hub_west [$core xMin]
set hub_east [$core xMax]
foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  if {$name eq "g_lane\[2\].u_lane.u_leg_ram.u_macro"} {
    set hub_west [[$inst getBBox] xMax]
  }
  if {$name eq "g_lane\[3\].u_lane.u_def_ram.u_macro"} {
    set hub_east [[$inst getBBox] xMin]
  }
}

set misplaced {north 0 south 0 west 0}
set counts {north 0 south 0 west 0}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob $name {
    leg_*   { set edge north }
    strat_* { set edge south }
    default { set edge west }
  }
  dict incr counts $edge
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    dict incr misplaced $edge
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  switch $edge {
    north { set ok [expr {[$box yMax] == [$die yMax] && [$box xMin] >= $hub_west && [$box xMax] <= $hub_east}] }
    south { set ok [expr {[$box yMin] == [$die yMin] && [$box xMin] >= $hub_west && [$box xMax] <= $hub_east}] }
    west  { set ok [expr {[$box xMin] == [$die xMin]}] }
  }
  if {!$ok} {
    dict incr misplaced $edge
  }
}
foreach edge {north south west} {
  set where [expr {$edge eq "west" ? "on the west edge" : "on the $edge edge over the hub"}]
  item [expr {[dict get $misplaced $edge] == 0}] pins_$edge \
    [format "%d of %d pins %s" [expr {[dict get $counts $edge] - [dict get $misplaced $edge]}] \
    [dict get $counts $edge] $where]
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# A test enable counts as on scan_en when buffers alone lie between it and
# the port. The kit's hold cells (HB*) are buffers too.
proc from_scan_enable {net} {
  global enable_source
  set start $net
  while {![info exists enable_source($net)]} {
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] scan_en] >= 0} {
      set enable_source($net) 1
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      set enable_source($net) 0
      break
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      set enable_source($start) 0
      return 0
    }
  }
  set enable_source($start) $enable_source($net)
  return $enable_source($net)
}

set flops {}
set wrong_enable 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend flops $inst
  } elseif {[string match DFF* $master]} {
    item 0 scan_replaced "[string map {\\ {}} [$inst getName]] is a $master"
  }
  if {[string match SDFH* $master] || [string match ICG* $master]} {
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || ![from_scan_enable $net]} {
      incr wrong_enable
    }
  }
}
item [expr {$wrong_enable == 0}] test_enable "$wrong_enable scan flops or clock gates off scan_en"

# Each chain is traced from scan_in through SI and QN to scan_out, across any
# buffers or hold cells that repair put on the way.
proc reached {net} {
  set nets [list $net]
  set loads {}
  set ports {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend ports {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $loads $ports]
}

set visited [dict create]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    item 0 chain_$chain "no scan_in port or no net"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set ended 0
  while {$net ne "NULL"} {
    lassign [reached $net] loads ports
    if {"scan_out\[$chain\]" in $ports} {
      set ended 1
    }
    set next ""
    foreach iterm $loads {
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "" || [dict exists $visited [$next getId]]} {
      break
    }
    dict set visited [$next getId] $chain
    incr length
    set ended 0
    set net [[$next findITerm QN] getNet]
  }
  lappend lengths $length
  item $ended chain_$chain "$length flops, [expr {$ended ? "ends" : "does not end"}] at scan_out\[$chain\]"
}
set unchained [expr {[llength $flops] - [dict size $visited]}]
item [expr {$unchained == 0}] chain_coverage "[dict size $visited] of [llength $flops] scan flops in chains"
if {[llength $lengths]} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  item [expr {[llength $lengths] == $chain_count && $spread <= 1}] chain_balance \
    "[llength $lengths] chains, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
}

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
item [expr {[lindex $routing_layers end] eq $top_layer}] technology_layers \
  "routing layers [join $routing_layers { }]"

lassign [split $signal_layers -] lowest highest
item [expr {$lowest eq "M2" && $highest eq $top_layer}] signal_layers "flow routes signals on $signal_layers"
lassign [split $clock_layers -] lowest highest
item [expr {$highest eq $top_layer}] clock_layers "flow routes clocks on $clock_layers"

set high_shapes 0
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
item [expr {$high_shapes == 0}] shapes_above_M7 "$high_shapes supply or pin shapes above $top_layer"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
  puts "check_floorplan: FAIL ($failures items, $placed_db)"
  exit 1
}
puts "check_floorplan: PASS ($placed_db)"
