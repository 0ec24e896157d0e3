# ==============================================================================
# global_place.tcl
# Timing-driven global placement
# ==============================================================================

source flow/scripts/load.tcl
load_stage 2_3_pdn

# Synthesis buffers go, and every port gets its own buffer.
remove_buffers
buffer_ports

global_placement -density 0.60 -timing_driven -routability_driven

global_connect
save_stage 3_1_global_place
