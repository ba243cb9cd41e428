# Placement report

# Sourced after the setup repair that follows placement, with parasitics estimated
# from the placement.
set report_path $::env(LSU_BUILD)/place_report.txt
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count cells by kind
set cells 0
set cell_area 0.0
set slvt 0
set scan_flops 0
set plain_flops 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[string match SDFH* $name]} {
    incr scan_flops
  }
  if {[string match DFFHQN* $name]} {
    incr plain_flops
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# Locate each tile unit by its flops, west edge 0, east edge 1
set core_x [$core xMin]
set core_width [$core dx]
set unit_lines {}
foreach unit {u_load_history u_store_buffer u_return_pipe} {
  set sum 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string first "$unit." [$inst getName]] != 0 || ![[$inst getMaster] isSequential]} {
      continue
    }
    set box [$inst getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0 - $core_x}]
    incr count
  }
  if {$count > 0} {
    lappend unit_lines "${unit}_x [format %.2f [expr {$sum / $count / $core_width}]]"
  }
}

# Time setup at the slow corner and hold at the fast corner
set setup_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]

# Write the figures
set report [open $report_path w]
puts $report "cells $cells"
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "core_area_um2 [format %.1f $core_area]"
puts $report "utilisation_pct [format %.1f $utilisation]"
puts $report "slvt_pct [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]]"
puts $report "scan_flops $scan_flops"
puts $report "plain_flops $plain_flops"
puts $report "setup_wns_ps [format %.1f $setup_wns]"
puts $report "setup_tns_ps [format %.1f $setup_tns]"
puts $report "hold_wns_ps [format %.1f $hold_wns]"
foreach line $unit_lines {
  puts $report $line
}
close $report
puts "report_place: [exec cat $report_path]"

# Show the worst setup path
report_checks -path_delay max -format full_clock_expanded -digits 1

# Save a picture of the placement
if {[info commands save_image] ne ""} {
  save_image -width 1600 $::env(LSU_BUILD)/placed.png
}
