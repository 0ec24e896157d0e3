# ==============================================================================
# global_place.tcl
# Timing-driven global placement
# ==============================================================================

source flow/scripts/load.tcl
load_stage 2_3_pdn

# Synthesis buffers go, and every port gets its own buffer.
remove_buffers
buffer_ports

# CI places only to hold the netlist, the constraints and the floorplan to
# their checks, so it skips the timing and routability passes, which take
# most of the stage's time at this size.
if {[info exists ::env(IPE_CI)] && $::env(IPE_CI) == 1} {
  global_placement -density 0.60
} else {
  global_placement -density 0.60 -timing_driven -routability_driven
}

global_connect
save_stage 3_1_global_place
