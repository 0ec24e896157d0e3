# ==============================================================================
# ipe_shift.sdc
# Scan shift at 100 MHz
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name clk_scan -period 10000 [get_ports clk_scan]
set_clock_uncertainty -setup 35 [get_clocks clk_scan]
set_clock_uncertainty -hold  8  [get_clocks clk_scan]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift holds scan_mode high, which with scan_en selects clk_scan at the clock
# mux while the clock controller holds clk_core low.
set_case_analysis 1 [get_ports scan_mode]

# scan_en is high, so every scan flop takes its SI input and every clock gate
# passes the clock.
set_case_analysis 1 [get_ports scan_en]

source flow/constraints/ipe_common.sdc
source flow/constraints/ipe_ports_scan.sdc
