# Tree buffers far from their loads

# Move clock buffers that stand far from their loads
# The tree step can leave a tree buffer far from the loads it drives. In run P20, whose
# legaliser moved no cell more than 63 um, one band-0 buffer stood at the west edge,
# 159 um from its four loads in the top-logic column, and added about 270 ps at FF to 40
# registers. Each such buffer goes to its loads' centre. Only the tree builder's buffers
# with two loads or more are moved: the trunk script places its own, and repair's
# repeaters on long clock wires stand apart from their loads on purpose.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::tree_buffers_moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf_* $name] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set points {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} {
      set box [[$iterm getInst] getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $points] < 2} {
    continue
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set x [expr {$x / [llength $points]}]
  set y [expr {$y / [llength $points]}]
  set spread 0
  foreach point $points {
    set spread [expr {max($spread, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
  }
  set box [$inst getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
  if {$distance > 50 * $dbu && $spread < $distance / 2} {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    lappend ::tree_buffers_moved $inst
    puts "tree_buffers: moved $name [format %.1f [expr {$distance / double($dbu)}]] um to its [llength $points] loads"
  }
}
puts "tree_buffers: [llength $::tree_buffers_moved] clock buffers moved"

# Give far registers a clock buffer of their own
# The tree step can hang registers on a leaf buffer or a clock gate that stands far from
# them. In run P21 all 55 clock pins over the 60 ps slew limit at TT sat 53 to 164 um
# from their driver: a band-0 leaf buffer in the top-logic column clocked the command
# copies cmt_iter_q and sq_iter_q at the west edge across the tile (295 ps, and 64 ps
# after the port registers' mean), a drain queue's clock gate its head registers 100 um
# away (97 ps), and four band-1 leaf buffers in the channel east-side registers 53 to
# 78 um away (61 to 84 ps). The other bands reach their west-edge registers through a
# leaf buffer of their own at the west edge. Registers farther than
# ::tree_buffers_far_um from the buffer or gate that clocks them are grouped by place,
# and each group gets a buffer at its centre, fed from the same net.
set ::tree_buffers_far_um 50
set ::tree_buffers_group_um 40
set far_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set far_index 0
set far_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  set driver_name [[[$driver getInst] getMaster] getName]
  if {![regexp {^(BUF|ICG)} $driver_name]} {
    continue
  }
  lappend far_nets [list $net $driver]
}
foreach entry $far_nets {
  lassign $entry net driver
  set box [[$driver getInst] getBBox]
  set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^(BUF|HB|INV|ICG)} [$master getName]]} {
      continue
    }
    set pin_box [[$iterm getInst] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {abs($x - $driver_x) + abs($y - $driver_y) > $::tree_buffers_far_um * $dbu} {
      lappend far [list $iterm $x $y]
    }
  }
  # group the far registers: each joins the first group whose first member is near
  set groups {}
  foreach point $far {
    lassign $point iterm x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex [lindex $groups $index] 0] first first_x first_y
      if {abs($x - $first_x) + abs($y - $first_y) <= $::tree_buffers_group_um * $dbu} {
        lset groups $index [concat [lindex $groups $index] [list $point]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $point]
    }
  }
  foreach group $groups {
    set x 0
    set y 0
    foreach point $group {
      set x [expr {$x + [lindex $point 1]}]
      set y [expr {$y + [lindex $point 2]}]
    }
    set x [expr {int($x / [llength $group])}]
    set y [expr {int($y / [llength $group])}]
    set name clk_far_$far_index
    incr far_index
    set inst [odb::dbInst_create $block $far_master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    foreach point $group {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $output
    }
    puts "tree_buffers: $name clocks [llength $group] registers of [$net getName],\
      [format %.0f [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]] um from its driver"
  }
}
puts "tree_buffers: $far_index buffers for far registers"
