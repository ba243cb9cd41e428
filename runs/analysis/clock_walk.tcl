# Analysis only (not part of the flow): clock path stage by stage under one parasitic source.
# ANA_MODE=grt: 5_1_grt.odb with the global route read from its guides; ANA_MODE=drt: the
# pre-ECO routed database with its extraction.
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
proc walk {iterm} {
  set block [ord::get_db_block]
  set sink "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set out {}
  while {$iterm ne "NULL" && $iterm ne ""} {
    set inst [$iterm getInst]
    set pn "[$inst getName]/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    set arr [get_property [get_pins $pn] arrival_max_rise]
    set drv ""
    foreach o [$net getITerms] { if {[$o isOutputSignal]} { set drv $o } }
    set len 0
    set npins [llength [$net getITerms]]
    lappend out [format "  %-70s %8.1f  net %-40s pins %3d wire %7.1f um" $pn $arr [$net getName] $npins $len]
    if {$drv eq ""} { break }
    set dinst [$drv getInst]
    set dpn "[$dinst getName]/[[$drv getMTerm] getName]"
    set darr [get_property [get_pins $dpn] arrival_max_rise]
    lappend out [format "  %-70s %8.1f  \[%s\]" $dpn $darr [[$dinst getMaster] getName]]
    set in [$dinst findITerm A]
    if {$in eq "NULL"} { set in [$dinst findITerm CLK] }
    set iterm $in
  }
  puts "== $sink"
  foreach l [lreverse $out] { puts $l }
}
foreach {c t} $::env(ANA_SINKS) {
  set inst [sta::sta_to_db_inst [get_cells $c]]
  walk [$inst findITerm $t]
}
foreach b $::env(ANA_LEAVES) {
  set inst [[ord::get_db_block] findInst $b]
  set o [$inst findITerm Y]
  foreach it [[$o getNet] getITerms] {
    if {$it ne $o && [$it isInputSignal]} { walk $it; break }
  }
}
foreach n $::env(ANA_NETS) { report_net -digits 3 $n }
foreach n $::env(ANA_NETS) {
  if {$mode eq "grt"} {
    catch {report_wire_length -net $n -global_route -verbose}
  } else {
    catch {report_wire_length -net $n -detailed_route -verbose}
  }
}
