# Repeaters on the top's scan nets

# Sourced after the resizer's design repair. The scan ports sit on the south edge, up
# to 600 um from the tiles and chain ends that they serve, and the resizer leaves a net
# between a port and a block pin without repeaters. Each such stretch longer than
# 80 um gets a repeater every 80 um on the straight line between its ends.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::scan_repeater_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set ::scan_repeater_step [expr {80 * $dbu}]
set ::scan_repeaters 0

# Centre of a pin or port
proc ::scan_point {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Put repeaters on a net between a driving point and one load
# The load moves to the last repeater's output.
proc ::scan_repeat {net from load} {
  set block [ord::get_db_block]
  set to [::scan_point $load]
  set distance [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  set count [expr {int($distance / $::scan_repeater_step)}]
  if {$count == 0} {
    return
  }
  set current $net
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / ($count + 1)}]
    set x [expr {int([lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0]))}]
    set y [expr {int([lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1]))}]
    set name scan_repeater_$::scan_repeaters
    set inst [odb::dbInst_create $block $::scan_repeater_master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $current
    set current [odb::dbNet_create $block ${name}_net]
    [$inst findITerm Y] connect $current
    incr ::scan_repeaters
  }
  $load disconnect
  $load connect $current
}

# The single input pin on a net, if it has exactly one
proc ::scan_single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return [expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}]
}

# The output pin driving a net
proc ::scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set net [$bterm getNet]
  if {$net == "NULL"} {
    continue
  }

  # scan inputs: follow the port through its buffers to the load
  if {[string match {scan_in\[*} $port]} {
    set from [::scan_point $bterm]
    while {1} {
      set load [::scan_single_load $net]
      if {$load == ""} {
        break
      }
      set inst [$load getInst]
      ::scan_repeat $net $from $load
      if {![string match BUF* [[$inst getMaster] getName]]} {
        break
      }
      set output [$inst findITerm Y]
      set from [::scan_point $output]
      set net [$output getNet]
    }
  }

  # scan outputs: follow the port back through its buffers to the driver
  # The port moves to the last repeater's net. Its old net keeps the port's name, which
  # the written netlist would then give to two nets, joined by the repeaters into a
  # loop: that net is renamed.
  if {[string match {scan_out\[*} $port]} {
    set port_net $net
    set load $bterm
    while {1} {
      set driver [::scan_driver $net]
      if {$driver == ""} {
        break
      }
      ::scan_repeat $net [::scan_point $driver] $load
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        break
      }
      set load [$inst findITerm A]
      set net [$load getNet]
      if {[::scan_single_load $net] == ""} {
        break
      }
    }
    if {[$bterm getNet] != $port_net && [$port_net getName] eq $port} {
      $port_net rename [string map {[ _ ] {}} $port]_core
    }
  }
}
puts "scan_repeaters: $::scan_repeaters repeaters on the scan nets"
