# Analysis only: wire capacitance and routed length by layer of every top clock net,
# under one parasitic source (ANA_MODE grt or drt), as in clock_walk.tcl.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set mode $::env(ANA_MODE)
if {$mode eq "grt"} {
  read_db $::env(RESULTS_DIR)/5_1_grt.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  set ::clock_tree_built 1
  read_sdc $::env(LSU_SDC)
  pin_access
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -global_routing
} else {
  read_db $::env(RESULTS_DIR)/5_2_route_pre_eco.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_clock_input.spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(LSU_SDC)
}
set nets {}
foreach n [concat [get_nets clk*] [get_nets clknet*]] { lappend nets [get_full_name $n] }
puts "ANA nets [llength $nets]"
foreach n $nets {
  puts "ANA_NET $n"
  report_net -digits 3 $n
  if {$mode eq "grt"} {
    catch {report_wire_length -net $n -global_route -verbose}
  } else {
    catch {report_wire_length -net $n -detailed_route -verbose}
  }
}
