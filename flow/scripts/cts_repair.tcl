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
# Hold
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
