# ==============================================================================
# ipe_ports_core.sdc
# Port budgets against clk_core
# ==============================================================================

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]

# ------------------------------------------------------------------------------
# North edge, leg-book link
# ------------------------------------------------------------------------------

set leg_inputs  [get_ports {leg_in_valid leg_in_data[*] leg_out_ready}]
set leg_outputs [get_ports {leg_in_ready leg_out_valid leg_out_data[*]}]

set_input_delay  {*}$core_clock -max 530 $leg_inputs
set_input_delay  {*}$core_clock -min 0   $leg_inputs
set_output_delay {*}$core_clock -max 530 $leg_outputs
set_output_delay {*}$core_clock -min 0   $leg_outputs

# ------------------------------------------------------------------------------
# South edge, strategy-book link
# ------------------------------------------------------------------------------

set strat_inputs  [get_ports {strat_in_valid strat_in_data[*] strat_out_ready}]
set strat_outputs [get_ports {strat_in_ready strat_out_valid strat_out_data[*]}]

set_input_delay  {*}$core_clock -max 470 $strat_inputs
set_input_delay  {*}$core_clock -min 0   $strat_inputs
set_output_delay {*}$core_clock -max 470 $strat_outputs
set_output_delay {*}$core_clock -min 0   $strat_outputs

# ------------------------------------------------------------------------------
# West edge, reset and scan
# ------------------------------------------------------------------------------

set west_inputs  [get_ports {rst_n scan_mode scan_en scan_in[*]}]
set west_outputs [get_ports {scan_out[*]}]
set west_budget  [expr {0.5 * [get_property [get_clocks clk_core] period]}]

set_input_delay  {*}$core_clock -max $west_budget $west_inputs
set_input_delay  {*}$core_clock -min 0            $west_inputs
set_output_delay {*}$core_clock -max $west_budget $west_outputs
set_output_delay {*}$core_clock -min 0            $west_outputs
