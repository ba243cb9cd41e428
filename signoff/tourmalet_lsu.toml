include = ["signoff/tourmalet_lsu.limits.toml", "signoff/tourmalet_lsu.bumps.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/tourmalet_lsu/synth.v"
odb = "build/tourmalet_lsu/orfs/results/asap7/tourmalet_lsu/base/6_final.odb"
gds = "build/tourmalet_lsu/orfs/results/asap7/tourmalet_lsu/base/6_final.gds"

# The top's setup ECO stage (flow/tourmalet_lsu/setup_eco.tcl) only swaps cells of setup
# paths to their SLVT twins on the routed database: sign-off compares the final database
# with the routed one that the stage started from.
[frozen]
start = "build/tourmalet_lsu/routed.odb"
keep = ["logic", "placement", "clock_tree", "pins", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the setup ECO stage swaps threshold flavours in place and leaves the routing as it is"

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

# The APB interface crosses from pclk to clk by a four-phase handshake: the request and
# its acknowledge each pass a two-flop synchroniser, and the bundle on either side is
# held stable while its strobe is up, taken on the synchronised strobe.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.reg_req", "u_regfile.reg_ack"]
modes = ["func"]
reason = "APB request into the core clock and its acknowledge back, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.reg_addr", "u_apb_slave.reg_wdata", "u_apb_slave.reg_write"]
modes = ["func"]
reason = "address, write data and direction, held from the request's rise to the acknowledge; the register file takes them on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.reg_rdata", "u_regfile.reg_error"]
modes = ["func"]
reason = "read data and error, held while the acknowledge is up; the APB slave takes them on the synchronised acknowledge"

# The APB slave starts an access on PSEL in the setup phase and holds it until PREADY, so
# PENABLE adds nothing; no register has a bit above 23, so the top byte of PWDATA is
# never read (RTL: lsu_apb_slave, lsu_regfile).
[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB inputs that the slave does not need: it starts on PSEL in the setup phase and holds the access until PREADY, and no register has a bit above 23"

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
