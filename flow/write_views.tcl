# Timing view and abstract

# Load one corner
# Each corner is written in a session of its own. With several corners loaded, the fast
# view takes the slow clock-to-output and hides hold misses at the top.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner [lindex $::env(CORNERS) 0]
set stage $::env(VIEW_SOURCE)
read_db $::env(RESULTS_DIR)/$stage.odb

# Read the constraints without port drivers
# A driving cell on the clock port would be counted into every arc of the view.
set ::lsu_view 1
read_sdc $::env(LSU_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Annotate parasitics
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}

# Write the views
# Once the clock tree is built, its latency goes into the arcs and the source latency
# is zero. A placed block has no tree yet and keeps an ideal clock.
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Record the mean insertion delay, which the top's clock tree balances against
set latency [open $::env(LSU_BUILD)/$::env(DESIGN_NAME)_$corner.latency w]
puts $latency [format %.1f [mean_clock_arrival clk]]
close $latency

# Write the timing view and the abstract
write_timing_model -scene $corner $::env(LSU_BUILD)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(LSU_BUILD)/$::env(DESIGN_NAME).lef
}
