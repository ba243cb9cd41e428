# Tourmalet-LSU synthesis

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Keep the per-tile registers apart
# The per-tile reset and controller command registers share their inputs, so register
# merging would leave one flop driving all tiles. They are found by the wires they
# drive: a selection by cell name found none, and the reset copies had been merged.
yosys proc
setattr -set keep 1 w:tile_rst_n w:cmt_valid_q w:cmt_iter_q w:sq_valid_q w:sq_iter_q %u %u %u %u %ci1 t:\$dff %i

# Map generic logic, flat
synth -flatten -top $::env(DESIGN_NAME) {*}$::env(SYNTH_ARGS) \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Drop what no cell implements
chformal -remove
delete t:\$print

# Name registers after their RTL signals
renames -wire
opt -purge

# Gate register enables
# Groups of at least a byte get an ICG. Its test enable is tied low here and joined to
# scan_en by the scan swap after the floorplan, so that shift reaches every gated flop.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 8

# Map flip-flops to the primary threshold voltage
dfflibmap -liberty $::env(DFF_LIB_FILE) {*}$lib_dont_use_args
opt
setundef -zero

# Map logic without SLVT
# Every threshold voltage has the same area, so ABC would take SLVT wherever it is
# faster. Mapping to LVT and RVT leaves SLVT to the timing repair, which swaps it in
# only on failing paths and so keeps the share within the specification's limit.
set synth_dont_use {}
foreach pattern [env_var_or_empty SYNTH_DONT_USE] {
  lappend synth_dont_use -dont_use $pattern
}
abc {*}$abc_args {*}$synth_dont_use
splitnets
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Report and check
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

# Write the netlist
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
