include = ["signoff/tourmalet_lsu.limits.toml", "signoff/tourmalet_lsu.bumps.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/tourmalet_lsu/synth.v"
odb = "build/tourmalet_lsu/orfs/results/asap7/tourmalet_lsu/base/6_final.odb"
gds = "build/tourmalet_lsu/orfs/results/asap7/tourmalet_lsu/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tourmalet_lsu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tourmalet_lsu.sdc"]

# Outside shift mode the APB chain's scan ports carry half the APB period, and the
# core chains' 100 ps, since a tile's own scan ports take half the core period.
[[timing.port]]
name = "scan_in[39]"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out[39]"
modes = ["func"]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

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
lef = "build/lsu_tile/lsu_tile.lef"
gds = "build/lsu_tile/orfs/results/asap7/lsu_tile/base/6_final.gds"
lib = { slow = "build/lsu_tile/lsu_tile_slow.lib", typical = "build/lsu_tile/lsu_tile_typical.lib", fast = "build/lsu_tile/lsu_tile_fast.lib" }

# Scan flops replace the plain flops after the floorplan; functional mode holds the scan enable low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location"
