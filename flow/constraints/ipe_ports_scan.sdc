# ==============================================================================
# ipe_ports_scan.sdc
# Port budgets against clk_scan
# ==============================================================================

source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival clk_scan]

# Every port, link ports included, gets half the shift period.
set scan_inputs  [get_ports {rst_n scan_mode scan_en scan_in[*] leg_in_valid leg_in_data[*] leg_out_ready
                             strat_in_valid strat_in_data[*] strat_out_ready}]
set scan_outputs [get_ports {scan_out[*] leg_in_ready leg_out_valid leg_out_data[*]
                             strat_in_ready strat_out_valid strat_out_data[*]}]
set scan_budget  [expr {0.5 * [get_property [get_clocks clk_scan] period]}]

set_input_delay  {*}$scan_clock -max $scan_budget $scan_inputs
set_input_delay  {*}$scan_clock -min 0            $scan_inputs
set_output_delay {*}$scan_clock -max $scan_budget $scan_outputs
set_output_delay {*}$scan_clock -min 0            $scan_outputs
