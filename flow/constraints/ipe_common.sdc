# ==============================================================================
# ipe_common.sdc
# Derates, drivers and loads shared by every mode
# ==============================================================================

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAMs have a typical view alone, so they carry 10% instead of 5%.
foreach macro {fakeram7_256x256 fakeram7_64x256 fakeram_256x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$macro]
}

# ------------------------------------------------------------------------------
# Boundary
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# ------------------------------------------------------------------------------
# Clock mux
# ------------------------------------------------------------------------------

# The mux select changes only while both clocks are held low (interface
# specification, section 10), so its arcs carry no data into the clock tree.
# They are disabled, so that paths from scan_en and scan_mode end at the scan
# and clock-gate pins and do not run on through the tree to its dummy loads.
set_disable_timing -from A2 -to Y [get_cells u_clock_mux.u_clock_select]
set_disable_timing -from B2 -to Y [get_cells u_clock_mux.u_clock_select]
