# ==============================================================================
# eco_extract.tcl
# Parasitics of the detailed route, for the repair on the routed database
# ==============================================================================

# Extraction runs in a session of its own and the database is not written
# here, since extraction drops the router's patches (final.tcl writes its
# views ahead of it for the same reason). ASAP7 has one set of extraction
# rules, so one file serves both corners.
source flow/scripts/load.tcl
load_corner_stage 5_2_route
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/5_2_route.spef
file delete -force [[ord::get_db_block] getName].totCap
