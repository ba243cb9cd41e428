include = "signoff/lsu_tile.limits.toml"
design = "designs/lsu_tile.json"

[files]
synth = "build/lsu_tile/synth.v"
odb = "build/lsu_tile/orfs/results/asap7/lsu_tile/base/6_final.odb"
gds = "build/lsu_tile/orfs/results/asap7/lsu_tile/base/6_final.gds"

# The tile's ECO stage only swaps threshold flavours on the routed database: clock gates
# short of enable setup to their LVT or SLVT twins (flow/gate_eco.tcl), then the drivers of
# nets near the slew limit to their SLVT twins (flow/slew_eco.tcl). Sign-off compares the
# final database with the routed one that the stage started from.
[frozen]
start = "build/lsu_tile/routed.odb"
keep = ["logic", "placement", "clock_tree", "pins", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6"]
except = ["u_store_buffer.g_entry*.u_entry.u_gate.u_cell"]
reason = "the ECO stage swaps threshold flavours in place and leaves the routing as it is; the store-buffer entries' clock gates are clock-tree cells, which the clock-gate ECO swaps"

[[mode]]
name = "func"
sdc = ["constraints/lsu_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsu_tile.sdc"]

# PE-column ports: 470 ps outside the top plus the top's buffer and wire
[[timing.port]]
name = "col_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# commit and squash from the top's registers, misspeculation out to the top's pins
[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.650]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# bank read data from the top's register at the tile's east edge
[[timing.port]]
name = "xb_rd_data*"
modes = ["func"]
input_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# requests and drains out over up to 500 um of top bus; credits, acknowledgments and configuration in
[[timing.port]]
name = "xb_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.700]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# synchronous reset from the top's per-tile reset register
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.550]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "sts_*"
modes = ["func"]
output_ns = [0.0, 0.700]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Scan ports outside shift mode carry half the functional period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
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

# clock, reset and scan enable in func
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# the banks around the tile in the top's bench
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# Scan flops replace the plain flops after the floorplan; functional mode holds the scan enable low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location"
