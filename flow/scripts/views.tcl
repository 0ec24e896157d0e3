# ==============================================================================
# views.tcl
# Hand-off SDC and Liberty model of one mode and corner
# ==============================================================================

source flow/scripts/load.tcl
set mode      $::env(VIEW_MODE)
set corner    $::env(VIEW_CORNER)
set views_dir $build_dir/views
file mkdir $views_dir

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# One corner a session, because with several loaded the fast model took the
# slow corner's clock-to-output.
read_corner_libraries [list $corner]
read_db $build_dir/6_final.odb
source $kit_dir/setRC.tcl
read_spef $build_dir/6_final_$corner.spef

# ------------------------------------------------------------------------------
# Sign-off constraints of the mode
# ------------------------------------------------------------------------------

# write_timing_model counts the clock port's driving cell into every arc,
# which makes hold at the top look better than it is. The mode file's driving
# cells are therefore held back until the model is written, and set again for
# the hand-off SDC.
rename set_driving_cell mode_set_driving_cell
set held_drivers {}
proc set_driving_cell {args} {
  lappend ::held_drivers $args
}

set ::clock_tree_built 1
source flow/constraints/ipe_$mode.sdc
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

if {$mode ne "capture"} {
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ipe_top_${mode}_$corner -cell_name ipe_top \
    $views_dir/ipe_top_${mode}_$corner.lib
  unset_clock_latency -source [all_clocks]
}

if {$corner eq "ss"} {
  foreach driver $held_drivers {
    mode_set_driving_cell {*}$driver
  }
  write_sdc -no_timestamp $views_dir/ipe_top_$mode.sdc
}

if {$mode eq "func" && $corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/ipe_top.lef
}
