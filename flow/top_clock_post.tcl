# Top clock balance

# Sourced once the tree builder has clocked the bands. A band that is early is delayed
# until its registers' mean arrival meets the tile's registers (the tile's clock pin
# plus its mean insertion delay from the tile's view). Then the register files are
# joined to the tree where it runs about 50 ps ahead of their bank registers, and the
# small clock gates one gate delay ahead of the registers around them.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set delay_master [$db findMaster BUFx4f_ASAP7_75t_L]
set_propagated_clock [all_clocks]
unset_clock_latency [get_pins -of_objects [get_cells -filter "ref_name == lsu_tile" *] -filter "name == clk"]
estimate_parasitics -placement

# Read the tile's insertion delay
set handle [open $::env(LSU_TILE_LATENCY)]
set tile_insertion [string trim [read $handle]]
close $handle

# Count the tile's insertion delay late, as the arrivals here are
# The view gives the mean of the early and late arrivals at the tile's registers, while
# the bands' arrivals below are late ones, which carry the SDC's 5% late derate. Run
# P21 balanced a late band against a mean tile, and flat timing at SS found the tiles'
# registers about 13 ps later than that.
set tile_insertion [expr {$tile_insertion * 1.05}]

# Late arrival at a pin, slow corner
proc ::top_clock_arrival {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  return [get_property [get_pins $name] arrival_max_rise]
}

# Register clock pins below a clock net
# The tree builder leaves dummy loads, buffers whose output drives nothing.
proc ::top_clock_leaves {net} {
  set leaves {}
  if {$net == "NULL"} {
    return $leaves
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set name [$master getName]
    if {[string match ICG* $name]} {
      lappend leaves {*}[::top_clock_leaves [[$inst findITerm GCLK] getNet]]
    } elseif {[regexp {^(BUF|HB)} $name]} {
      lappend leaves {*}[::top_clock_leaves [[$inst findITerm Y] getNet]]
    } else {
      lappend leaves $iterm
    }
  }
  return $leaves
}

# Mean late arrival over a list of pins
proc ::top_clock_mean {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [::top_clock_arrival $iterm]}]
  }
  return [expr {$sum / max(1, [llength $iterms])}]
}

# Put one delay buffer in front of a pin
proc ::top_clock_delay {iterm name} {
  set block [ord::get_db_block]
  set input [$iterm getNet]
  # at the pin itself: a tile's outline starts 116 um from its clock pin, and a buffer
  # at the tile's corner put 150 ps of wire on the clock of tile 4 in run P11
  set box [$iterm getBBox]
  set inst [odb::dbInst_create $block $::top_clock_delay_master $name]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  $iterm disconnect
  $iterm connect $output
}
set ::top_clock_delay_master $delay_master

# Move tree buffers that stand far from their loads
# The legaliser after this script places them on rows near the spot given here.
source [file join [file dirname [info script]] tourmalet_lsu tree_buffers.tcl]
estimate_parasitics -placement

# Give each band a buffer of its own at its tap
# A band buffer stands among its registers, and bands 1 to 7 stood 47 to 128 um from
# their taps in runs P24 to P27, in the channels between tiles and the strip west of
# them; that wire loaded the tap net that also clocks the tile. On P27's global route
# tile 7, whose band ran 128 um to the west edge, was clocked 8 ps after tiles 1 to 6,
# and tile 0, whose band stood beside its tap, 5 ps before them. A buffer beside the
# trunk buffer now feeds each band that stands more than 10 um from it, so every tap
# drives its tile's pin and one buffer input a few microns away.
set isolated 0
for {set row 0} {$row < 8} {incr row} {
  set band [$block findInst clk_band_$row]
  set tap [$block findInst clk_trunk_2_$row]
  if {$band == "NULL" || $tap == "NULL"} {
    continue
  }
  set band_box [$band getBBox]
  set tap_box [$tap getBBox]
  set distance [expr {(abs([$band_box xMin] - [$tap_box xMin]) + abs([$band_box yMin] - [$tap_box yMin])) / double($dbu)}]
  if {$distance <= 10.0} {
    continue
  }
  set feed [odb::dbInst_create $block $delay_master clk_band_${row}_feed]
  $feed setLocation [$tap_box xMax] [$tap_box yMin]
  $feed setPlacementStatus PLACED
  set band_input [$band findITerm A]
  [$feed findITerm A] connect [$band_input getNet]
  set feed_net [odb::dbNet_create $block clk_band_${row}_feed_net]
  $feed_net setSigType CLOCK
  [$feed findITerm Y] connect $feed_net
  $band_input disconnect
  $band_input connect $feed_net
  incr isolated
}
puts "top_clock_post: $isolated bands fed by a buffer at their tap"
estimate_parasitics -placement

