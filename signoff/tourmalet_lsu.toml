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

# Scan ports outside shift mode carry half the functional period, far more than the
# wire to the first or from the last flop of a chain needs.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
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
