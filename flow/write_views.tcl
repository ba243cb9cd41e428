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

# Mark the tree as built in a block with blocks below it
# The top's settings name the tile's insertion delay (LSU_TILE_LATENCY), and until the
# tree is marked as built the top's constraints clock each tile pin at minus that delay
# as an ideal clock. Run P26's views were written so: every arc through a tile was about
# 540 ps off at SS (hold at col_ld_valid[0] -229.3 ps, +313.1 ps with the tree's
# arrival at the tile pin). The tile's constraints only propagate the clock with the
# flag, which the lines below do anyway; its views are written as before (byte for byte
# on run T9's database).
set has_blocks 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set has_blocks 1
    break
  }
}
set ::clock_tree_built [expr {$has_blocks && [string index $stage 0] >= 4}]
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

# Write the timing view
set view $::env(LSU_BUILD)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -scene $corner $view

# Measure the clock tree paths with the sinks' own trees
# Only a block with blocks below it (the top, over the tiles) needs this.
if {$has_blocks} {
  # write_timing_model picks the earliest and latest sink by a latency that includes the
  # tile's tree behind its clock pin, but writes only the arrival at that pin, so the
  # top's maximum came out below its minimum. The model is written without derating.
  unset_timing_derate
  sta::redirect_string_begin
  report_clock_latency -include_internal_latency -digits 3
  set report [split [sta::redirect_string_end] "\n"]
  set tree_latency [dict create]
  foreach line $report {
    if {[regexp {^Clock (\S+)$} $line -> clock_name]} {
      set port [get_full_name [get_property [get_clocks $clock_name] sources]]
    } elseif {[regexp {^(rise|fall) -> (rise|fall)$} $line -> source_edge sink_edge]} {
      set sense [expr {$source_edge eq $sink_edge ? "positive_unate" : "negative_unate"}]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> early late]} {
      dict set tree_latency $port $sense min_clock_tree_path $sink_edge $early
      dict set tree_latency $port $sense max_clock_tree_path $sink_edge $late
    }
  }
  if {[dict size $tree_latency] == 0} {
    error "write_views.tcl: no clock latency in the report"
  }

  # Write them into the view
  set handle [open $view]
  set lines [split [read -nonewline $handle] "\n"]
  close $handle
  set handle [open $view w]
  foreach line $lines {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    regexp {timing_sense : (\S+);} $line -> sense
    regexp {timing_type : (\S+);} $line -> arc_type
    regexp {cell_(rise|fall)\(} $line -> sink_edge
    if {[regexp {^(\s*values\(")[^"]*("\);)$} $line -> head tail]
        && [dict exists $tree_latency $pin $sense $arc_type $sink_edge]} {
      set line "$head[dict get $tree_latency $pin $sense $arc_type $sink_edge]$tail"
    }
    puts $handle $line
  }
  close $handle
}

# Write the abstract
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(LSU_BUILD)/$::env(DESIGN_NAME).lef
}

# Widen the top's obstructions to its outline
# write_abstract_lef draws them over the block's bounding box, which stops short of the
# north edge where no shape reaches it. The tile's abstract keeps its open strips, in
# which the top routes over the tile edges.
if {$corner eq "slow" && $has_blocks} {
  set abstract $::env(LSU_BUILD)/$::env(DESIGN_NAME).lef
  set handle [open $abstract]
  set lef [read $handle]
  close $handle
  set obstructions_start [string first "\n  OBS\n" $lef]
  set obstructions [string range $lef $obstructions_start end]
  set outline [format "RECT  %.3f %.3f %.3f %.3f ;" {*}[ord::get_die_area]]
  regsub -all {RECT [^;]*;} $obstructions $outline obstructions
  set handle [open $abstract w]
  puts -nonewline $handle "[string range $lef 0 [expr {$obstructions_start - 1}]]$obstructions"
  close $handle
}