# Balance each band against its tile
set inserted 0
set summary {}
for {set row 0} {$row < 8} {incr row} {
  set band [$block findInst clk_band_$row]
  if {$band == "NULL"} {
    continue
  }
  set tap_net [$block findNet clk_trunk_2_${row}_net]
  set tile_pin ""
  foreach iterm [$tap_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] == "lsu_tile"} {
      set tile_pin $iterm
    }
  }
  if {$tile_pin == ""} {
    error "top_clock_post: no tile on the tap of band $row"
  }
  set leaves [::top_clock_leaves [[$band findITerm Y] getNet]]

  # delay the band while it is early
  # One buffer first measures the step, then the rest of the gap goes in at once and a
  # last buffer can follow. A tile is never delayed: the column ports' budgets count
  # from the top registers' mean arrival and their nets take no hold buffers, so a
  # tile clocked 40 ps late (band 4 in run P12) missed hold at its column inputs by
  # 45 ps. A band later than its tile stays so, and its paths into the tile are repaired.
  set step_delay 0.0
  for {set round 0} {$round < 3} {incr round} {
    set target [expr {[::top_clock_arrival $tile_pin] + $tile_insertion}]
    set band_mean [::top_clock_mean $leaves]
    set gap [expr {$target - $band_mean}]
    if {$round == 1} {
      set step_delay [expr {abs($first_gap - $gap)}]
    }
    if {$gap < 8.0 || ($round > 0 && $step_delay < 1.0)} {
      break
    }
    set count 1
    if {$round == 1} {
      set count [expr {max(1, int(round(abs($gap) / $step_delay)))}]
    }
    for {set index 0} {$index < $count} {incr index} {
      ::top_clock_delay [$band findITerm A] clk_band_${row}_delay_${round}_$index
      incr inserted
    }
    set first_gap $gap
    estimate_parasitics -placement
  }
  lappend summary "band $row: tile [format %.0f $target] ps, registers [format %.0f $band_mean] ps"
}

# Collect the tree's nets and register pins below the bands and their western buffers
# Registers behind clock gates count towards the means, but only nets ahead of every
# gate may feed a register file or a held gate. Run P20 took a gated net for both (a
# register file clocked through a BIST gate, and a drain queue's head gate through an
# entry's gate), which equivalence checking caught.
set tree_nets {}
set register_pins {}
for {set row 0} {$row < 8} {incr row} {
  set nets {}
  foreach name [list clk_band_$row clk_band_${row}_west] {
    set buffer [$block findInst $name]
    if {$buffer != "NULL"} {
      lappend nets [list [[$buffer findITerm Y] getNet] 0]
    }
  }
  while {[llength $nets]} {
    lassign [lindex $nets 0] net gated
    set nets [lrange $nets 1 end]
    if {$net == "NULL"} {
      continue
    }
    if {!$gated} {
      lappend tree_nets $net
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $name]} {
        lappend nets [list [[$inst findITerm Y] getNet] $gated]
      } elseif {[string match ICG* $name]} {
        lappend nets [list [[$inst findITerm GCLK] getNet] 1]
      } elseif {![[$inst getMaster] isBlock]} {
        lappend register_pins $iterm
      }
    }
  }
}

# Arrival and place of each tree net's loads, the taps' included
for {set row 0} {$row < 8} {incr row} {
  set tap [$block findNet clk_trunk_2_${row}_net]
  if {$tap == "NULL"} {
    error "top_clock_post: no tap net for row $row"
  }
  lappend tree_nets $tap
}
set net_points {}
foreach net $tree_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend net_points [list $net [::top_clock_arrival $iterm] [$box xMin] [$box yMin]]
      break
    }
  }
}

