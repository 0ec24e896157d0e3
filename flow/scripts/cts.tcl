# ==============================================================================
# cts.tcl
# Clock tree, SRAM clocks and branch balance
# ==============================================================================

source flow/scripts/load.tcl
source flow/scripts/clock_wires.tcl
load_corner_stage 3_4_repair
read_sdc $flow_sdc
file mkdir $build_dir/reports
set report $build_dir/reports/4_cts.rpt

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set clock_buffer BUFx12_ASAP7_75t_SL

# ------------------------------------------------------------------------------
# Clock gates split by placement
# ------------------------------------------------------------------------------

# CLOCK_GATE_SINKS=0 leaves the gates as synthesis gave them, and the tree
# builder then builds below them too.
source flow/scripts/clock_gates.tcl
set clock_gate_sinks 24
if {[info exists ::env(CLOCK_GATE_SINKS)]} {
  set clock_gate_sinks $::env(CLOCK_GATE_SINKS)
}
set tree_nets {}
if {$clock_gate_sinks > 0} {
  set tree_nets [split_clock_gates $clock_gate_sinks 50 ICGx4_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL 16 30]
  global_connect
  detailed_placement
}

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The tree builder puts SRAMs on a macro tree of their own, which clocked them
# well ahead of the registers. Their clock pins are taken off the net for the
# build and hung on the register tree afterwards.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set cell [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set lib_pin [lindex [get_lib_pins -quiet $cell/[[$iterm getMTerm] getName]] 0]
    if {$lib_pin ne "" && [get_property $lib_pin is_clock]} {
      lappend memory_clocks [list $iterm $net]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $memory_clocks] SRAM clock pins taken off the tree"

# ------------------------------------------------------------------------------
# Clock multiplexer
# ------------------------------------------------------------------------------

# The clock multiplexer stands at the west edge beside the clock ports. In
# R19 its select gate left the tree stage 345 um east of there, so that its
# select input broke the slew limit (737 ps at SS). Its cells are held FIRM
# from here on, which no later placement moves.
set mux_cells 0
foreach inst [$block getInsts] {
  if {[string match u_clock_mux.* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr mux_cells
  }
}
if {[$block findInst u_clock_mux.u_clock_select] eq "NULL"} {
  error "cts: the clock multiplexer's select gate u_clock_mux.u_clock_select is missing"
}
puts "cts: $mux_cells clock multiplexer cells held FIRM"

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

# With the gates split, only their clock net gets a tree.
set tree_args {}
if {[llength $tree_nets]} {
  set tree_args [list -clk_nets $tree_nets]
}
clock_tree_synthesis \
  -root_buf $clock_buffer \
  -buf_list $clock_buffer \
  -sink_clustering_enable \
  -repair_clock_nets \
  {*}$tree_args

# ------------------------------------------------------------------------------
# SRAM clocks on the register tree
# ------------------------------------------------------------------------------

# Each SRAM gets a buffer of its own beside its clock pin, fed from one level
# above the nearest leaf buffer of its former clock net. The SRAM then comes
# out ahead of the registers of that leaf, and the branch balance below delays
# it to the target like any early leaf. Hung at the leaf's own level, the
# latest SRAM ended 49 ps after the registers' mean, since the balance only
# adds delay. The dummy loads that
# the tree builder adds for balance drive nothing and are passed over.
proc leaf_buffers {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } else {
        incr sinks
      }
    }
    set driver [$net getFirstOutput]
    if {$sinks && $driver ne "NULL" && $net ne $root} {
      lappend leaves [$driver getInst]
    }
  }
  return $leaves
}

set master [$db findMaster $clock_buffer]
set index 0
foreach entry $memory_clocks {
  lassign $entry iterm root
  set macro [$iterm getInst]
  lassign [$iterm getAvgXY] - pin_x pin_y
  set box [$macro getBBox]
  set outside [expr {round(4.0 * $dbu)}]
  set x [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - $outside : [$box xMax] + $outside}]

  set nearest ""
  set best 1e18
  foreach leaf [leaf_buffers $root] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  if {$nearest eq ""} {
    error "no leaf buffer on [$root getName] for [$macro getName]"
  }

  set buffer [odb::dbInst_create $block $master "clkbuf_sram_$index"]
  set net [odb::dbNet_create $block "clknet_sram_$index"]
  $net setSigType CLOCK
  set feed [[$nearest findITerm A] getNet]
  set upper [$feed getFirstOutput]
  if {$upper ne "NULL" && [string match BUF* [[[$upper getInst] getMaster] getName]]} {
    set feed [[[$upper getInst] findITerm A] getNet]
  }
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  incr index
}
global_connect

