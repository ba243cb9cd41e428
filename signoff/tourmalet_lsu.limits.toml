# tourmalet_lsu: the specification's limits for the top level

kind = "block"
kit = "asap7"

# ceiling at twice the top's own logic as recounted at its first synthesis (about 39,000 cells);
# the requirements estimated 17,000 before the drain queues were sized
cells = 78000

[timing]
max_delay_ns = 1.176

# core clock, 850 MHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# APB clock, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# PE-column interface
[[timing.port]]
name = "col_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# array controller, farther away
[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# APB
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# clocks, resets and test ports in func
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# 3% at 1.25 times power-virus power is 2.4% at the measured power, 1.9% of it from the bumps to the tiles and top cells
[limits]
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# power-virus activity, each macro at its estimated 1.5 mW
[power]
workload = "test=virus"
macro_mw = { fakeregfile_128x64 = 1.5 }

# eight loads and eight stores per cycle in the power-virus run
[[goal]]
figure = "bench_loads_per_cycle"
min = 8.0

[[goal]]
figure = "bench_stores_per_cycle"
min = 8.0

# fixed load latency of at most 9 cycles
[[goal]]
figure = "bench_max_load_latency_cycles"
max = 9

[[goal]]
figure = "load_latency_spread"
value = "bench_max_load_latency_cycles - bench_min_load_latency_cycles"
max = 0

# outline: eight tiles at 56% utilisation, channels under 10 um, the top-logic column and the
# macro column; 182.7 x 672.6 um (122,866 um2) at the RTL freeze, and room for the tile to grow
# by one store-buffer entry in either direction
[[goal]]
figure = "die_area_um2"
max = 128000
