# Implied-price engine, level ipe (flat block, top module ipe_top): the specification's limits.

kind = "block"
kit = "asap7"

# Planned size is about 50,000 placed cells and 22 SRAM macros; this is a ceiling at twice that.
cells = 100000

[limits]
ir_drop_pct = 3.0

# The product stack ends at M7.
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# clk_core at 850 MHz in the functional and scan-capture modes, the scan clock at 100 MHz in shift.
[[timing.clock]]
name = ["clk_core"]
modes = ["func", "capture"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["clk_scan"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["func", "shift", "capture"]
uncertainty_ns = [0.008, 0.035]

# Leg-book link on the north edge, strategy-book link on the south edge.
[[timing.port]]
name = ["leg_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["strat_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# Reset and scan ports in every mode, and the link ports in scan shift.
[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# SRAM power for IR analysis (estimates).
[power]
macro_mw.fakeram7_256x256 = 6.0
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram_256x64 = 3.0

# Sustained rate: one book update accepted every 8 cycles, from the workload run.
[[goal]]
figure = "bench_update_interval_cycles"
max = 8.0

# The workload's mean fan-out: strategy evaluations per accepted book update.
[[goal]]
figure = "bench_fanout_per_update"
min = 24.0

# First implied quote after its update enters, without contention, worst run.
[[goal]]
figure = "bench_max_idle_latency_cycles"
max = 14
