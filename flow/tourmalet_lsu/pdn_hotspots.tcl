# Top-logic and register-file column straps

# Under the power virus the column between the tiles and the register files holds the
# top's worst drop (run P26: 9.21 mV on VDD, 7.28 mV on VSS). About half of it builds up
# in the M7 to M9 feed from the bumps, the rest in the M5 straps, the M2-M5 via stacks
# and the follow-pin rails. So the M5 and M6 straps over the column get half the pitch
# of the rest of the die. With sign-off's powers and feed points on run P26's database
# the column's worst drop falls to 7.20 mV on VDD and 4.89 mV on VSS, and the die's
# worst moves to the register files' pins (8.53 and 6.10 mV). The added M5 straps take
# 60 of the column's 958 M5 tracks, where the routed wires of run P26 fill about 470 at
# mid-height. The added M6 straps take 11 of every 84 M6 tracks, where they fill about 3%.

# Find the column from the placed tiles and register files
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set tile_edges {}
set macro_edges {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    lsu_tile { lappend tile_edges [expr {[$box xMax] / double($dbu)}] }
    fakeregfile_128x64 { lappend macro_edges [expr {[$box xMin] / double($dbu)}] }
  }
}
if {$tile_edges eq {} || $macro_edges eq {}} {
  error "pdn_hotspots: no placed tiles and register files to find the column from"
}
set column_west [tcl::mathfunc::max {*}$tile_edges]
set column_east [tcl::mathfunc::min {*}$macro_edges]

# Add M5 straps halfway between the column's straps, clear of the tile and macro halos
# A strap pair spans 0.312 um.
set first [expr {int(ceil(($column_west + 0.5 - $core_x - 3.0) / 5.4))}]
set last [expr {int(floor(($column_east - 1.0 - 0.312 - $core_x - 3.0) / 5.4))}]
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
  -offset [expr {3.0 + $first * 5.4}] -number_of_straps [expr {$last - $first + 1}]

# Add M6 straps halfway between the existing ones
# They stop at the tile and macro halos, so they fill the column and the channels.
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 3.213

# Add M7 straps over the register-file column and its pin halo
# With the bumps of both rails on one 50 um array, each rail has a bump only every 100 um
# along the register-file column, and most of the column's drop builds up in the M9 and
# M7 straps that feed it from north and south. So the M7 straps from the pin halo to the
# east edge get a quarter of the die's pitch. A pair's east edge lies 1.776 um east of
# its first strap's centre. An estimate on run P29's placed database, with sign-off's
# powers and the flow's layer resistances, put the die's worst drop at 8.27 mV on VDD and
# 7.98 mV on VSS, against 10.96 and 10.57 mV without them. The straps take about 90 of
# the 250 M7 tracks east of 165 um.
set core_east [expr {[[$block getCoreArea] xMax] / double($dbu)}]
foreach shift {3.7 6.4 9.1} {
  set first_pair [expr {int(ceil(($column_east - 5.0 - $core_x - $shift) / 10.8))}]
  set last_pair [expr {int(floor(($core_east - 1.776 - $core_x - $shift) / 10.8))}]
  if {$last_pair >= $first_pair} {
    add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.96 -pitch 10.8 \
      -offset [expr {$shift + $first_pair * 10.8}] -number_of_straps [expr {$last_pair - $first_pair + 1}]
  }
}
