# Clock-pin slew repair on the top

# Sign-off holds the slew at every register clock pin to 60 ps at TT. The flow's sessions
# time SS and FF only, and a pin's slew at SS is at least its slew at TT (the same wire
# and load, a weaker driver), so a clock pin held under a target at SS is held under it
# at TT. Sourced by the tree step (top_clock_post.tcl), the global route's clock balance
# (grt_clock.tcl) and the routed ECO (route_eco.tcl); each calls ::clock_slew_repair
# after its own clock edits, with the parasitics of its stage loaded.
#
# The repair makes drivers stronger and adds no clock stage, so no register is clocked
# later for it: the driver of each net with a register clock pin over the target moves
# one step up its ladder a round (BUF and ICG sizes in their flavour, then the largest
# size to SLVT), and the parasitics are estimated again, for up to eight rounds. A
# stronger driver clocks its registers a little earlier; the balance and the timing
# repairs that follow each call see that. Drivers marked dont_touch (the trunk and the
# row buffers) are left, and every pin still over the target is printed.

namespace eval ::clock_slew {
  variable ladders {
    BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
    ICG {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC}
  }
}

# Target at SS for each stage, in ps
# TOP_CLOCK_SLEW_TREE, _GRT and _ROUTE override them.
proc ::clock_slew_target {stage} {
  set defaults {tree 45.0 grt 50.0 route 55.0}
  set name TOP_CLOCK_SLEW_[string toupper $stage]
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return [dict get $defaults $stage]
}

# Worst slew of a pin over both edges and every corner (the session's unit is the ps)
proc ::clock_slew::pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# Register clock pins over a target, each with its slew and its net's driving instance
# ::clock_slew::worst keeps the worst slew of all of them.
proc ::clock_slew::over {target} {
  variable worst
  set result {}
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    set slew [::clock_slew::pin_slew $pin]
    set worst [expr {max($worst, $slew)}]
    if {$slew <= $target} {
      continue
    }
    set driver ""
    foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set driver [sta::sta_to_db_inst [get_cells -of_objects $other]]
    }
    lappend result [list $pin $slew $driver]
  }
  return $result
}

# The next stronger master of a driver, or "" at the top of its ladder
proc ::clock_slew::stronger {master_name} {
  variable ladders
  if {![regexp {^([A-Z]+)(x[0-9a-zA-Z]+)_ASAP7_75t_(R|L|SL)$} $master_name -> family size flavour]} {
    return ""
  }
  if {![dict exists $ladders $family]} {
    return ""
  }
  set ladder [dict get $ladders $family]
  set index [lsearch -exact $ladder $family$size]
  if {$index < 0} {
    return ""
  }
  if {$index + 1 < [llength $ladder]} {
    return [lindex $ladder [expr {$index + 1}]]_ASAP7_75t_$flavour
  }
  if {$flavour ne "SL"} {
    return $family${size}_ASAP7_75t_SL
  }
  return ""
}

# Strengthen the drivers of clock pins over the target, a step a round
# estimate is the command that loads the stage's parasitics again after a round ("" for
# none: an extracted design keeps its parasitics when only a driver's master changes).
# Returns the names of the instances whose master changed.
proc ::clock_slew_repair {target estimate} {
  set db [ord::get_db]
  set changed [dict create]
  set first [::clock_slew::over $target]
  puts [format "clock_slew: %d of %d register clock pins over %.1f ps at the slow corner, worst %.1f ps" \
    [llength $first] [llength [all_registers -clock_pins]] $target $::clock_slew::worst]
  set pins $first
  for {set round 0} {$round < 8 && [llength $pins]} {incr round} {
    set drivers [dict create]
    foreach entry $pins {
      set driver [lindex $entry 2]
      if {$driver ne "" && ![$driver isDoNotTouch]} {
        dict set drivers [$driver getName] $driver
      }
    }
    set steps 0
    dict for {name driver} $drivers {
      set old [[$driver getMaster] getName]
      set new [::clock_slew::stronger $old]
      if {$new eq ""} {
        continue
      }
      set master [$db findMaster $new]
      if {$master eq "NULL"} {
        error "clock_slew: no master $new for $name"
      }
      $driver swapMaster $master
      dict set changed $name 1
      incr steps
      puts "clock_slew: round $round, $name $old -> $new"
    }
    if {$steps == 0} {
      break
    }
    if {$estimate ne ""} {
      {*}$estimate
    }
    set pins [::clock_slew::over $target]
  }
  foreach entry $pins {
    lassign $entry pin slew driver
    set driver_name [expr {$driver eq "" ? "no cell" : "[$driver getName] ([[$driver getMaster] getName])"}]
    puts [format "clock_slew: left %s at %.1f ps, driven by %s" [get_full_name $pin] $slew $driver_name]
  }
  puts [format "clock_slew: %d drivers strengthened, %d register clock pins still over %.1f ps, worst %.1f ps" \
    [dict size $changed] [llength $pins] $target $::clock_slew::worst]
  return [dict keys $changed]
}
