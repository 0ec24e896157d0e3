# ==============================================================================
# report_place.tcl
# Placed timing at SS in functional mode
# ==============================================================================

source flow/scripts/load.tcl
read_libraries
read_db $build_dir/3_3_place.odb
source $kit_dir/setRC.tcl
read_sdc flow/constraints/ipe_func.sdc
estimate_parasitics -placement

file mkdir $build_dir/reports
set report $build_dir/reports/3_place_timing.rpt

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
