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

# scan_mode and scan_en are constants in every sign-off mode (case analysis in
# the func, capture and shift files), and the interface specification has
# scan_en settle at every pin before the first capture pulse. Their setup to
# some 40,000 scan-enable and gate pins is therefore not timed here, so that
# repair does not size a 1.2 ns distribution tree. Their hold stays timed.
set_false_path -setup -from [get_ports {scan_mode scan_en}]
