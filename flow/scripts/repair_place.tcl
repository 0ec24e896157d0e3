# ==============================================================================
# repair_place.tcl
# Electrical and setup repair of the placed design
# ==============================================================================

source flow/scripts/load.tcl
load_stage 3_3_place
file mkdir $build_dir/reports
set report $build_dir/reports/3_4_repair.rpt

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Before
# ------------------------------------------------------------------------------

puts "repair_place: before"
tee -file $report [list report_wns -digits 1]
tee -append -file $report [list report_tns -digits 1]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_design

repair_setup

detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------------------
# After
# ------------------------------------------------------------------------------

estimate_parasitics -placement
puts "repair_place: after"
tee -append -file $report [list report_wns -digits 1]
tee -append -file $report [list report_tns -digits 1]
tee -append -file $report [list report_design_area]
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 >> $report

global_connect
save_stage 3_4_repair
