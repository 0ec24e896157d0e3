# ==============================================================================
# synth.tcl
# Yosys mapping with clock gates for ipe_top
# ==============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Lanes kept as modules
# Flat optimisation merges equal registers, so every lane's copy of a hub
# transport register would collapse into one flop that drives the whole die.
# The lanes stay separate modules until mapping is done, then are flattened.
foreach pattern $::env(SYNTH_KEEP_LANES) {
  setattr -mod -set keep_hierarchy 1 $pattern
}

# Coarse and fine synthesis
set synth_args [list {*}$::env(SYNTH_ARGS) \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -top $::env(DESIGN_NAME) -flatten {*}$synth_args
chformal -remove
delete t:\$print
opt -purge

# Clock gates
# Groups under four flops keep their enable mux, because an ICG is larger
# than the muxes it would save.
clockgate -pos {*}$::env(SYNTH_CLOCK_GATE) -tie_lo SE \
  -min_net_size $::env(SYNTH_CLOCK_GATE_MIN_FLOPS)

# Register names
splitnets
yosys rename -wire t:*DFF*

# Flip-flops
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# Logic
# One delay-aware area mapping pass in place of the stock speed script. The
# stock script's repeated SOP balancing gave 15% more cells on the lane for
# 30 ps of worst slack at the synthesized netlist (specification, section 8.1).
set abc_args [lreplace $abc_args 1 1 $::env(IPE_ROOT)/flow/scripts/abc.script]
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge

# Ties and buffers
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Flatten
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge

# Reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
