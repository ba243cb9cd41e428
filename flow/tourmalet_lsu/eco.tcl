# Timing and electrical ECO on the routed top

# Repairs the routed database against its extracted parasitics: slew and capacitance
# first, then setup and hold. Only new and resized cells and misplaced clock buffers
# move, and only their nets are routed again. Detailed routing moved the clock trunk's arrivals by up
# to 35 ps from the estimate that the repair after global routing used (run P19: hold
# at tile 3's read-crossbar inputs went from +10 ps to -25 ps at FF), which only a
# repair on the routed database sees. ECO_HOLD_MARGIN and ECO_SETUP_MARGIN are in ps.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
read_sdc $::env(LSU_SDC)
set hold_margin 5
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
set setup_margin 0
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  set setup_margin $::env(ECO_SETUP_MARGIN)
}
set block [ord::get_db_block]
if {[info exists ::env(NUM_CORES)]} {
  set_thread_count $::env(NUM_CORES)
}

# Take out the fillers and open an incremental global route
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# Move clock buffers that stand far from their loads
source [file join [file dirname [info script]] tree_buffers.tcl]
set moved $::tree_buffers_moved

# Unroute the moved buffers' nets
# They go unextracted below, which on their now short wires costs little.
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Extract the routed database and read it for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco_input.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_eco_input.spef
}
puts "eco: before repair, clock buffers moved"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Note every cell and its master
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}


# Repair slew and capacitance, then setup, then hold
# Only misses are repaired here. With the placement's wire-length bound and a 15 ps hold
# margin, a trial on run P19 changed 3,513 cells and left 38,000 routing violations
# after the first pass of detailed routing.
repair_design -verbose
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# Find the new and the resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] cells new or resized"
lappend changed {*}$moved

# Legalise only the changed cells
# Every other placed cell is locked for the legaliser, then released again.
set locked {}
set changed_names {}
foreach inst $changed {
  dict set changed_names [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the changed cells' nets again
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $nets] nets to route again"
global_route -end_incremental
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
detailed_route {*}$route_args -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
check_antennas

# Fill and connect the supplies again
filler_placement $::env(FILL_CELLS)
global_connect

puts "eco: [llength $changed] cells changed, [dict size $nets] nets routed again"

# Write the database and the views that the GDS and sign-off read
# As in the final report, the DEF leaves out the routing obstructions.
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]

# Extract the repaired database and report it
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
puts "eco: after repair"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
