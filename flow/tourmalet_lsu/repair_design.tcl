# Wire-length bound for design repair

# Give every design repair a wire-length bound
# The command broadcast runs about 340 um from its pins to the per-tile copies. Repaired
# for slew alone, those nets reached 872 ps after detailed routing (run P19), since the
# estimate before routing read them far faster. A repeater every 150 um holds them.
# Shorter bounds cost delay on the crossbar buses: 100 um gave 1,866 repeaters in an
# ECO trial on run P19, with the resizer's warning that under 151 um they add delay.
if {[info commands ::lsu_repair_design_unbounded] eq ""} {
  rename ::repair_design ::lsu_repair_design_unbounded
  proc ::repair_design {args} {
    ::lsu_repair_design_unbounded -max_wire_length 150 {*}$args
  }
}
