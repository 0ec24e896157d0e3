# ==============================================================================
# cts_repair.tcl
# Timing repair with the propagated clock tree
# ==============================================================================

source flow/scripts/load.tcl
load_corner_stage 4_1_tree
estimate_parasitics -placement
read_flow_sdc
set report $build_dir/reports/4_cts.rpt

# ------------------------------------------------------------------------------
# Setup
# ------------------------------------------------------------------------------

# The clock-gate enables lose the lead of each gate's clock pin over its
# registers, and the repair gains a fraction of a picosecond an iteration on
# them. Its iterations are therefore bounded, so that the stage ends and the
# rest is left to the repair after global routing.
set setup_iterations 150
repair_timing -setup -repair_tns 10 -max_iterations $setup_iterations -verbose
report_corner_slack setup $report

# ------------------------------------------------------------------------------
# Hold: delay chains in one pass
# ------------------------------------------------------------------------------

# The resizer's hold repair adds one buffer an iteration with a timing update
# in between: in run R13 it had repaired 13,670 of 28,204 endpoints after 100
# minutes. Most of them are scan inputs fed by a neighbouring chain flop on
# another branch of the tree. Every endpoint below the margin at either corner
# first gets a chain of hold cells ahead of its pin, in one pass, as long as
# the deficit at each corner needs and its setup slack at SS leaves room for;
# the resizer repairs the rest. The hold cells are the kit's delay buffers,
# which the flow bars elsewhere: HB4xp67 gives some 72 ps at SS and 37 ps at
# FF for 1.4 times the area of BUFx2 (about 29 and 16 ps), so one cell serves
# most endpoints. A deficit within HB2xp67's 42 and 21 ps gets that instead.
# The delays are Liberty's at a 20 ps input slew and a load of one or two
# inputs, rounded down.
set hold_margin 10.0
set hold_cells {
  HB4xp67_ASAP7_75t_R {ss 70.0 ff 35.0}
  HB2xp67_ASAP7_75t_R {ss 40.0 ff 20.0}
}

proc hold_chain {iterm cells} {
  global hold_index
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set inst   [$iterm getInst]
  lassign [$iterm getAvgXY] - x y
  if {[[$inst getMaster] isBlock]} {
    # Beside the macro's edge at the pin, not on the macro
    set box [$inst getBBox]
    set x [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - 2 * $dbu : [$box xMax] + 2 * $dbu}]
  }
  foreach cell $cells {
    set net    [$iterm getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] hold_chain_$hold_index]
    set output [odb::dbNet_create $block hold_chain_net_$hold_index]
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    incr hold_index
  }
}

# Cells for a deficit at each corner: HB4xp67 cells until the rest fits one
# HB2xp67 or one more HB4xp67.
proc hold_cells_for {deficits} {
  global hold_cells
  lassign [dict keys $hold_cells] long short
  set cells {}
  while {1} {
    set fits_short 1
    set fits_long 1
    dict for {scene deficit} $deficits {
      if {$deficit > [dict get $hold_cells $short $scene]} {set fits_short 0}
      if {$deficit > [dict get $hold_cells $long $scene]} {set fits_long 0}
    }
    if {$fits_short} {
      return [lappend cells $short]
    }
    lappend cells $long
    if {$fits_long} {
      return $cells
    }
    dict for {scene deficit} $deficits {
      dict set deficits $scene [expr {$deficit - [dict get $hold_cells $long $scene]}]
    }
  }
}

proc hold_chains {} {
  global hold_margin hold_cells
  set deficits {}
  foreach scene [sta::scenes] {
    foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 \
                   -endpoint_path_count 1 -slack_max $hold_margin] {
      set name [get_full_name [get_property $end endpoint]]
      dict set deficits $name $scene [expr {$hold_margin - [get_property $end slack]}]
    }
  }
  # Setup slacks are all read before the first edit, since each read after
  # an edit brings the whole timing graph up to date again.
  set long_ss [dict get [lindex $hold_cells 1] ss]
  set chosen {}
  set left 0
  dict for {name deficit} $deficits {
    set cells [hold_cells_for $deficit]
    set pin   [get_pins $name]
    set setup [get_property $pin slack_max]
    if {[string is double -strict $setup] && $setup < 1.5 * [llength $cells] * $long_ss + 20.0} {
      incr left
    } else {
      lappend chosen [list [sta::sta_to_db_pin $pin] $cells]
    }
  }
  set added 0
  foreach entry $chosen {
    lassign $entry iterm cells
    hold_chain $iterm $cells
    incr added [llength $cells]
  }
  puts "cts_repair: $added hold cells in [llength $chosen] chains, $left endpoints left to the resizer"
}

set hold_index 0
hold_chains
global_connect
detailed_placement
estimate_parasitics -placement
report_corner_slack hold_chains $report

# ------------------------------------------------------------------------------
# Hold: repair
# ------------------------------------------------------------------------------

# The SRAM inputs need about 50 ps of hold at every corner, some five
# buffers an input, so the hold repair may add more buffers than the
# resizer's default fifth of the instance count.
repair_timing -hold -hold_margin 10 -max_buffer_percent 50 -verbose

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_corner_slack repair $report
tee -append -file $report {report_design_area}

global_connect
save_stage 4_cts
