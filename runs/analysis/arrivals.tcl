# Analysis only: late arrival at SS of every register clock pin and tile/macro clock pin,
# under ANA_MODE grt (setRC), grtcal (setRC with the clock-calibrated capacitance of
# ANA_CAL "layer value ..."), or drt (extraction).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set mode $::env(ANA_MODE)
if {$mode ne "drt"} {
  read_db $::env(RESULTS_DIR)/5_1_grt.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {$mode eq "grtcal"} {
    foreach {layer cap} $::env(ANA_CAL) {
      set_layer_rc -layer $layer -capacitance $cap -resistance [dict get $::env(ANA_RES) $layer]
    }
  }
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
set out [open $::env(ANA_OUT) w]
foreach pin [all_registers -clock clk -clock_pins] {
  puts $out "[get_full_name $pin] [get_property $pin arrival_max_rise]"
}
close $out
