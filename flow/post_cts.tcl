# Timing repair after the clock tree

# Read the constraints again against the built tree
set ::clock_tree_built 1
read_sdc $::env(LSU_SDC)
estimate_parasitics -placement

# Repair setup and hold, then legalise
repair_timing_helper
detailed_placement
check_placement -verbose
