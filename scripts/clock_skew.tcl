# ==============================================================================
# clock_skew.tcl
# Clock insertion delay and skew at SS and FF
# ==============================================================================

source flow/scripts/load.tcl

set stage    [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "6_final"}]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/$stage.odb"}]

# Bounds at every corner, on the late arrival of the rising edge: the spread
# over all register and SRAM clock pins, and the distance of each SRAM from
# the registers' mean.
set skew_limit  120.0
set macro_limit 40.0

if {![file exists $database]} {
  puts "clock_skew: FAIL, no database $database"
  exit 1
}
read_corner_libraries
read_db $database
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5

# The final stage has extracted parasitics for each corner; earlier stages
# are estimated from placement.
set spef_files [lmap corner {ss ff} {file join [file dirname $database] ${stage}_$corner.spef}]
if {[file exists [lindex $spef_files 0]] && [file exists [lindex $spef_files 1]]} {
  foreach corner {ss ff} file $spef_files {
    read_spef -corner $corner $file
  }
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
read_flow_sdc
report_wns -digits 1

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

# Clock gates are nodes of the tree, not sinks.
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend sinks [list register $pin]
  }
}
set register_count [llength $sinks]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set cell [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set lib_pin [lindex [get_lib_pins -quiet $cell/[[$iterm getMTerm] getName]] 0]
    if {$lib_pin ne "" && [$iterm isInputSignal] && [get_property $lib_pin is_clock]} {
      lappend sinks [list macro [get_pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]]
    }
  }
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# Late arrival of the rising clk_core edge at a pin, for each corner, in ps.
# The corner is read from the tag of each propagated clock path.
proc late_arrivals {pin} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ clk_core \^ \(clock prop\)} [$path tag] -> corner]} {
      dict set found $corner [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  return $found
}

set failures 0
set unclocked {}
foreach entry $sinks {
  lassign $entry kind pin
  set times [late_arrivals $pin]
  foreach corner {ss ff} {
    if {![dict exists $times $corner]} {
      lappend unclocked [get_full_name $pin]
      break
    }
    lappend arrival($corner,$kind) [dict get $times $corner]
  }
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

puts ""
puts "clock_skew: $database, parasitics $parasitics"
puts [format "%-6s %-9s %7s %9s %9s %9s %9s" corner sinks count min_ps mean_ps max_ps spread_ps]
foreach corner {ss ff} {
  foreach kind {register macro} {
    if {![info exists arrival($corner,$kind)]} {
      puts [format "%-6s %-9s %7d" $corner $kind 0]
      continue
    }
    set values $arrival($corner,$kind)
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "%-6s %-9s %7d %9.1f %9.1f %9.1f %9.1f" $corner $kind [llength $values] \
      $low [mean $values] $high [expr {$high - $low}]]
  }
}

puts ""
puts [format "%-6s %12s %16s %9s" corner skew_ps worst_sram_ps verdict]
foreach corner {ss ff} {
  if {![info exists arrival($corner,register)]} {
    puts [format "%-6s %12s %16s %9s" $corner - - FAIL]
    incr failures
    continue
  }
  set all $arrival($corner,register)
  set macro_offset 0.0
  if {[info exists arrival($corner,macro)]} {
    lappend all {*}$arrival($corner,macro)
    set register_mean [mean $arrival($corner,register)]
    foreach value $arrival($corner,macro) {
      set macro_offset [expr {abs($value - $register_mean) > abs($macro_offset) ? $value - $register_mean : $macro_offset}]
    }
  }
  set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
  set ok [expr {$skew <= $skew_limit && abs($macro_offset) <= $macro_limit}]
  puts [format "%-6s %12.1f %16.1f %9s" $corner $skew $macro_offset [expr {$ok ? "PASS" : "FAIL"}]]
  incr failures [expr {!$ok}]
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

set macro_count [expr {[llength $sinks] - $register_count}]
if {[llength $unclocked]} {
  puts "clock_skew: [llength $unclocked] clock pins without a propagated clk_core, such as [lindex $unclocked 0]"
  incr failures
}
if {$register_count == 0 || $macro_count == 0} {
  puts "clock_skew: $register_count register and $macro_count SRAM clock pins found"
  incr failures
}
if {$failures} {
  puts "clock_skew: FAIL (skew limit $skew_limit ps, SRAM offset limit $macro_limit ps)"
  exit 1
}
puts "clock_skew: PASS (skew limit $skew_limit ps, SRAM offset limit $macro_limit ps)"
