# Clock balance on the global route

# Sourced by the flow's global-route step once its repairs are done (POST_GLOBAL_ROUTE_TCL),
# on the global route's parasitics. The clock balance (clock_eco.tcl) puts its delay
# buffers in here, the legaliser places them with every other cell locked, and the global
# router routes their nets, so that detailed routing routes the balanced tree at once. Up
# to run P26 the balance ran only after detailed routing, and its buffers cost the router
# a pass of their own (40 to 47 min on the top); it still runs there, and adds buffers only
# to a group of clock pins that the routing left more than its tolerance early.
#
# It runs after the flow's timing repair, not ahead of it: the resizer stopped with
# EST-0104 on the first repair after buffers made in the database (run P27), and the
# resizer's own insert_buffer crashed in the legaliser there. The repair after detailed
# routing sees the balanced clock.
set block [ord::get_db_block]
global_route -start_incremental
set ::clock_eco_prefix clk_grt_eco
source [file join [file dirname [info script]] clock_eco.tcl]
set ::clock_eco_prefix clk_eco

# Place the new buffers without moving any other cell
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match clk_grt_eco_* [$inst getName]]} {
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

# Hold the register clock pins' slew on the global route (clock_slew.tcl)
# The balance's delay buffers drive the registers of a leaf driver that also feeds
# other clock cells. The larger cells are placed with every other cell locked, and their
# nets routed again.
source [file join [file dirname [info script]] clock_slew.tcl]
estimate_parasitics -global_routing
global_route -start_incremental
set resized [::clock_slew_repair [::clock_slew_target grt] {estimate_parasitics -global_routing}]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized [$inst getName]] < 0} {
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

# The guides that detailed routing reads come from the database; the file is written
# again for the record.
write_guides $::env(RESULTS_DIR)/route.guide
