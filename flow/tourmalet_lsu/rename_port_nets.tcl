# Rename internal nets that carry a port's name, on a routed top
#
# Run P19 was placed before flow/scan_repeaters.tcl renamed the net that a scan output
# port leaves behind when it moves to its last repeater. That net kept the port's name,
# so the written netlist gave one name to two nets, and the repeaters closed them into a
# loop (23 scan outputs). This ECO renames each such net on the routed database, as the
# fixed script now does at placement, and writes the database, DEF and netlist again.
# Net names are not in the GDS, so the layout is unchanged.
# Run as: make -C $FLOW_HOME DESIGN_CONFIG=.../tourmalet_lsu/config.mk WORK_HOME=... \
#   RUN_SCRIPT=flow/tourmalet_lsu/rename_port_nets.tcl run
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL" || [$net getName] eq [$bterm getName]} {
    continue
  }
  set other [$block findNet [$bterm getName]]
  if {$other == "NULL"} {
    continue
  }
  $other rename [string map {[ _ ] {}} [$bterm getName]]_core
  incr renamed
}
puts "rename_port_nets: $renamed nets renamed"
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
