# ==============================================================================
# detail_place.tcl
# Electrical repair and legal placement
# ==============================================================================

source flow/scripts/load.tcl
load_stage 3_2_scan_stitch

estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
save_stage 3_3_place
