# Top clock trunk

# The core clock runs from its pin to a balanced north-south trunk with one tap per tile
# row. Each tap drives its tile's clock pin and a band buffer, under which the tree
# builder clocks the top registers of that row. The register files come off the clock
# here and are joined again after the tree, ahead of their bank registers.
set block [ord::get_db_block]
set db [ord::get_db]

# Estimate the clock wires as routed
# The platform estimates clock wires at 51 ohm/um; M4 has 20. On run P21's tree the
# platform's figure read the tiles' clock pins 58 ps and the top registers 92 ps later
# than the routed, extracted design did (slow corner, means), so the bands were
# balanced about 34 ps early against the tiles. M4's figures read them within 4 and
# 9 ps of the routed ones, M5's within 17 and 10 ps. The setting holds for the tree
# step: the later steps use global routing and extraction.
set_wire_rc -clock -layer M4
set dbu [$block getDbUnitsPerMicron]
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_L]
set band_master [$db findMaster BUFx12f_ASAP7_75t_L]
set site_um 0.054
set row_um 0.27

# Place one clock buffer and give it an output net
proc ::top_clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  set x_grid [expr {int(round($x / $::top_clock_site_um)) * round($::top_clock_site_um * $dbu)}]
  set y_grid [expr {int(round($y / $::top_clock_row_um)) * round($::top_clock_row_um * $dbu)}]
  $inst setLocation $x_grid $y_grid
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}
set ::top_clock_site_um $site_um
set ::top_clock_row_um $row_um

# Find the tiles and their clock pins, south to north
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "lsu_tile"} {
    set box [[$inst findITerm clk] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend tiles [list $y [expr {[$box xMax] / double($dbu)}] $inst]
  }
}
set tiles [lsort -real -index 0 $tiles]
if {[llength $tiles] != 8} {
  error "top_clock: found [llength $tiles] tiles, expected 8"
}

# Take every sink off the clock net
set sinks {}
foreach iterm [$clock_net getITerms] {
  lappend sinks $iterm
  $iterm disconnect
}

# Build the trunk from the pin to the taps
set trunk_x [expr {[lindex $tiles 0 1] + 3.0}]
set tap_y {}
foreach tile $tiles {
  lappend tap_y [lindex $tile 0]
}
set port_box [$clock_port getBBox]
set entry [::top_clock_buffer clk_trunk_entry $trunk_master $clock_net \
  [expr {[$port_box xMin] / double($dbu) - 4.0}] [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]]

# Split the clock at the middle of the trunk
# The pin stands at mid-die, not at the trunk's middle. Fed from the entry buffer
# directly, the two halves took unequal repeaters from repair and the southern tiles
# were clocked about 50 ps after the northern ones at FF (run P19).
set root_y [expr {([lindex $tap_y 0] + [lindex $tap_y end]) / 2.0}]
set root [::top_clock_buffer clk_trunk_root $trunk_master $entry $trunk_x $root_y]

# Each level halves the span, down to one tap per row
# The first level's buffers stand about 170 um from the root, so each gets a repeater
# halfway, placed here so that both halves match.
set level_nets [list $root]
set spans [list $tap_y]
set depth 0
while {[llength [lindex $spans 0]] > 1} {
  set next_nets {}
  set next_spans {}
  foreach net $level_nets span $spans {
    set half [expr {[llength $span] / 2}]
    foreach part [list [lrange $span 0 [expr {$half - 1}]] [lrange $span $half end]] {
      set y [expr {([lindex $part 0] + [lindex $part end]) / 2.0}]
      set name clk_trunk_${depth}_[llength $next_nets]
      set input $net
      if {$depth == 0} {
        set input [::top_clock_buffer clk_trunk_repeater_[llength $next_nets] $trunk_master $net \
          $trunk_x [expr {($root_y + $y) / 2.0}]]
      }
      lappend next_nets [::top_clock_buffer $name $trunk_master $input $trunk_x $y]
      lappend next_spans $part
    }
  }
  set level_nets $next_nets
  set spans $next_spans
  incr depth
}
set tap_nets $level_nets

# Route the trunk on a rule of its own
# On run P25 the routed trunk clocked tiles 2 and 3 about 30 ps after tiles 0 and 7,
# though the tree (P20) and the global route (P24) left all eight within 11 ps. The
# trunk's levels ran on M5 at the same length in every branch, 84 or 168 um, yet
# the extracted delay of a level grew by 12 to 17 ps on the branches through the
# die's middle, where the crossbar wires fill the M5 tracks beside the trunk, and by
# 5 ps or less at the ends. Twice the spacing keeps the crossbar wires off the
# neighbouring tracks, so that the coupling no longer depends on the branch. The
# tracks this costs are few: 18 nets.
# The rule keeps the layers' default width. Run P28 routed the trunk at twice the
# width on M4 to M7, and those widths (0.048 and 0.064 um) are not in the layers'
# LEF58_WIDTHTABLE (M4 and M5: 0.024, 0.12, ...; M6 and M7: 0.032, 0.16, ...); where a
# 0.048 um M5 wire ended on a via, the via's 0.024 um wide M5 cut cover stood 3 nm past
# the wire's end, and the router left 9 Rect Only markers on clk_trunk_entry_net.
set trunk_rule clk_trunk_rule
create_ndr -name $trunk_rule -spacing {M2:M7 *2}
set trunk_nets 0
foreach net [$block getNets] {
  if {[string match clk_trunk_* [$net getName]]} {
    assign_ndr -ndr $trunk_rule -net [$net getName]
    incr trunk_nets
  }
}
puts "top_clock: rule $trunk_rule on $trunk_nets trunk nets"

