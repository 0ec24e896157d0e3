# The M7 feed points of the IR analysis are written by scripts/power_sources.tcl.
include = ["signoff/ipe.limits.toml", "signoff/ipe_sources.toml"]
design = "design.json"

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
