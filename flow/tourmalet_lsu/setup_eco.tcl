# Setup ECO on the routed top, by threshold voltage

# Sign-off counts the top's port budgets from the mean clock arrival at its registers on
# the extracted design. Flat timing across the hierarchy reads the same constraints with
# the tiles' registers in that mean, which are clocked later, so an input path that the top
# meets by a few picoseconds fails there (run P25: +0.009 ps at sign-off, -11.9 ps flat).
# This stage gives the top's setup paths a margin: it swaps the cells of every path at SS
# within TOP_ECO_SETUP_MARGIN ps (default 30) of a miss to their SLVT twins, and undoes a
# swap that leaves a hold path through the cell under TOP_ECO_HOLD_MARGIN ps (default 8)
# and worse than before. A twin has the same footprint and pins, so the routing stays as
# it is and only the GDS is written again.
#
# The shared threshold ECO (flow/vt_eco.tcl) reads the constraints before the
# parasitics, so its port reference is the estimated one. Here the parasitics come first,
# as sign-off orders them, and the constraints are read once, on the extracted design.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(LSU_SDC)

set setup_margin 30.0
if {[info exists ::env(TOP_ECO_SETUP_MARGIN)]} {
  set setup_margin $::env(TOP_ECO_SETUP_MARGIN)
}
set hold_margin 8.0
if {[info exists ::env(TOP_ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(TOP_ECO_HOLD_MARGIN)
}
set rounds 12
if {[info exists ::env(TOP_ECO_ROUNDS)]} {
  set rounds $::env(TOP_ECO_ROUNDS)
}
set block [ord::get_db_block]
set db [ord::get_db]
puts [format "setup_eco: before, setup %.2f ps, hold %.2f ps" \
  [worst_slack -max] [worst_slack -min]]

# Worst hold slack through an output pin (the session's unit is the ps)
proc ::setup_eco_hold {pin} {
  set paths [find_timing_paths -through $pin -path_delay min -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return 1e6
  }
  return [get_property [lindex $paths 0] slack]
}

# Swap the cells of the paths under the margin, a round at a time
set swapped 0
set undone 0
set refused [dict create]
for {set round 0} {$round < $rounds} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $setup_margin -sort_by_slack]
  if {![llength $paths]} {
    break
  }
  # Collect the cells first: a later search frees these paths.
  set candidates {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[string equal [get_property $pin direction] output]} {
        lappend candidates [get_full_name $pin]
      }
    }
  }
  set path_count [llength $paths]
  set changed 0
  foreach pin_name [lsort -unique $candidates] {
    set pin [get_pins $pin_name]
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $refused $name]} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
      continue
    }
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[string match SDFH* $master_name] || [string match ICG* $master_name]} {
      continue
    }
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master_name -> base flavour]} {
      continue
    }
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin == "NULL"} {
      continue
    }
    set hold_before [::setup_eco_hold $pin]
    $inst swapMaster $twin
    set hold_after [::setup_eco_hold $pin]
    if {$hold_after < $hold_margin && $hold_after < $hold_before} {
      $inst swapMaster $master
      dict set refused $name 1
      incr undone
      puts [format "setup_eco: kept %s (%s), hold through it %.2f ps as SLVT" $name $master_name $hold_after]
      continue
    }
    incr swapped
    incr changed
  }
  puts [format "setup_eco: round %d, %d paths under %.1f ps, %d cells swapped, worst setup %.2f ps" \
    $round $path_count $setup_margin $changed [worst_slack -max]]
  if {$changed == 0} {
    break
  }
}
puts [format "setup_eco: after, setup %.2f ps, hold %.2f ps" \
  [worst_slack -max] [worst_slack -min]]
puts "setup_eco: $swapped cells swapped to SLVT, $undone swaps undone for hold"
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

# Tie the supply pins of the trunk and row buffers to VDD and VSS
# The clock step inserts these cells after the power grid's global_connect and then marks
# them dont_touch (flow/top_clock_post.tcl). The flow's final report connects late cells
# again, but global_connect passes over dont_touch cells, so on run P30 their 146 supply
# pins reached this stage on no net, although the cells sit on the rows' rails. No step
# after this one changes them: the mark is lifted for the connection and set again.
set untied {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend untied $inst
      break
    }
  }
}
foreach inst $untied {
  $inst setDoNotTouch 0
}
global_connect
foreach inst $untied {
  $inst setDoNotTouch 1
}
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
puts "setup_eco: [llength $untied] dont_touch cells tied to the supply nets, $open_pins supply pins left on no net"
if {$open_pins > 0} {
  error "setup_eco: $open_pins supply pins are on no net"
}

# Write the database and the views that the GDS and sign-off read
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
