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
