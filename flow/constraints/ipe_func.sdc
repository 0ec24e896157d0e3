# ==============================================================================
# ipe_func.sdc
# Functional mode at 850 MHz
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

# Functional mode holds scan_mode low, so the clock mux passes clk_core.
set_case_analysis 0 [get_ports scan_mode]

# It holds scan_en low too, so every scan flop takes its D input and every
# clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

source flow/constraints/ipe_common.sdc
source flow/constraints/ipe_ports_core.sdc