# ------------------------------------------------------------------------------
# Propagated clocks
# ------------------------------------------------------------------------------

detailed_placement
estimate_parasitics -placement
read_flow_sdc

# ------------------------------------------------------------------------------
# Branch balance
# ------------------------------------------------------------------------------

# The tree builder balances the gated branches against the free ones only
# coarsely, so leaves of one clock differed by 240 ps at SS. Every early
# branch is delayed by a chain of buffers ahead of its root, until its mean
# arrival nears the target. A clock gate whose branch is early as a whole is
# delayed ahead of its clock pin, so that its enable check moves with its
# registers. Delays are judged at SS, where they are largest.
set delay_buffer BUFx12_ASAP7_75t_SL
set buffer_delay 20.0
set balance_quantile 0.85

# Clock sinks by the cell that drives them, and the clock gate above it
proc sink_groups {} {
  # The arrivals are read off the timing graph, which the report brings up
  # to date.
  report_wns -digits 1
  set block [ord::get_db_block]
  set groups {}
  set pins [all_registers -clock_pins]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          lappend pins [sta_pin [$inst getName] [[$iterm getMTerm] getName]]
        }
      }
    }
  }
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set arrival [slow_clock_arrival $pin]
    set net [$iterm getNet]
    if {$arrival eq "" || $net eq "NULL"} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    set gate ""
    set upper $driver
    while {$upper ne "NULL"} {
      set master [[$upper getMaster] getName]
      if {[string match ICG* $master]} {
        set gate [$upper getName]
        break
      }
      if {![string match BUF* $master]} {
        break
      }
      set input [[$upper findITerm A] getNet]
      set upper [expr {$input eq "NULL" || [$input getFirstOutput] eq "NULL" ? "NULL" : [[$input getFirstOutput] getInst]}]
    }
    dict lappend groups [list [$driver getName] $gate] $arrival
  }
  return $groups
}

# Names with bus brackets match themselves as patterns once unescaped
proc sta_pin {inst_name pin_name} {
  set pins [get_pins -quiet "[string map {\\ {}} $inst_name]/$pin_name"]
  if {[llength $pins] != 1} {
    error "cts: no single pin $inst_name/$pin_name"
  }
  return $pins
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc quantile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

# Chain of delay buffers ahead of one input pin, placed at the pin's cell.
# The database is edited directly, because insert_buffer updates the timing
# after every buffer and took most of an hour for the leaves.
proc delay_ahead {inst_name pin_name count} {
  global delay_buffer balance_index
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $delay_buffer]
  set inst   [$block findInst $inst_name]
  set iterm  [$inst findITerm $pin_name]
  lassign [$inst getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set net    [$iterm getNet]
    set buffer [odb::dbInst_create $block $master clkbal_$balance_index]
    set output [odb::dbNet_create $block clkbal_net_$balance_index]
    $output setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr balance_index
  }
}

set balance_index 0
foreach pass {gates leaves} {
  set groups [sink_groups]
  set leaf_means {}
  dict for {key arrivals} $groups {
    dict set leaf_means $key [mean $arrivals]
  }
  set target [quantile [dict values $leaf_means] $balance_quantile]

  set moves {}
  if {$pass eq "gates"} {
    # A gate moves by the deficit of the mean of its leaves, since every
    # buffer below it would also widen the lead of its clock pin over its
    # registers.
    set branches {}
    dict for {key value} $leaf_means {
      lassign $key driver gate
      if {$gate ne ""} {
        dict lappend branches $gate $value
      }
    }
    dict for {gate values} $branches {
      lappend moves [list $gate CLK [expr {int(($target - [mean $values]) / $buffer_delay + 0.5)}]]
    }
  } else {
    dict for {key value} $leaf_means {
      lassign $key driver gate
      set master [[[[ord::get_db_block] findInst $driver] getMaster] getName]
      if {![string match ICG* $master] && ![string match BUF* $master]} {
        continue
      }
      set pin [expr {[string match ICG* $master] ? "CLK" : "A"}]
      lappend moves [list $driver $pin [expr {int(($target - $value) / $buffer_delay + 0.5)}]]
    }
  }

  set added 0
  foreach move $moves {
    lassign $move inst_name pin_name count
    if {$count > 0} {
      delay_ahead $inst_name $pin_name $count
      incr added $count
    }
  }
  puts [format "cts: balance %s, target %.1f ps at SS, %d delay buffers" $pass $target $added]
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement

close [open $report w]
foreach corner {ss ff} {
  tee -append -file $report [list report_clock_skew -scenes $corner -digits 1]
}
report_corner_slack tree $report

global_connect
save_stage 4_1_tree
