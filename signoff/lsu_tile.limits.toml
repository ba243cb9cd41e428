# lsu_tile: the specification's limits for one hardened tile

kind = "block"
kit = "asap7"

# ceiling at twice the planned 24,000 cells
cells = 48000

[timing]
max_delay_ns = 1.176

# core clock, 850 MHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# 3% at 1.25 times power-virus power is 2.4% at the measured power, 0.5% of it inside the tile
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# power-virus activity
[power]
workload = "test=virus"

# outline: the routed cells at 56% utilisation of the core; 116.4 x 78.6 um (9,147 um2) at the
# RTL freeze with 38 store-buffer entries, and room for one more entry (about 3.5% of the cells)
[[goal]]
figure = "die_area_um2"
max = 9550
