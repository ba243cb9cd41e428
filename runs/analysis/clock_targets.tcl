# Analysis only: the clock targets of the top on a final database, at one corner
# (CORNERS=slow or fast, a session each): the late arrival at each tile's clock pin, and
# each register file's lead on the mean late arrival of its bank's registers.
# Reads RESULTS_DIR/6_final.odb and 6_final.spef with the top's constraints.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(LSU_SDC)
set corner [lindex $::env(CORNERS) 0]
set pins {}
foreach cell [get_cells -filter "ref_name == lsu_tile" *] {
  set pin [get_pins [get_full_name $cell]/clk]
  lappend pins [list [get_full_name $cell] [get_property $pin arrival_max_rise]]
}
set values [lmap p $pins {lindex $p 1}]
foreach p [lsort -index 0 $pins] { puts [format "TARGETS %s tile_pin %s %.1f" $corner {*}$p] }
puts [format "TARGETS %s tile_pins_apart %.1f" $corner [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
set sums [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  set name [get_full_name $pin]
  if {[regexp {^g_bank\[(\d+)\]\.u_bank\.} $name -> bank] && ![string match *u_macro* $name]} {
    dict lappend sums $bank [get_property $pin arrival_max_rise]
  }
}
set leads {}
foreach cell [get_cells -filter "ref_name == fakeregfile_128x64" -hierarchical *] {
  set name [get_full_name $cell]
  regexp {^g_bank\[(\d+)\]} $name -> bank
  set arrivals [dict get $sums $bank]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set rf [get_property [get_pins $name/rclk] arrival_max_rise]
  lappend leads [expr {$mean - $rf}]
  puts [format "TARGETS %s register_file %s bank_mean %.1f rclk %.1f lead %.1f" $corner $name $mean $rf [expr {$mean - $rf}]]
}
puts [format "TARGETS %s register_file_lead %.1f to %.1f" $corner [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
