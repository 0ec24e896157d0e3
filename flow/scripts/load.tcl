# ==============================================================================
# load.tcl
# Kit, libraries and stage databases for each stage
# ==============================================================================

set kit_dir   $::env(KIT_DIR)
set build_dir $::env(BUILD_DIR)
set macro_masters {fakeram7_256x256 fakeram7_64x256 fakeram_256x64}
set flow_sdc  flow/constraints/ipe_flow.sdc
if {[info exists ::env(IPE_FLOW_SDC)]} {
  set flow_sdc $::env(IPE_FLOW_SDC)
}

# Liberty at SS, every threshold flavour and the macros' typical views
proc read_libraries {} {
  global kit_dir macro_masters
  source $kit_dir/liberty_suppressions.tcl
  foreach vt {L R SL} {
    foreach lib [lsort [glob $kit_dir/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_2*.lib*]] {
      read_liberty $lib
    }
  }
  foreach macro $macro_masters {
    read_liberty $kit_dir/lib/NLDM/$macro.lib
  }
}

proc read_physical {} {
  global kit_dir macro_masters
  read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $kit_dir/lef/$macro.lef
  }
}

# Cells that the stock platform bars, the flop without a scan twin, and the
# scan and gating cells that only this flow places
proc set_flow_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
}

proc load_stage {name} {
  global build_dir flow_sdc kit_dir
  read_libraries
  read_db $build_dir/$name.odb
  read_sdc $flow_sdc
  source $kit_dir/setRC.tcl
  set_flow_dont_use
}

# Slow and fast corners for the stages from the clock tree on. The SRAMs have
# only a typical view, which serves both corners under the SDC's derates. The
# fast SIMPLE RVT file of 2025 repeats the cells of the 2021 one, so the date
# pattern leaves it out.
proc read_corner_libraries {{corners {ss ff}}} {
  global kit_dir macro_masters
  source $kit_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    set process [string toupper $corner]
    foreach vt {L R SL} {
      foreach lib [lsort [glob $kit_dir/lib/NLDM/asap7sc7p5t_*_${vt}VT_${process}_nldm_2\[12\]*.lib*]] {
        read_liberty -corner $corner $lib
      }
    }
    foreach macro $macro_masters {
      read_liberty -corner $corner $kit_dir/lib/NLDM/$macro.lib
    }
  }
}

# The platform's clock wire of 51 ohm/um is far above M5's 19, so clock nets
# are estimated on M5, where the tree is routed.
proc load_corner_stage {name} {
  global build_dir kit_dir
  read_corner_libraries
  read_db $build_dir/$name.odb
  source $kit_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_flow_dont_use
}

# Port budgets count from the mean clock arrival once the tree is built, so
# the SDC is read again after parasitics are known.
proc read_flow_sdc {} {
  global flow_sdc
  set ::clock_tree_built 1
  read_sdc $flow_sdc
  set_propagated_clock [all_clocks]
}

# Setup repair works on every violating endpoint only near closure. Beyond
# the 5% of the period that the flow is meant to close, it stops after the
# worst tenth of them, which bounds a stage's time on a netlist that misses far.
proc repair_setup {} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns_percent [expr {$slack < -0.05 * [get_property [get_clocks clk_core] period] ? 10 : 100}]
  if {[info exists ::env(REPAIR_TNS_PERCENT)]} {
    set tns_percent $::env(REPAIR_TNS_PERCENT)
  }
  repair_timing -setup -repair_tns $tns_percent -verbose
}

# Worst setup slack, its total and worst hold slack at each corner, in ps
proc report_corner_slack {title {file ""}} {
  set lines [list [format "%-24s %-6s %10s %14s %10s" $title corner setup tns hold]]
  foreach name [sta::scenes] {
    lappend lines [format "%-24s %-6s %10.1f %14.1f %10.1f" $title $name \
      [sta::time_sta_ui [sta::worst_slack_scene $name max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $name max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $name min]]]
  }
  puts [join $lines \n]
  if {$file ne ""} {
    set stream [open $file a]
    puts $stream [join $lines \n]
    close $stream
  }
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

# Routing layers of every stage that routes
set signal_layers M2-M7
set clock_layers  M4-M7
