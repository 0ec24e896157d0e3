# ==============================================================================
# views.tcl
# Abstract LEF and Liberty model of one corner
# ==============================================================================

source flow/scripts/load.tcl
set corner $::env(VIEW_CORNER)
set views_dir $build_dir/views
file mkdir $views_dir

# One corner a session, because with several loaded the fast model took the
# slow corner's clock-to-output.
read_corner_libraries [list $corner]
read_db $build_dir/6_final.odb
source $kit_dir/setRC.tcl
read_spef $build_dir/6_final_$corner.spef

# write_timing_model counts the clock port's driving cell into every arc,
# which makes hold at the top look better than it is. The flow SDC's driving
# cells are therefore skipped in this session.
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
read_flow_sdc
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ipe_top_$corner -cell_name ipe_top $views_dir/ipe_top_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/ipe_top.lef
}
