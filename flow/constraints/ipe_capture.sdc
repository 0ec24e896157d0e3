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

# Capture holds scan_mode high. The clock mux passes clk_core once scan_en
# is low, because it selects clk_scan only while both are high.
set_case_analysis 1 [get_ports scan_mode]

# The clock controller holds clk_scan low in capture (interface
# specification, section 10), which keeps it out of the clock mux while
# scan_en is free.
set_case_analysis 0 [get_ports clk_scan]

source flow/constraints/ipe_common.sdc
source flow/constraints/ipe_ports_core.sdc

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

# scan_en is left free in capture, so that its paths to the scan flops, the
# clock gates' test enables and the clock mux select are timed. The test clock controller changes
# it at least two clk_core periods before the next launch or shift edge
# (interface specification, section 10), so every path from it gets that
# bound in place of one period, its input budget included.
set_max_delay 2352 -from [get_ports scan_en]