# Pick the tree net whose loads see the clock nearest a target
# Each micron of wire to the point counts as 1 ps.
proc ::top_clock_nearest {net_points target x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  set best_cost 1e9
  foreach point $net_points {
    lassign $point net arrival net_x net_y
    set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
    set cost [expr {abs($arrival - $target) + $distance}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best == ""} {
    error "top_clock_post: no tree net near $x $y"
  }
  return $best
}

# Pick the tree net that sees the clock no later than a target, nearest to it
# Each micron of wire to the point counts as 1 ps, as above, and a net counts as early
# enough only with its wire to the point: up to run P27 the wire was left out, and a
# band-6 net early enough at its loads clocked bank 7's register files 13 and 32 ps
# after their bank registers at the tree, 49 and 26 ps after them at the global route.
# A net later than the target is taken only when no net is early enough: a near late
# net had clocked the register files of band 7 44 ps after their bank registers in a
# trial.
proc ::top_clock_ahead {net_points target x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  set best_cost 1e9
  foreach point $net_points {
    lassign $point net arrival net_x net_y
    set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
    if {$arrival + $distance > $target} {
      continue
    }
    set cost [expr {$target - $arrival + $distance}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  if {$best == ""} {
    return [::top_clock_nearest $net_points $target $x $y]
  }
  return $best
}

# Clock the port registers with the registers' mean
# Sign-off holds every register on a port path within 5% of the period (58.8 ps) of the
# mean clock arrival at the registers, at every corner, and the port budgets count from
# that mean. The per-tile command copies stand at the west edge beside their tile's
# control pins, and the tree reached them over the tile from the top-logic column: in
# run P22 they were the 40 port registers over that window at SS (cmt_iter_q[6] 96.2 ps
# after the mean), and in run P23's tree, through the far-register buffers, 66 to 69 ps
# after it. Port registers more than ::top_clock_port_window ps from the mean are
# grouped by place, and each group gets a driver at its centre, fed from the tree net
# that brings it nearest the mean, as the register files are; an early group gets delay
# buffers. Registers behind a clock gate stay where they are.
set ::top_clock_port_window 20.0
set port_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni {clk pclk rst_n presetn scan_en test_mode} && ![string match scan_in* $name]} {
    lappend port_inputs $port
  }
}
set port_cells {}
foreach path [find_timing_paths -from $port_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set cell [get_cells -of_objects [get_property $path endpoint]]
  dict set port_cells [[sta::sta_to_db_inst $cell] getName] 1
}
set ungated {}
foreach net $tree_nets {
  dict set ungated [$net getName] 1
}
set register_mean [::top_clock_mean $register_pins]
set port_count 0
set port_far {}
foreach iterm $register_pins {
  if {![dict exists $port_cells [[$iterm getInst] getName]]} {
    continue
  }
  incr port_count
  if {![dict exists $ungated [[$iterm getNet] getName]]} {
    continue
  }
  if {abs([::top_clock_arrival $iterm] - $register_mean) > $::top_clock_port_window} {
    set box [[$iterm getInst] getBBox]
    lappend port_far [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set port_groups {}
foreach point $port_far {
  lassign $point iterm x y
  set placed 0
  for {set index 0} {$index < [llength $port_groups]} {incr index} {
    lassign [lindex [lindex $port_groups $index] 0] first first_x first_y
    if {abs($x - $first_x) + abs($y - $first_y) <= 40 * $dbu} {
      lset port_groups $index [concat [lindex $port_groups $index] [list $point]]
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend port_groups [list $point]
  }
}
set port_master [$db findMaster BUFx12f_ASAP7_75t_L]
set port_index 0
set port_summary {}
foreach group $port_groups {
  set x 0
  set y 0
  set iterms {}
  set old_nets {}
  foreach point $group {
    lappend iterms [lindex $point 0]
    dict set old_nets [[[lindex $point 0] getNet] getName] [[lindex $point 0] getNet]
    set x [expr {$x + [lindex $point 1]}]
    set y [expr {$y + [lindex $point 2]}]
  }
  set x [expr {int($x / [llength $group])}]
  set y [expr {int($y / [llength $group])}]
  set before [::top_clock_mean $iterms]
  set driver [odb::dbInst_create $block $port_master clk_port_$port_index]
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  set output [odb::dbNet_create $block clk_port_${port_index}_net]
  $output setSigType CLOCK
  [$driver findITerm Y] connect $output
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  incr port_index

  # a driver left without loads goes
  dict for {name net} $old_nets {
    set loads 0
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {[regexp {^(clk_far_|clkbuf_)} [$inst getName]]} {
          set kept {}
          foreach point $net_points {
            if {[lindex $point 0] != $net} {
              lappend kept $point
            }
          }
          set net_points $kept
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $net
          break
        }
      }
    }
  }

  # feed it from the tree, then correct by the measured delay, as for the register files
  set target $register_mean
  set driver_delay 25.0
  set input [$driver findITerm A]
  set best_net ""
  set best_miss 1e9
  for {set round 0} {$round < 4} {incr round} {
    set net [::top_clock_ahead $net_points [expr {$target - $driver_delay}] $x $y]
    if {[$input getNet] != "NULL"} {
      $input disconnect
    }
    $input connect $net
    estimate_parasitics -placement
    set arrival [::top_clock_mean $iterms]
    if {abs($arrival - $target) < $best_miss} {
      set best_net $net
      set best_miss [expr {abs($arrival - $target)}]
    }
    if {$best_miss < 10.0} {
      break
    }
    foreach point $net_points {
      if {[lindex $point 0] == $net} {
        set driver_delay [expr {$arrival - [lindex $point 1]}]
        break
      }
    }
  }
  if {$net != $best_net} {
    $input disconnect
    $input connect $best_net
    estimate_parasitics -placement
    set arrival [::top_clock_mean $iterms]
  }

  # delay the driver while the group is early
  set step_delay 0.0
  for {set round 0} {$round < 3} {incr round} {
    set gap [expr {$target - $arrival}]
    if {$round == 1} {
      set step_delay [expr {abs($first_gap - $gap)}]
    }
    if {$gap < 10.0 || ($round > 0 && $step_delay < 1.0)} {
      break
    }
    set count 1
    if {$round == 1} {
      set count [expr {max(1, int(round($gap / $step_delay)))}]
    }
    for {set index 0} {$index < $count} {incr index} {
      ::top_clock_delay $input clk_port_[expr {$port_index - 1}]_delay_${round}_$index
      incr inserted
    }
    set first_gap $gap
    estimate_parasitics -placement
    set arrival [::top_clock_mean $iterms]
  }
  lappend port_summary "clk_port_[expr {$port_index - 1}]: [llength $iterms] port registers at\
    [format %.0f,%.0f [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] um, [format %.0f $before] ps before,\
    [format %.0f $arrival] ps after, mean [format %.0f $target] ps"
}
estimate_parasitics -placement
puts "top_clock_post: $port_count port registers, $port_index drivers for [llength $port_far] of them"

# Join the register files ahead of their bank registers
# Each register file gets a driver of its own beside its clock pins, since their 50 fF
# would slow a leaf of the tree. The driver's input moves while it misses the target by
# more than 10 ps, up to three times.
set driver_master [$db findMaster BUFx6f_ASAP7_75t_L]
set macros [dict create]
foreach entry $::top_clock_sram_pins {
  dict lappend macros [lindex $entry 0] [lindex $entry 1]
}
set macro_index 0
dict for {inst_name pin_names} $macros {
  # names in the database keep their escapes
  regexp {^g_bank\\\[(\d+)\\\]} $inst_name -> bank
  set bank_leaves {}
  foreach iterm $register_pins {
    if {[string first "g_bank\\\[$bank\\\].u_bank." [[$iterm getInst] getName]] == 0} {
      lappend bank_leaves $iterm
    }
  }
  if {![llength $bank_leaves]} {
    error "top_clock_post: no bank registers clocked for $inst_name"
  }
  set bank_mean [::top_clock_mean $bank_leaves]
  set target [expr {$bank_mean - 50.0}]

  # place the driver at the end of the row west of the clock pins
  # The register file's west halo has no rows, so the driver stands 1 um short of the
  # row's end, clear of its end cap.
  set macro [$block findInst $inst_name]
  set pin_box [[$macro findITerm [lindex $pin_names 0]] getBBox]
  set pin_y [$pin_box yMin]
  set x ""
  set y ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] <= $pin_y && $pin_y < [$row_box yMax] && [$row_box xMax] <= [[$macro getBBox] xMin]} {
      set end [expr {[$row_box xMax] - [$driver_master getWidth] - $dbu}]
      if {$x eq "" || $end > $x} {
        set x $end
        set y [$row_box yMin]
      }
    }
  }
  if {$x eq ""} {
    error "top_clock_post: no row west of $inst_name at its clock pins"
  }
  set driver [odb::dbInst_create $block $driver_master clk_macro_$macro_index]
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  set output [odb::dbNet_create $block clk_macro_${macro_index}_net]
  $output setSigType CLOCK
  [$driver findITerm Y] connect $output
  foreach pin_name $pin_names {
    [$macro findITerm $pin_name] connect $output
  }
  incr macro_index

  # feed it from the tree, then correct by the measured delay
  # The net of the round nearest the target stays.
  set driver_delay 25.0
  set input [$driver findITerm A]
  set best_net ""
  set best_miss 1e9
  for {set round 0} {$round < 4} {incr round} {
    set net [::top_clock_ahead $net_points [expr {$target - $driver_delay}] $x $y]
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set arrival [::top_clock_arrival [$macro findITerm [lindex $pin_names 0]]]
    if {abs($arrival - $target) < $best_miss} {
      set best_net $net
      set best_miss [expr {abs($arrival - $target)}]
    }
    if {$best_miss < 10.0} {
      break
    }
    # The delay counts from the net's listed arrival, since the driver's wire and
    # load also slow the net that feeds it.
    foreach point $net_points {
      if {[lindex $point 0] == $net} {
        set driver_delay [expr {$arrival - [lindex $point 1]}]
        break
      }
    }
  }
  if {$net != $best_net} {
    $input disconnect
    $input connect $best_net
    estimate_parasitics -placement
    set arrival [::top_clock_arrival [$macro findITerm [lindex $pin_names 0]]]
  }

  # delay the driver while the register file is early
  # Near some banks the tree has no net between its taps and its leaves, so the
  # nearest early net is much earlier than the target (bank 7's register files at
  # 133 ps ahead of their bank registers in run P15). One buffer measures the step,
  # then the rest of the gap goes in at once.
  set step_delay 0.0
  for {set round 0} {$round < 3} {incr round} {
    set gap [expr {$target - $arrival}]
    if {$round == 1} {
      set step_delay [expr {abs($first_gap - $gap)}]
    }
    if {$gap < 10.0 || ($round > 0 && $step_delay < 1.0)} {
      break
    }
    set count 1
    if {$round == 1} {
      set count [expr {max(1, int(round($gap / $step_delay)))}]
    }
    for {set index 0} {$index < $count} {incr index} {
      ::top_clock_delay $input clk_macro_[expr {$macro_index - 1}]_delay_${round}_$index
      incr inserted
    }
    set first_gap $gap
    estimate_parasitics -placement
    set arrival [::top_clock_arrival [$macro findITerm [lindex $pin_names 0]]]
  }
  lappend summary "$inst_name: bank registers [format %.0f $bank_mean] ps, register file [format %.0f $arrival] ps"
}
estimate_parasitics -placement

