include = "signoff/tourmalet_lsu.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/tourmalet_lsu/synth/1_synth.v"
odb = "build/tourmalet_lsu/final/6_final.odb"
gds = "build/tourmalet_lsu/final/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tourmalet_lsu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tourmalet_lsu.sdc"]

# resets are asynchronous outside pins, each into its own synchroniser
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, released through a two-flop synchroniser in each clock domain"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "lsu_tile"
lef = "build/lsu_tile/views/lsu_tile.lef"
gds = "build/lsu_tile/final/6_final.gds"
lib = { slow = "build/lsu_tile/views/lsu_tile_slow.lib", fast = "build/lsu_tile/views/lsu_tile_fast.lib" }
