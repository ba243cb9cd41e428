# Placement repair settings

# Repair only setup after placement
# Until the tree is built, each tile's clock pin carries the slow corner's insertion
# delay, so hold read at the fast corner is wrong by up to 90 ps. Hold is repaired
# after the tree.
if {[info commands ::lsu_repair_timing_both] eq ""} {
  rename ::repair_timing ::lsu_repair_timing_both
  proc ::repair_timing {args} {
    ::lsu_repair_timing_both -setup {*}$args
  }
}
