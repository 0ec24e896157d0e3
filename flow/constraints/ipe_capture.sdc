# ==============================================================================
# ipe_capture.sdc
# Scan capture at 850 MHz
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name clk_core -period 1176 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Capture holds scan_mode high. The clock mux still passes clk_core, because
# it selects clk_scan only while scan_en is high as well.
set_case_analysis 1 [get_ports scan_mode]

# scan_en is low, so every scan flop captures its D input on the full-rate
# launch and capture pulses of clk_core.
set_case_analysis 0 [get_ports scan_en]

source flow/constraints/ipe_common.sdc
source flow/constraints/ipe_ports_core.sdc