# Join each tile to its tap and give the row a band buffer
set band_nets {}
foreach tile $tiles tap $tap_nets {
  set inst [lindex $tile 2]
  set row [lsearch -exact $tap_nets $tap]
  [$inst findITerm clk] connect $tap
  lappend band_nets [::top_clock_buffer clk_band_$row $band_master $tap [expr {$trunk_x + 4.0}] [lindex $tile 0]]
}

# Hand each register and clock gate to the band of its row
# A clock gate with a few registers drives them itself. The tree builder would give it
# a subtree of two buffer levels and then clock the gate about 190 ps ahead of its
# registers, which its enable, launched by those registers, cannot afford (run P10:
# -45 ps on the drain queues' head gates). Such gates come off the clock here and are
# joined after the tree, one gate delay ahead of the registers around them.
set ::top_clock_sram_pins {}
set ::top_clock_gate_pins {}
set small_gate_sinks 16
set band_count [lrepeat 8 0]
set west_sinks [lrepeat 8 {}]
set tile_east 0.0
foreach tile $tiles {
  set tile_east [expr {max($tile_east, [[[lindex $tile 2] getBBox] xMax] / double($dbu))}]
}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getName] == "lsu_tile"} {
    continue
  }
  if {[$master isBlock]} {
    lappend ::top_clock_sram_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    continue
  }
  if {[string match ICG* [$master getName]]
      && [llength [[[$inst findITerm GCLK] getNet] getITerms]] <= $small_gate_sinks + 1} {
    lappend ::top_clock_gate_pins [$inst getName]
    continue
  }
  set box [$inst getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set row 0
  for {set index 1} {$index < 8} {incr index} {
    if {$y > ([lindex $tap_y [expr {$index - 1}]] + [lindex $tap_y $index]) / 2.0} {
      set row $index
    }
  }
  # keep the registers west of the tiles apart
  if {([$box xMin] + [$box xMax]) / 2.0 / $dbu < $tile_east} {
    lset west_sinks $row [concat [lindex $west_sinks $row] [list $iterm]]
    continue
  }
  $iterm connect [lindex $band_nets $row]
  lset band_count $row [expr {[lindex $band_count $row] + 1}]
}

# Remove the band buffer of a row without top registers
foreach net $band_nets count $band_count {
  if {$count == 0} {
    set buffer [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# Give the registers west of the tiles a tree of their own
# A row's registers stand mostly in the top-logic column, and a few west of the tiles or
# in the channels between them. With both in one tree, the sink region spans the tile,
# and the tree builder, which gives each branch at least 40% of the sink clusters, hands
# the western branch clusters of the column. Its buffer then clocked them over a wire
# across the tile and back, and the long-wire repair put a repeater there (run P28: band
# 3's latest registers at 629 ps, behind 74.6 ps of wire). The western registers get a
# buffer among them, fed by a buffer beside their tap. Hung on the band's net instead,
# that buffer shared one tree with the band's clock gates, and the gates on its branch
# were clocked about 40 ps late.
set west_nets {}
foreach tap $tap_nets group $west_sinks row {0 1 2 3 4 5 6 7} {
  if {![llength $group]} {
    continue
  }

  # place the buffer at the register nearest the group's centre
  set points {}
  set x 0.0
  set y 0.0
  foreach iterm $group {
    set box [[$iterm getInst] getBBox]
    lappend points [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    set x [expr {$x + [lindex $points end 0] / [llength $group]}]
    set y [expr {$y + [lindex $points end 1] / [llength $group]}]
  }
  set nearest [lindex [lsort -real -index 0 [lmap point $points {
    list [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}] {*}$point
  }]] 0]
  set feed [::top_clock_buffer clk_band_${row}_west_feed $band_master $tap [expr {$trunk_x + 4.0}] [lindex $tiles $row 0]]
  set west_net [::top_clock_buffer clk_band_${row}_west $band_master $feed [lindex $nearest 1] [lindex $nearest 2]]
  foreach iterm $group {
    $iterm connect $west_net
  }
  lappend west_nets [$west_net getName]
}

# Name the nets the tree builder is to buffer
# Listed nets are the only ones built, so every clock gate's output and the APB clock
# go in with the bands.
set tree_nets {}
foreach net $band_nets count $band_count {
  if {$count > 0} {
    lappend tree_nets [$net getName]
  }
}
lappend tree_nets {*}$west_nets
set pclk_net [[$block findBTerm pclk] getNet]
lappend tree_nets [$pclk_net getName]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]
      && [lsearch -exact $::top_clock_gate_pins [$inst getName]] < 0} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets [join $tree_nets " "]]
puts "top_clock: trunk of $depth levels to 8 taps, band sinks $band_count, western sinks [lmap group $west_sinks {llength $group}],\
  [llength $::top_clock_sram_pins] register-file clock pins held, [llength $::top_clock_gate_pins] small clock gates held,\
  [llength $tree_nets] nets for the tree"
