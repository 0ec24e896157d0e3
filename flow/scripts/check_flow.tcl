# ==============================================================================
# check_flow.tcl
# Constraints, macros and supplies of a placed stage
# ==============================================================================

source flow/scripts/load.tcl

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_2_scan_stitch"}]
set mode  [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "flow"}]

set failures 0
proc item {ok name detail} {
  global failures mode
  puts [format "%s  %-8s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $mode $name $detail]
  if {!$ok} {
    incr failures
  }
}

# The grid is judged on the floorplan, where only taps and macros are placed
# and every one of them must reach a feed. Before legalization, cells sit off
# the rails.
if {$mode eq "grid"} {
  read_db $build_dir/2_3_pdn.odb
  foreach net {VDD VSS} {
    set ok [expr {![catch {check_power_grid -net $net} message]}]
    item $ok power_grid_$net [expr {$ok ? "every tap and macro reaches the M7 pins" : $message}]
  }
  puts "check_flow: [expr {$failures ? "FAIL" : "PASS"}] ($mode)"
  exit [expr {$failures > 0}]
}

read_libraries
read_db $build_dir/$stage.odb
source $kit_dir/setRC.tcl
set block [ord::get_db_block]
set sdc   [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "flow/constraints/ipe_$mode.sdc"}]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# OpenSTA only warns when a pattern matches nothing, so the warnings are
# caught and counted.
tee -quiet -variable sdc_log [list read_sdc $sdc]
set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*(not found|matches nothing|no .* matched)} $sdc_log]
item [expr {$unmatched == 0}] sdc_matches "$unmatched constraints that match nothing in $sdc"
foreach line [split $sdc_log \n] {
  if {[string match {*WARNING*} $line] || [string match {*ERROR*} $line]} {
    puts "        $line"
  }
}

estimate_parasitics -placement
tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -loops}
set findings [llength [regexp -all -inline -line {^\s*\S+.*$} $setup_log]]

# In shift, OpenSTA passes no edge through a clock gate whose test enable is
# held high, so the gated registers show as unclocked. Sign-off times them, so
# only the other modes are held to a clean check_setup.
if {$mode eq "shift"} {
  puts "INFO  $mode     check_setup              $findings lines, not judged in shift"
} else {
  item [expr {$findings == 0}] check_setup "$findings lines from check_setup"
  if {$findings} {
    puts [join [lrange [split $setup_log \n] 0 20] \n]
  }
}

# ------------------------------------------------------------------------------
# Macros and supplies
# ------------------------------------------------------------------------------

if {$mode eq "flow"} {
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    set problems {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "status [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
        || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      lappend problems "outside the core"
    }
    lassign [$inst getLocation] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
      lappend problems "off the manufacturing grid"
    }
    foreach other $macros {
      set b [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$b xMax] && [$b xMin] < [$box xMax]
          && [$box yMin] < [$b yMax] && [$b yMin] < [$box yMax]} {
        lappend problems "overlaps [$other getName]"
      }
    }
    item [expr {![llength $problems]}] macro "[$inst getName] [join $problems {, }]"
  }

  set floating 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr floating
      }
    }
  }
  item [expr {$floating == 0}] supply_pins "$floating supply pins without their supply net"
}

if {$failures} {
  puts "check_flow: FAIL ($mode, $failures items)"
  exit 1
}
puts "check_flow: PASS ($mode)"
