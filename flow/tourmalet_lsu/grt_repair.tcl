# Global-route repair settings

# Design repair keeps its wire-length bound
source [file join [file dirname [info script]] repair_design.tcl]

# Read the constraints again before timing repair
# The port budgets count from the register nearest the mean clock arrival, which the
# constraints pick on the parasitics loaded when they are read. The clock tree step
# wrote them on its placement estimate; timing repair here runs on the global route's
# (the flow estimates them just before it), so they are read again first, with the
# tree built.
if {[info commands ::lsu_repair_timing_helper_unread] eq ""} {
  rename ::repair_timing_helper ::lsu_repair_timing_helper_unread
  proc ::repair_timing_helper {args} {
    set ::clock_tree_built 1
    read_sdc $::env(LSU_SDC)
    puts "grt_repair: constraints read again on the global route's parasitics, reference [get_full_name [lindex [at_mean_arrival clk] end]]"
    ::lsu_repair_timing_helper_unread {*}$args
  }
}
