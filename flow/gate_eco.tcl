# Clock-gate ECO on the routed block, by threshold voltage

# The squash inputs (ctl_sq_iter) reach every store-buffer entry's clock-gate enable
# through the tag comparison, about 14 cells deep. The gates sit near the tree's root,
# about 195 ps ahead of their registers, and the RVT gate's enable setup is 74 ps at SS,
# so on the routed tile of run T10 those paths missed by up to 25.6 ps. The flow's
# repairs leave clock gates alone (they are on the dont-use list), and an LVT or SLVT
# twin sets up in less time: 40 ps for the SLVT gate on that path. This stage swaps
# every clock gate whose enable has less than GATE_ECO_MARGIN ps (default 15) of setup
# slack to its LVT twin, or to its SLVT twin where the LVT one leaves it under the
# margin. A faster gate also clocks its registers earlier, so a swap that leaves a hold
# path from them under GATE_ECO_HOLD_MARGIN ps (default 4) and worse than before goes
# back one flavour. A twin has the same footprint and pins, so the routing stays as it
# is. The parasitics are read first and the constraints once, as sign-off orders them.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(LSU_SDC)

set margin 15.0
if {[info exists ::env(GATE_ECO_MARGIN)]} {
  set margin $::env(GATE_ECO_MARGIN)
}
set hold_margin 4.0
if {[info exists ::env(GATE_ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(GATE_ECO_HOLD_MARGIN)
}
set db [ord::get_db]
set block [ord::get_db_block]

# Worst setup slack at a gate's enable
proc ::gate_eco_setup {inst} {
  set paths [find_timing_paths -to [get_pins [$inst getName]/ENA] -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    error "gate_eco: no timed path to [$inst getName]/ENA"
  }
  return [get_property [lindex $paths 0] slack]
}

# Worst hold slack of the paths from a gate's registers
proc ::gate_eco_hold {inst} {
  set registers {}
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {[[$sink getMaster] isSequential]} {
        lappend registers [get_cells [$sink getName]]
      } elseif {[string match BUF* [[$sink getMaster] getName]]} {
        lappend nets [[$sink findITerm Y] getNet]
      }
    }
  }
  set paths [find_timing_paths -from $registers -path_delay min -group_path_count 1]
  if {![llength $paths]} {
    return 1e6
  }
  return [get_property [lindex $paths 0] slack]
}

# Twin of a master in another flavour
proc ::gate_eco_twin {master flavour} {
  regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] "_ASAP7_75t_$flavour" name
  set twin [[ord::get_db] findMaster $name]
  if {$twin eq "NULL"} {
    error "gate_eco: no master $name"
  }
  return $twin
}

# Swap the gates short of the margin
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
puts "gate_eco: [llength $gates] clock gates, margin $margin ps, hold margin $hold_margin ps"
set swapped [dict create]
foreach inst $gates {
  set before [::gate_eco_setup $inst]
  if {$before >= $margin} {
    continue
  }
  set hold_before [::gate_eco_hold $inst]
  set start [$inst getMaster]
  set kept $start
  foreach flavour {L SL} {
    if {[string match *_$flavour [$kept getName]]} {
      continue
    }
    $inst swapMaster [::gate_eco_twin $start $flavour]
    set hold [::gate_eco_hold $inst]
    if {$hold < $hold_margin && $hold < $hold_before} {
      puts [format "gate_eco: %s kept as %s, its %s twin leaves hold from its registers at %.1f ps" \
        [$inst getName] [$kept getName] $flavour $hold]
      $inst swapMaster $kept
      break
    }
    set kept [$inst getMaster]
    if {[::gate_eco_setup $inst] >= $margin} {
      break
    }
  }
  if {$kept ne $start} {
    dict set swapped [$inst getName] [$kept getName]
  }
  puts [format "gate_eco: %s %s -> %s, enable setup %.1f -> %.1f ps, hold from its registers %.1f -> %.1f ps" \
    [$inst getName] [$start getName] [$kept getName] $before [::gate_eco_setup $inst] \
    $hold_before [::gate_eco_hold $inst]]
}
puts "gate_eco: [dict size $swapped] clock gates swapped"

# Report the result
# The constraints pick the port budgets' reference register by clock arrival, which
# the swaps moved, so they are read again as sign-off will read them.
read_sdc $::env(LSU_SDC)
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
