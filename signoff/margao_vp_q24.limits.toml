# Margao-VP value predictor with a 24-entry validation queue: sign-off limits from the block specification,
# which accepts a queue depth of 24 to 32. Everything but the size and the outline is the 32-entry block's.
# Flat block, one level. Clocks: clk (core), cfg_clk (register port).
# Modes: func, shift. Times in ns, loads in fF.

kind = "block"
kit = "asap7"

# At a queue depth of 24 the estimate is about 40,000 cells (the specification's 46,000 at 32, less the queue's
# eight entries). Synthesis settings alone move the count by half, so the size bar is twice the estimate.
cells = 80000

[limits]
# The specification allows 3% at 1.25 times the peak workload power.
# Static drop scales linearly with current, so at the workload power the bound is 3 / 1.25 = 2.4%.
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
# Each macro draws 1.5 mW at the peak workload.
fakeregfile_128x64 = 1.5
fakeregfile_64x64 = 1.5

[timing]
# Crossings between clk and cfg_clk, and the asynchronous resets, are bounded by one core period.
max_delay_ns = 1.25

# Clocks: functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Clocks: scan shift, both at 100 MHz
[[timing.clock]]
name = ["clk", "cfg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Ports: functional mode, core clock
[[timing.port]]
name = ["lkp_*"]
modes = ["func"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = ["bro_*"]
modes = ["func"]
input_ns = [0.0, 0.500]

# The branch flush is held to the tighter of the core-side input budgets.
[[timing.port]]
name = ["bfl_*"]
modes = ["func"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = ["wb0_*", "wb1_*"]
modes = ["func"]
input_ns = [0.0, 0.625]

# The commit port is held to the tighter of the core-side input budgets.
[[timing.port]]
name = ["cmt_*"]
modes = ["func"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = ["pred_*"]
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["vfl_*"]
modes = ["func"]
output_ns = [0.0, 0.550]

# Ports: functional mode, register port clock
[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Ports: scan pins in functional mode, and every port in shift mode, at 40% of their clock
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads at the boundary, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Throughput and latency from the testbench's sustained workload run
[[goal]]
figure = "bench_lookups_per_kcycle"
min = 1000

[[goal]]
figure = "bench_validations_per_kcycle"
min = 2000

[[goal]]
figure = "bench_updates_per_kcycle"
min = 1000

[[goal]]
figure = "bench_prediction_latency_cycles"
max = 5

[[goal]]
figure = "bench_flush_latency_cycles"
max = 4

# Outline: release 1.2's netlist at a queue depth of 24, at 52% utilization on a 1.5:1 outline,
# gives 162.000 x 108.000 um (17,496 um2).
[[goal]]
figure = "die_area_um2"
max = 17500
