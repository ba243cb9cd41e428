# Timing ECO on the detail-routed top, inside the router's session

# Sourced by the flow's detailed-routing step right after detailed_route
# (POST_DETAIL_ROUTE_TCL). It extracts the routed design and balances the clock
# (clock_eco.tcl), routes the new clock cells and extracts again. Then it repairs slew
# and capacitance, then setup, then hold against the extracted parasitics, places the
# new and resized cells without moving any other, and routes their nets again with the
# router that still holds the routed design, so that it routes only what changed.
#
# Why here: in run P20 the repair after global routing left hold at -18.7 ps at SS once
# the design was routed (the drain queues' entry registers sit behind their clock gates'
# subtrees, up to 135 ps after the input-word registers that feed them, and the routed
# clock wires differ from the estimate). A separate ECO session on the routed database
# made its router route every net again on top of the existing wires (1.5 million
# markers in its first pass, stopped), so the ECO runs where the router is incremental.
#
# ROUTE_ECO_SETUP_MARGIN, ROUTE_ECO_HOLD_MARGIN and ROUTE_ECO_INPUT_HOLD_MARGIN are in
# ps, ROUTE_ECO_SLEW_MARGIN and ROUTE_ECO_CAP_MARGIN in percent of the limits.
set block [ord::get_db_block]
proc ::route_eco_setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set setup_margin [::route_eco_setting ROUTE_ECO_SETUP_MARGIN 0]
set hold_margin [::route_eco_setting ROUTE_ECO_HOLD_MARGIN 5]
set input_hold_margin [::route_eco_setting ROUTE_ECO_INPUT_HOLD_MARGIN 10]
set tile_hold_margin [::route_eco_setting ROUTE_ECO_TILE_HOLD_MARGIN 13]
set slew_margin [::route_eco_setting ROUTE_ECO_SLEW_MARGIN 10]
set cap_margin [::route_eco_setting ROUTE_ECO_CAP_MARGIN 10]

# Keep the routed database as it stands before the ECO
orfs_write_db $::env(RESULTS_DIR)/5_2_route_pre_eco.odb

# Extract the routed design and annotate every corner
define_process_corner -ext_model_index 0 X
proc ::route_eco_extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Note every cell and its master
proc ::route_eco_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
  }
  return $cells
}

# Place the new and resized cells and route their nets again
# Every other placed cell is locked for the legaliser, then released again. The changed
# cells' nets lose their wires, so that no old wire joins a net that a new buffer split.
proc ::route_eco_route_changed {before} {
  set block [ord::get_db_block]
  set changed {}
  set changed_names {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
      dict set changed_names $name 1
    }
  }
  set locked {}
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
  global_route -end_incremental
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
  puts "route_eco: [llength $changed] cells new or resized, [dict size $nets] nets to route again"
  if {[dict size $nets] > 0} {
    detailed_route {*}$::all_args
  }
}
::route_eco_extract $::env(RESULTS_DIR)/5_2_route_clock_input.spef

# Balance the clock on the extracted arrivals
# The constraints are read first, with the tree built, for the clock's propagation.
set ::clock_tree_built 1
read_sdc $::env(LSU_SDC)
set before [::route_eco_cells]
global_route -start_incremental
source [file join [file dirname [info script]] clock_eco.tcl]
::route_eco_route_changed $before

# Extract the design with its balanced clock
::route_eco_extract $::env(RESULTS_DIR)/5_2_route_eco_input.spef

# Read the constraints again on the extracted parasitics
# The port budgets count from a reference register that the constraints pick, the one
# nearest the mean clock arrival, so they are read once the parasitics that sign-off
# will see are loaded, and with the tree built, as after the clock tree. Up to run P22
# this session read them before the extraction, with no parasitics loaded. Read so on
# P22's routed database, they picked g_bank[0].u_bank.rd_data[28], which the extraction
# clocks at 389.8 ps at FF (early), against sign-off's reference at 332.0 ps; the
# capture clock of the control inputs' worst hold path agreed within 0.1 ps. That is
# why this repair left those inputs at +15 ps or more and sign-off read -18.2 ps.
read_sdc $::env(LSU_SDC)

# Hold margin at the control inputs
# Their earliest arrival comes sooner here by the margin, so the repair below leaves it
# at those inputs; sign-off counts from 0.
set_input_delay {*}[at_mean_arrival clk] -min [expr {-$input_hold_margin}] [get_ports {ctl_cmt_* ctl_sq_*}]

# Hold margin at the tiles' inputs
# The tile's fast view read hold at its inputs 12.8 ps better than flat timing through
# the tile's netlist and parasitics (run P21: +12.1 ps against -0.7 ps at
# g_col[3].u_tile/xb_rd_data[52] at FF), because write_timing_model leaves out the
# SDC's 5% derates (views written with and without them are identical). The tiles'
# clock pins take that much more than the SDC's 8 ps of hold uncertainty during the
# repair below. On P21's layout 17 tile inputs had less than 18 ps.
set tile_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == lsu_tile" *] -filter "name == clk"]
set_clock_uncertainty -hold [expr {8 + $tile_hold_margin}] $tile_clock_pins
puts "route_eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Hold the register clock pins' slew (clock_slew.tcl), then repair slew and
# capacitance, then setup, then hold
# A driver's new master keeps its net's extracted parasitics; its nets are routed again
# with the repairs' changes.
set before [::route_eco_cells]
global_route -start_incremental
source [file join [file dirname [info script]] clock_slew.tcl]
::clock_slew_repair [::clock_slew_target route] ""
set_dont_use $::env(DONT_USE_CELLS)
# In run P21 four pins that this repair left under the 320 ps limit read 342 ps at SS
# in sign-off, so slew and capacitance keep a margin.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
::route_eco_route_changed $before
