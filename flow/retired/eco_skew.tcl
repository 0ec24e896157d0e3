# ==============================================================================
# eco_skew.tcl
# Useful skew on the routed database: the clock of a late endpoint's register
# or clock gate is delayed where the paths that it launches have room
# ==============================================================================

# Not part of the flow. It runs at commit 91d580c, where
# flow/scripts/eco.tcl sources it (from flow/scripts/eco_skew.tcl) once the
# route's parasitics and the flow SDC are read, with ECO_SKEW=1 only. Its one run (R24) judged the chains' delays with
# their wires unextracted, and after the route the delayed registers came up
# to 70 ps later than planned: the spread bound and hold at FF were missed.
# The setup misses that are left after the route are clock-gate enables and
# register inputs at the end of the lanes' frame logic and of the leg-best
# queue's read select (R22, R23), logic that the resizer no longer shortens.
# The registers behind those gates and those registers launch paths with
# hundreds of picoseconds to spare, so each such endpoint gets its clock pin
# delayed by a chain of the tree's delay buffer, placed at the pin, one
# buffer a round, while:
#   - its setup slack at SS is below the margin,
#   - every path that the delayed registers launch keeps the margin plus one
#     buffer's delay at SS,
#   - the delayed registers' late arrival stays within the tree's bound on the
#     spread of arrivals (specification, section 11.1) less a guard, at SS
#     and at FF, counted from the earliest register at the start,
#   - no delayed register is a port register (a link port's budget counts
#     from the mean arrival at the port registers).
# The hold misses that the later capture makes at FF (scan hops and short
# paths into the delayed registers, and the gate enables' own hold) are left
# to the hold repair that follows. Each step is logged and counted in the
# stage report.

set skew_buffer       BUFx12_ASAP7_75t_SL
set skew_margin       10.0
set skew_buffer_delay 20.0
set skew_spread       120.0
set skew_guard        10.0
set skew_rounds       6
if {[info exists ::env(ECO_SKEW_ROUNDS)] && $::env(ECO_SKEW_ROUNDS) ne ""} {
  set skew_rounds $::env(ECO_SKEW_ROUNDS)
}

# Late arrival of the rising clk_core edge at a pin in one corner, in ps, or
# empty
proc skew_clock_arrival {pin corner} {
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  set arrival ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ $corner \\S+ clk_core \\^ \\(clock prop\\)" [$path tag]]} {
      set arrival [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  return $arrival
}

proc skew_sta_pin {iterm} {
  set name "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  set pins [get_pins -quiet $name]
  if {[llength $pins] != 1} {
    error "eco_skew: no single pin $name"
  }
  return $pins
}

proc skew_is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$inst findITerm CLK] ne "NULL"
                && ![string match ICG* [$master getName]]}]
}

# The clock pins of the registers that a delay ahead of this clock pin moves
proc skew_registers {inst} {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    return [list $inst]
  }
  set registers {}
  set gclk [[$inst findITerm GCLK] getNet]
  if {$gclk eq "NULL"} {
    return {}
  }
  foreach iterm [$gclk getITerms] {
    if {[$iterm isInputSignal] && [skew_is_register [$iterm getInst]]} {
      lappend registers [$iterm getInst]
    }
  }
  return $registers
}

proc skew_on_port {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && [llength [$net getBTerms]] > 0} {
      return 1
    }
  }
  return 0
}

# Earliest register arrival at each corner, from which the spread counts
set skew_floor {}
foreach corner {ss ff} {
  dict set skew_floor $corner 1e9
}
set skew_register_count 0
foreach inst [$block getInsts] {
  if {![skew_is_register $inst]} {
    continue
  }
  set pin [skew_sta_pin [$inst findITerm CLK]]
  foreach corner {ss ff} {
    set arrival [skew_clock_arrival $pin $corner]
    if {$arrival ne "" && $arrival < [dict get $skew_floor $corner]} {
      dict set skew_floor $corner $arrival
    }
  }
  incr skew_register_count
}
foreach corner {ss ff} {
  if {[dict get $skew_floor $corner] >= 1e9} {
    error "eco_skew: no register arrival of clk_core at $corner"
  }
}
puts [format "eco_skew: %d registers, earliest arrival %.1f ps at SS and %.1f ps at FF" \
  $skew_register_count [dict get $skew_floor ss] [dict get $skew_floor ff]]

# Targets: every setup miss at SS that ends on a gate's enable or on a
# register's input. Each target is the clock pin's instance.
set skew_targets {}
foreach path [find_timing_paths -path_delay max -scenes ss -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 0] {
  set pin  [get_property $path endpoint]
  set name [get_full_name $pin]
  set cut  [string last / $name]
  if {$cut < 0} {
    continue
  }
  # The timer's names have no escapes, the database's do: the instance is
  # taken through the timer.
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {$inst eq "NULL" || $inst eq ""} {
    error "eco_skew: no instance for the endpoint $name"
  }
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    if {[string range $name [expr {$cut + 1}] end] ne "ENA"} {
      continue
    }
  } elseif {![skew_is_register $inst]} {
    continue
  }
  if {![dict exists $skew_targets [$inst getName]]} {
    dict set skew_targets [$inst getName] $pin
  }
}
puts "eco_skew: [dict size $skew_targets] setup misses at SS on gate enables and register inputs"

set skew_index 0
set skew_master [[ord::get_db] findMaster $skew_buffer]
if {$skew_master eq "NULL"} {
  error "eco_skew: no master $skew_buffer"
}

