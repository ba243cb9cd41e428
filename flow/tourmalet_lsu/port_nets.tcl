# Pass-through column ports (PRE_GLOBAL_PLACE_TCL)
#
# A column port on the west edge faces its tile's pin across the 2.16 um margin, and
# its net joins that pin and nothing else. The flow's port buffering gave each such
# port a buffer, and the placer could only put it in a channel between tiles, since
# the margin holds no rows: 1,552 nets then ran up to the channels and back, and global
# routing of run P10 overflowed over the tiles (GRT-0116). These nets are set
# don't-touch here, so that port buffering and repair leave them as straight wires;
# the tile's own port buffers drive and receive them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL"} {
    continue
  }
  # west edge only: the scan ports on the south edge get repeaters
  set box [$bterm getBBox]
  if {[$box xMin] > $dbu} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  if {[[[[lindex $iterms 0] getInst] getMaster] getName] ne "lsu_tile"} {
    continue
  }
  $net setDoNotTouch 1
  incr kept
}
puts "port_nets: $kept pass-through column port nets set don't-touch"
if {$kept == 0} {
  error "port_nets: no pass-through column port found"
}