# Registers of a small clock gate over the slew target, behind buffers among them
# The gate drives its registers itself over whatever wire the placement leaves between
# them, and sign-off holds every clock pin to 60 ps at TT. A small gate's registers whose
# clock pin is over the tree's slew target at SS (clock_slew.tcl), on the placement's
# parasitics, are grouped by place (40 um), and each group gets a BUFx12f at its centre,
# fed by the gate. A stronger gate alone does not serve: a drain queue's head registers
# 44 um from their gate stay near 53 ps at TT on the placement's parasitics with the
# strongest gate. Returns the number of buffers.
source [file join [file dirname [info script]] tourmalet_lsu clock_slew.tcl]
proc ::top_clock_gate_split {gate target} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [[$gate findITerm GCLK] getNet]
  set over {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(BUF|HB|INV|ICG)} [$master getName]]} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[::clock_slew::pin_slew $pin] > $target} {
      set box [$inst getBBox]
      lappend over [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set groups {}
  foreach point $over {
    lassign $point iterm x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex [lindex $groups $index] 0] first first_x first_y
      if {abs($x - $first_x) + abs($y - $first_y) <= 40 * $dbu} {
        lset groups $index [concat [lindex $groups $index] [list $point]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $point]
    }
  }
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  foreach group $groups {
    set x 0
    set y 0
    foreach point $group {
      set x [expr {$x + [lindex $point 1]}]
      set y [expr {$y + [lindex $point 2]}]
    }
    set name clk_gate_far_$::top_clock_gate_far_index
    incr ::top_clock_gate_far_index
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {int($x / [llength $group])}] [expr {int($y / [llength $group])}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    foreach point $group {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $output
    }
  }
  return [llength $groups]
}
set ::top_clock_gate_far_index 0

