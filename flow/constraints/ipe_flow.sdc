# ==============================================================================
# ipe_flow.sdc
# Implementation constraints with scan left free
# ==============================================================================

# The flow times clk_core alone with scan_mode and scan_en free, so scan paths
# get hold repair on the same tree as in shift. Sign-off times each mode with
# its own file.

create_clock -name clk_core -period 1176 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

source flow/constraints/ipe_common.sdc
source flow/constraints/ipe_ports_core.sdc

# ------------------------------------------------------------------------------
# Static test controls
# ------------------------------------------------------------------------------

# scan_mode is a constant in every sign-off mode (case analysis in the func,
# capture and shift files), so its setup to the clock mux and the clock gates
# is not timed here. Its hold stays timed.
set_false_path -setup -from [get_ports scan_mode]

# scan_en gets the settling bound of capture mode (ipe_capture.sdc), two
# clk_core periods from the test clock controller's change to the next edge.
set_max_delay 2352 -from [get_ports scan_en]
