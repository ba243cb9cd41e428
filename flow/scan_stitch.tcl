# Scan chain stitching

# Sourced after global placement, so that the placement of every flop is known and
# the resizer buffers the new nets. Each clock domain gets its own chains, which take
# the domain's flops in a serpentine through rows of the core, cut into equal runs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]

# Chains of each level, by clock port
# The top's chains 0 to 31 run through the tiles and are joined in the RTL.
set ::scan_chains [dict create]
if {$level == "lsu_tile"} {
  dict set ::scan_chains clk {0 1 2 3}
} elseif {$level == "tourmalet_lsu"} {
  dict set ::scan_chains clk {32 33 34 35 36 37 38}
  dict set ::scan_chains pclk {39}
} else {
  error "scan_stitch: no chains defined for $level"
}
set row_um 5.4
set ::scan_port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# Trace a clock pin back to its port through clock gates and buffers
proc scan_clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net == "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Serpentine order: rows from south to north, west to east in even rows
proc ::scan_serpentine_key {x y core item} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set row [expr {int(($y - [$core yMin]) / ($::scan_row_um * $dbu))}]
  return [list $row [expr {$row % 2 ? -$x : $x}] $item]
}
proc ::scan_serpentine {keyed} {
  return [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
}
set ::scan_row_um $row_um

# Group the scan flops by clock port
# A synchroniser's first stage travels with its second, so that it feeds only that
# flop and never ends a chain.
set domains [dict create]
set second_stage [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^(.*_sync)\.q[$]} $name -> prefix]} {
    dict set second_stage $prefix $inst
    continue
  }
  set port [scan_clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $::scan_chains $port]} {
    error "scan_stitch: $name is clocked from '$port', which has no chains"
  }
  dict lappend domains $port $inst
}

# Order each domain and cut it into chains
set stitched 0
set chain_lengths {}
dict for {port flops} $domains {
  set chains [dict get $::scan_chains $port]

  # group the flops by the clock net that reaches them
  # Neighbours on one chain then share a clock gate and mostly a leaf of the tree, which
  # keeps the shift paths clear of hold misses from the skew between gated branches.
  set core [$block getCoreArea]
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }

  # order the groups by their centres and the flops of each group, both in a serpentine
  set group_keys {}
  dict for {group members} $groups {
    set x_sum 0.0
    set y_sum 0.0
    foreach inst $members {
      set box [$inst getBBox]
      set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0}]
      set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $members]
    lappend group_keys [::scan_serpentine_key [expr {$x_sum / $count}] [expr {$y_sum / $count}] $core $group]
  }
  set ordered {}
  foreach group_key [::scan_serpentine $group_keys] {
    set keyed {}
    foreach inst [dict get $groups [lindex $group_key 2]] {
      set box [$inst getBBox]
      lappend keyed [::scan_serpentine_key [expr {([$box xMin] + [$box xMax]) / 2.0}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0}] $core $inst]
    }
    foreach entry [::scan_serpentine $keyed] {
      set inst [lindex $entry 2]
      lappend ordered $inst
      if {[regexp {^(.*_sync)\.meta[$]} [$inst getName] -> prefix]} {
        if {![dict exists $second_stage $prefix]} {
          error "scan_stitch: no second stage for [$inst getName]"
        }
        lappend ordered [dict get $second_stage $prefix]
        dict unset second_stage $prefix
      }
    }
  }

  # cut into runs of equal length, never after a first stage
  set count [llength $ordered]
  set runs [llength $chains]
  set start 0
  for {set index 0} {$index < $runs} {incr index} {
    set end [expr {($count * ($index + 1)) / $runs}]
    if {$end < $count && [regexp {_sync\.meta[$]} [[lindex $ordered [expr {$end - 1}]] getName]]} {
      incr end
    }
    set run [lrange $ordered $start [expr {$end - 1}]]
    set start $end
    set chain [lindex $chains $index]

    # join the scan input port to the first flop
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in == "NULL" || $scan_out == "NULL"} {
      error "scan_stitch: no scan ports for chain $chain"
    }
    set previous [$scan_in getNet]
    if {$previous == "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $previous
    }

    # join each flop's shift input to the output before it
    foreach inst $run {
      set shift_in [$inst findITerm SI]
      $shift_in disconnect
      $shift_in connect $previous
      set previous [[$inst findITerm QN] getNet]
      incr stitched
    }

    # move the scan output port off its tie onto a buffer after the last flop
    # The buffer keeps the port's load off the flop's functional net.
    set tied [$scan_out getNet]
    $scan_out disconnect
    set last_box [[lindex $run end] getBBox]
    set port_buffer [odb::dbInst_create $block $::scan_port_buffer scan_out_buffer_$chain]
    $port_buffer setLocation [$last_box xMin] [$last_box yMin]
    $port_buffer setPlacementStatus PLACED
    [$port_buffer findITerm A] connect $previous
    set port_net [odb::dbNet_create $block scan_out_$chain]
    [$port_buffer findITerm Y] connect $port_net
    $scan_out connect $port_net
    if {$tied != "NULL" && [llength [$tied getBTerms]] == 0} {
      set loads 0
      set drivers {}
      foreach iterm [$tied getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach driver $drivers {
          if {[string match TIE* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
          }
        }
        odb::dbNet_destroy $tied
      }
    }
    lappend chain_lengths "$chain:[llength $run]"
  }
}

# Refuse to leave a flop off its chain
if {[dict size $second_stage] > 0} {
  error "scan_stitch: synchroniser second stages without a first: [dict keys $second_stage]"
}
puts "scan_stitch: $stitched flops on chains [join $chain_lengths { }]"
if {$stitched == 0} {
  error "scan_stitch: no flop stitched"
}
