# ==============================================================================
# cts.tcl
# Clock tree, SRAM clocks and repair with propagated clocks
# ==============================================================================

source flow/scripts/load.tcl
load_corner_stage 3_4_repair
read_sdc $flow_sdc
file mkdir $build_dir/reports
set report $build_dir/reports/4_cts.rpt

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set clock_buffer BUFx12_ASAP7_75t_L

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
# Tree
# ------------------------------------------------------------------------------

clock_tree_synthesis \
  -root_buf $clock_buffer \
  -buf_list $clock_buffer \
  -sink_clustering_enable \
  -repair_clock_nets

# ------------------------------------------------------------------------------
# SRAM clocks on the register tree
# ------------------------------------------------------------------------------

# Each SRAM gets a buffer of its own beside its clock pin, fed by the net that
# feeds the nearest leaf buffer of its former clock net. The SRAM is then one
# buffer below that net, like the registers of the leaf. The dummy loads that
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
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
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

close [open $report w]
foreach corner {ss ff} {
  tee -append -file $report [list report_clock_skew -scenes $corner -digits 1]
}
report_corner_slack tree $report

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# The SRAM inputs need about 50 ps of hold at every corner, some five
# buffers an input, so the hold repair may add more buffers than the
# resizer's default fifth of the instance count.
repair_setup
repair_timing -hold -hold_margin 10 -max_buffer_percent 50 -verbose

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_corner_slack repair $report
tee -append -file $report {report_design_area}

global_connect
save_stage 4_cts