proc skew_delay {name count} {
  global block skew_master skew_index
  set inst  [$block findInst $name]
  set iterm [$inst findITerm CLK]
  lassign [$inst getLocation] x y
  for {set i 0} {$i < $count} {incr i} {
    set net    [$iterm getNet]
    set buffer [odb::dbInst_create $block $skew_master eco_skew_$skew_index]
    set output [odb::dbNet_create $block eco_skew_net_$skew_index]
    $output setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr skew_index
  }
}

proc skew_latest {registers corner} {
  set latest -1e9
  foreach register $registers {
    set arrival [skew_clock_arrival [skew_sta_pin [$register findITerm CLK]] $corner]
    if {$arrival eq ""} {
      error "eco_skew: no arrival at [$register getName]/CLK at $corner"
    }
    set latest [expr {max($latest, $arrival)}]
  }
  return $latest
}

proc skew_slack {endpoint} {
  set paths [find_timing_paths -path_delay max -scenes ss -to $endpoint -group_path_count 1]
  if {$paths eq ""} {
    return ""
  }
  # The path property is in the SDC's unit (ps), unlike the iterator's arrivals
  return [get_property [lindex $paths 0] slack]
}

# First pass: the state of every target, and how many buffers it may take.
# Each buffer is counted at 20 ps at SS and 12 ps at FF until the first
# round has measured it.
set skew_stop  {}
set skew_state {}
set per_buffer {ss 20.0 ff 12.0}
dict for {name endpoint} $skew_targets {
  set inst [$block findInst $name]
  set registers [skew_registers $inst]
  if {$registers eq ""} {
    dict set skew_stop $name "no register"
    continue
  }
  set port 0
  foreach register $registers {
    if {[skew_on_port $register]} {
      set port 1
      break
    }
  }
  if {$port} {
    dict set skew_stop $name "port register"
    continue
  }
  set sta_cells {}
  foreach register $registers {
    lappend sta_cells [get_cells [string map {\\ {}} [$register getName]]]
  }
  set launched [find_timing_paths -path_delay max -scenes ss -from $sta_cells -group_path_count 1]
  set room 1e9
  if {$launched ne ""} {
    set room [get_property [lindex $launched 0] slack]
  }
  dict set skew_state $name [dict create registers $registers room $room \
    ss [skew_latest $registers ss] ff [skew_latest $registers ff] count 0]
}
puts "eco_skew: [dict size $skew_state] targets may move, [dict size $skew_stop] may not"

set skew_added 0
for {set round 1} {$round <= $skew_rounds} {incr round} {
  report_corner_slack "skew round $round" $report
  set moves {}
  dict for {name state} $skew_state {
    if {[dict exists $skew_stop $name]} {
      continue
    }
    set slack [skew_slack [dict get $skew_targets $name]]
    if {$slack eq "" || $slack >= $skew_margin} {
      dict set skew_stop $name met
      continue
    }
    set need [expr {int(ceil(($skew_margin - $slack) / [dict get $per_buffer ss]))}]
    # Bounds, with the shift so far measured on the latest register
    set registers [dict get $state registers]
    set count [dict get $state count]
    set allowed $need
    foreach corner {ss ff} {
      set latest [skew_latest $registers $corner]
      set bound  [expr {[dict get $skew_floor $corner] + $skew_spread - $skew_guard}]
      set fit    [expr {int(floor(($bound - $latest) / [dict get $per_buffer $corner]))}]
      set allowed [expr {min($allowed, $fit)}]
    }
    set shifted [expr {[skew_latest $registers ss] - [dict get $state ss]}]
    set room    [expr {[dict get $state room] - $shifted}]
    set fit     [expr {int(floor(($room - $skew_margin) / [dict get $per_buffer ss]))}]
    set allowed [expr {min($allowed, $fit)}]
    if {$allowed <= 0} {
      dict set skew_stop $name [expr {$fit <= 0 ? "launch" : "spread"}]
      puts [format "eco_skew: %-50s slack %7.1f stops on %s" $name $slack [dict get $skew_stop $name]]
      continue
    }
    lappend moves $name $allowed
    if {$round == 1 && [llength $moves] <= 60} {
      puts [format "eco_skew: %-50s slack %7.1f need %2d buffers, %2d allowed" $name $slack $need $allowed]
    }
  }
  if {$moves eq ""} {
    break
  }
  set buffers 0
  foreach {name count} $moves {
    skew_delay $name $count
    dict set skew_state $name count [expr {[dict get $skew_state $name count] + $count}]
    incr buffers $count
  }
  incr skew_added $buffers
  puts "eco_skew: round $round, [expr {[llength $moves] / 2}] clock pins delayed by $buffers buffers"

  # The delay of one buffer, measured on the targets moved so far
  if {$round == 1} {
    report_corner_slack "skew measure" ""
    foreach corner {ss ff} {
      set total 0.0
      set buffers 0
      dict for {name state} $skew_state {
        set count [dict get $state count]
        if {$count > 0} {
          set total [expr {$total + [skew_latest [dict get $state registers] $corner] - [dict get $state $corner]}]
          incr buffers $count
        }
      }
      if {$buffers > 0 && $total > 0} {
        dict set per_buffer $corner [expr {$total / $buffers}]
      }
    }
    puts [format "eco_skew: one buffer delays by %.1f ps at SS and %.1f ps at FF" \
      [dict get $per_buffer ss] [dict get $per_buffer ff]]
  }
}

set reasons {}
dict for {name endpoint} $skew_targets {
  if {[dict exists $skew_stop $name]} {
    dict incr reasons [dict get $skew_stop $name]
  } else {
    dict incr reasons rounds
  }
}
set line "eco_skew: $skew_added delay buffers on [dict size $skew_targets] targets; end states: $reasons"
puts $line
set stream [open $report a]
puts $stream $line
close $stream
report_corner_slack skew $report
