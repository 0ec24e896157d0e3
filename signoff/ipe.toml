# The M7 feed points of the IR analysis are written by scripts/power_sources.tcl.
include = ["signoff/ipe.limits.toml", "signoff/ipe_sources.toml"]
design = "design.json"
# About 210,000 instances after the tree and hold cells: every tool gets four
# times its default time-out.
patience = 4

# A trial build is judged with -D build=build/NAME.
[vars]
build = "build/ipe"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# Functional mode first: it is the main mode.
[[mode]]
name = "func"
sdc = ["flow/constraints/ipe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/ipe_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/ipe_capture.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after synthesis, and the chains and clock-gate test enables are wired after global placement"

# Port bits that the packet layouts fix or ignore (interface specification,
# sections 2 to 6)

[[allow]]
what = "constant_output"
names = [
  "leg_out_data[128]", "leg_out_data[129]", "leg_out_data[130]",
  "leg_out_data[131]", "leg_out_data[151]", "leg_out_data[159]",
  "strat_out_data[68]", "strat_out_data[69]", "strat_out_data[70]",
  "strat_out_data[71]", "strat_out_data[141]", "strat_out_data[142]",
  "strat_out_data[143]", "strat_out_data[144]", "strat_out_data[145]",
  "strat_out_data[146]", "strat_out_data[147]", "strat_out_data[148]",
  "strat_out_data[149]", "strat_out_data[150]", "strat_out_data[151]",
  "strat_out_data[152]", "strat_out_data[153]", "strat_out_data[154]",
  "strat_out_data[155]", "strat_out_data[156]", "strat_out_data[157]",
  "strat_out_data[158]", "strat_out_data[159]"
]
reason = "packet bits that every layout of the port marks as unused or reserved and sends as 0, the type field's top bit (every type code is below 8), the fixed type PKT_IMPLIED_OUT (5) of strat_out, and slot 0's valid bit, which is always 1 (interface specification, sections 2, 5 and 6)"

[[allow]]
what = "unread_input"
names = [
  "leg_in_data[108]", "leg_in_data[109]", "leg_in_data[110]",
  "leg_in_data[111]", "leg_in_data[112]", "leg_in_data[113]",
  "leg_in_data[114]", "leg_in_data[115]", "leg_in_data[116]",
  "leg_in_data[117]", "leg_in_data[118]", "leg_in_data[119]",
  "leg_in_data[120]", "leg_in_data[121]", "leg_in_data[122]",
  "leg_in_data[123]", "leg_in_data[124]", "leg_in_data[125]",
  "leg_in_data[126]", "leg_in_data[127]", "leg_in_data[128]",
  "leg_in_data[129]", "leg_in_data[130]", "leg_in_data[131]",
  "strat_in_data[108]", "strat_in_data[109]", "strat_in_data[110]",
  "strat_in_data[111]", "strat_in_data[112]", "strat_in_data[113]",
  "strat_in_data[114]", "strat_in_data[115]", "strat_in_data[116]",
  "strat_in_data[117]", "strat_in_data[118]", "strat_in_data[119]",
  "strat_in_data[120]", "strat_in_data[121]", "strat_in_data[122]",
  "strat_in_data[123]", "strat_in_data[124]", "strat_in_data[125]",
  "strat_in_data[126]", "strat_in_data[127]", "strat_in_data[128]",
  "strat_in_data[129]", "strat_in_data[130]", "strat_in_data[131]",
  "strat_in_data[132]", "strat_in_data[133]", "strat_in_data[134]",
  "strat_in_data[135]", "strat_in_data[136]", "strat_in_data[137]",
  "strat_in_data[138]", "strat_in_data[139]", "strat_in_data[140]",
  "strat_in_data[141]", "strat_in_data[142]", "strat_in_data[143]",
  "strat_in_data[144]"
]
reason = "packet bits that no layout of the port uses; the interface specification has them sent as 0 and ignored on input (sections 2, 3 and 4)"

# SRAM models used in simulation

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

# Coverage exclusions

[[coverage.exclude]]
module = "ipe_config"
text   = ["end else if (quiet_cycles != QUIET_CYCLES_W'(QUIET_CYCLES - 1)) begin"]
reason = "the count stops at its last value only on a quiet block with a write waiting, where config_taken takes the write and clears the count in the same cycle"

[[coverage.exclude]]
module = "ipe_leg_rx"
text   = ["if (held_valid[1] && push) begin"]
reason = "leg_in_ready is registered from the next entry count and is low while both entries are held, so no packet arrives when the second entry is full"

[[coverage.exclude]]
module = "ipe_strat_rx"
text   = ["if (held_valid[1] && push) begin"]
reason = "strat_in_ready is registered from the next entry count and is low while both entries are held, so no packet arrives when the second entry is full"