# Join the small clock gates one gate delay ahead of the registers around them
# The target is the mean arrival of the tree's registers within 40 um of the gate, so
# that its own registers are clocked with their neighbours and its enable sees the
# latest clock that allows it.
# ICGx1 drove its nine registers with a 94 ps slew in a trial, and ICGx3 still broke
# the 60 ps clock slew limit at TT on 65 pins (run P19), so ICGx5 drives them.
set gate_summary {}
set gate_master [$db findMaster ICGx5_ASAP7_75t_R]
foreach inst_name $::top_clock_gate_pins {
  set gate [$block findInst $inst_name]
  $gate swapMaster $gate_master
  set box [$gate getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set near {}
  foreach iterm $register_pins {
    set pin_box [[$iterm getInst] getBBox]
    if {abs([$pin_box xMin] - $x) + abs([$pin_box yMin] - $y) < 40 * $dbu} {
      lappend near $iterm
    }
  }
  if {![llength $near]} {
    error "top_clock_post: no tree register within 40 um of $inst_name"
  }
  set target [::top_clock_mean $near]
  set gate_delay 45.0
  set input [$gate findITerm CLK]
  set split 0
  for {set pass 0} {$pass < 2} {incr pass} {
    set gate_leaves [::top_clock_leaves [[$gate findITerm GCLK] getNet]]
    for {set round 0} {$round < 4} {incr round} {
      set net [::top_clock_nearest $net_points [expr {$target - $gate_delay}] $x $y]
      if {[$input getNet] != "NULL"} {
        $input disconnect
      }
      $input connect $net
      estimate_parasitics -placement
      set arrival [::top_clock_mean $gate_leaves]
      if {abs($arrival - $target) < 10.0} {
        break
      }
      set gate_delay [expr {$arrival - [::top_clock_arrival $input]}]
    }
    # registers over the slew target go behind buffers among them, and the gate is
    # joined again
    if {$pass == 0} {
      set split [::top_clock_gate_split $gate [::clock_slew_target tree]]
      if {$split == 0} {
        break
      }
      estimate_parasitics -placement
    }
  }
  if {$split > 0} {
    lappend gate_summary "$inst_name: $split buffers for registers over the slew target"
  }
  lappend gate_summary "$inst_name: registers near [format %.0f $target] ps, gate [format %.0f [::top_clock_arrival $input]] ps, its registers [format %.0f $arrival] ps"
}
estimate_parasitics -placement

# Report the result
foreach line $gate_summary {
  puts "top_clock_post: $line"
}
foreach line $summary {
  puts "top_clock_post: $line"
}
foreach line $port_summary {
  puts "top_clock_post: $line"
}
puts "top_clock_post: $inserted delay buffers, [llength $::top_clock_sram_pins] register-file clock pins joined,\
  [llength $::top_clock_gate_pins] small clock gates joined"
foreach entry $::top_clock_sram_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  puts "top_clock_post: $inst_name/$pin_name clocked at [format %.0f [::top_clock_arrival $iterm]] ps"
}

# Hold the register clock pins' slew
# The repair (clock_slew.tcl) strengthens the driver of each register clock pin still
# over the tree's target at SS on the placement's parasitics, the register files'
# drivers among them; the legaliser in post_cts.tcl places the larger cells.
::clock_slew_repair [::clock_slew_target tree] {estimate_parasitics -placement}

# Keep the repairs off the trunk and the row buffers
# On run P29 the setup repair below swapped the trunk's entry, root and northern repeater,
# three of its northern buffers and row 5's buffers to SLVT and left the rest LVT, and the
# northern tiles' clock pins then came up to 32 ps before the southern ones.
set_dont_touch [get_cells {clk_trunk_* clk_band_*}]

# Repair timing against the built tree
source [file join [file dirname [info script]] post_cts.tcl]
