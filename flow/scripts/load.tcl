# ==============================================================================
# load.tcl
# Kit, libraries and stage databases for each stage
# ==============================================================================

set kit_dir   $::env(KIT_DIR)
set build_dir $::env(BUILD_DIR)
set macro_masters {fakeram7_256x256 fakeram7_64x256 fakeram_256x64}
set flow_sdc  flow/constraints/ipe_flow.sdc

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

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

# Routing layers of every stage that routes
set signal_layers M2-M7
set clock_layers  M4-M7
