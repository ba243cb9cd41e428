# Flat timing across the hierarchy

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
cd $root

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Read the settings
# Run from the repository root as 'sta -no_splash -exit scripts/flat_timing.tcl'. FLAT_LEVEL
# is top (every tile inside the top) or tile (the tile alone, with its own SDC). FLAT_TILE_RUN
# and FLAT_TOP_RUN name the signoff folders, and FLAT_TOP_NETLIST and FLAT_TOP_SPEF replace the
# top's files. FLAT_TOP_SPEF=none leaves the top's nets without parasitics and fails the run.
# Without FLAT_CORNER and FLAT_MODE, the script starts one sta session for each corner and
# mode, because several corners in one session mix clock latencies.
set level [setting FLAT_LEVEL top]
if {$level ni {top tile}} {
  puts "flat_timing: FLAT_LEVEL must be top or tile, not $level"
  puts "FLAT TIMING FAIL: bad level"
  exit 1
}
set tile_run [file normalize [setting FLAT_TILE_RUN build/signoff/lsu_tile]]
set top_run [file normalize [setting FLAT_TOP_RUN build/signoff/tourmalet_lsu]]
set out [file normalize [setting FLAT_OUT build/hier/flat_timing/$level]]
set skew_limit_ps 100.0
set tile_count 8

# Planned clock lead of the register files
# The clock plan runs each register file about 50 ps ahead of its bank registers, so the
# spread counts a register file's arrival plus this lead.
set macro_lead_ps 50.0
set macro_cell fakeregfile_128x64

# Capture a report
proc capture {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} { error $message }
  return $text
}

# Check one corner and mode
proc run_session {corner mode} {
  global root level tile_run top_run out tile_count
  set started [clock seconds]
  set result [open $out/$corner.$mode.result w]
  set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

  # Read the libraries of the corner
  # OpenSTA passes no edge through an ICG whose ENA or SE is held at 1, so shift mode would
  # leave every gated register untimed. The run-time copies of the sequential libraries drop
  # that arc condition, as signoff does.
  file mkdir $out/liberty
  suppress_msg 1212
  foreach vt {LVT RVT SLVT} {
    foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty $platform/asap7sc7p5t_[format $family $vt $corner]
    }
    set sequential asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    set source [open $platform/$sequential]
    set text [read $source]
    close $source
    set removed [regsub -all {when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
    if {$removed == 0} {
      error "$sequential has no clock-gate arc condition to drop"
    }
    set copy [open $out/liberty/$sequential w]
    puts -nonewline $copy $text
    close $copy
    read_liberty $out/liberty/$sequential
  }
  read_liberty $platform/fakeregfile_128x64.lib
  puts "flat_timing: $corner libraries read ([expr {[clock seconds] - $started}] s)"

  # Read and link the netlists
  set tile_netlist $tile_run/layout/final.v
  set tile_spef $tile_run/parasitics/$corner.spef
  foreach file [list $tile_netlist $tile_spef] {
    if {![file exists $file]} { error "missing $file" }
  }
  read_verilog $tile_netlist
  if {$level eq "top"} {
    set top_netlist [file normalize [setting FLAT_TOP_NETLIST $top_run/layout/final.v]]
    set top_spef [setting FLAT_TOP_SPEF $top_run/parasitics/$corner.spef]
    if {![file exists $top_netlist]} { error "missing $top_netlist" }
    if {$top_spef ne "none" && ![file exists $top_spef]} { error "missing $top_spef" }
    read_verilog $top_netlist
    set design tourmalet_lsu
  } else {
    set design lsu_tile
  }
  set text [capture { set linked [link_design $design] }]
  puts -nonewline $text
  if {!$linked} { error "link_design $design failed" }

  # Refuse black boxes
  # Physical cells without a timing view (taps, fill) may stand as black boxes. Any other
  # module without a Liberty cell or a netlist would hide its paths.
  foreach {line module} [regexp -all -inline -line {module (\S+) not found} $text] {
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $module]} {
      error "module $module has neither a netlist nor a Liberty cell"
    }
  }
  puts "flat_timing: linked [get_name [sta::top_instance]] ([expr {[clock seconds] - $started}] s)"

  # Find the tile instances
  set tiles {}
  if {$level eq "top"} {
    foreach instance [get_cells *] {
      if {[get_property $instance ref_name] eq "lsu_tile"} {
        lappend tiles [get_full_name $instance]
      }
    }
    set tiles [lsort -dictionary $tiles]
    puts "flat_timing: tile instances [join $tiles {, }]"
    if {[llength $tiles] != $tile_count} {
      error "the top holds [llength $tiles] lsu_tile instances, not $tile_count"
    }
    set tile_registers [lrepeat [llength $tiles] 0]
    foreach register [all_registers -cells] {
      set name [get_full_name $register]
      set index [lsearch -exact $tiles [string range $name 0 [string first / $name]-1]]
      if {$index >= 0} { lset tile_registers $index [expr {[lindex $tile_registers $index] + 1}] }
    }
    if {[lsort -unique $tile_registers] in {0 {}} || [llength [lsort -unique $tile_registers]] != 1} {
      error "tile register counts differ or are zero: $tile_registers; a tile is a black box or incomplete"
    }
    puts "flat_timing: [lindex $tile_registers 0] registers in each tile"
  }

  # Read the parasitics
  if {$level eq "top"} {
    if {$top_spef ne "none"} {
      sta::set_path_divider [lindex [exec grep -m1 DIVIDER $top_spef] 1]
      if {![read_spef $top_spef]} { error "read_spef $top_spef failed" }
    }
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $tile_spef] 1]
    foreach tile $tiles {
      if {![read_spef -path $tile $tile_spef]} { error "read_spef -path $tile failed" }
    }
  } else {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $tile_spef] 1]
    if {![read_spef $tile_spef]} { error "read_spef $tile_spef failed" }
  }
  sta::set_path_divider /
  puts "flat_timing: parasitics read ([expr {[clock seconds] - $started}] s)"

  # Count drivers without parasitics
  # A driver with no load (a dummy clock load, an unused scan input) needs none. Every other
  # one shows a parasitics file that did not match the netlist.
  set text [capture { report_parasitic_annotation -report_unannotated }]
  set file [open $out/$corner.$mode.annotation.rpt w]
  puts $file $text
  close $file
  if {![regexp {Found (\d+) unannotated drivers} $text -> expected]} {
    error "unparsed annotation report: $text"
  }
  set unannotated {}
  set partial {}
  set listed 0
  set section whole
  foreach line [split $text \n] {
    set name [string trim $line]
    if {[regexp {^Found (\d+) partially} $name -> count]} {
      incr expected $count
      set section partial
    }
    if {$name eq "" || [string match Found* $name]} continue
    # Loads of a partially annotated driver stand indented beneath it.
    if {[string match "  *" $line]} {
      if {$section ne "partial"} { error "unparsed annotation line: $line" }
      continue
    }
    incr listed
    if {$section eq "partial"} {
      lappend partial $name
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
      set loads [get_ports -quiet -of_objects $net -filter "direction == output"]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
      set loads {}
    } else {
      error "unparsed annotation line: $line"
    }
    if {$net eq ""} continue
    lappend loads {*}[get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads]} { lappend unannotated $name }
  }
  if {$listed != $expected} {
    error "the annotation report lists $listed drivers, not $expected"
  }
  puts "flat_timing: [llength $unannotated] loaded drivers without parasitics, [llength $partial] partly annotated"
  if {$level eq "top" && $top_spef eq "none"} {
    puts "flat_timing: note: the top's own nets carry no parasitics in this run"
  } elseif {[llength $unannotated] || [llength $partial]} {
    error "[llength $unannotated] loaded drivers have no parasitics and [llength $partial] only some, for example [lrange [concat $unannotated $partial] 0 4]"
  }

  # Apply the constraints of the mode
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode
  if {$level eq "top"} {
    source $root/constraints/tourmalet_lsu.sdc
  } else {
    source $root/constraints/lsu_tile.sdc
  }
  puts "flat_timing: constraints of mode $mode applied ([expr {[clock seconds] - $started}] s)"

  # Report worst setup and hold
  foreach {side key} {max setup min hold} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { error "no constrained $key path" }
    set worst [lindex $paths 0]
    set slack [get_property $worst slack]
    set endpoint [get_full_name [get_property $worst endpoint]]
    puts "flat_timing: worst $key slack $slack ps at $endpoint"
    puts $result "${key}_ps $slack"
    puts $result "${key}_endpoint $endpoint"
    report_checks -path_delay $side -fields {slew cap input_pins} -digits 3 > $out/$corner.$mode.$key.rpt
  }

  # Measure clock arrival at every register
  # The spread counts each register's clock pin at its active edge, with the late derate
  # (latest minus earliest late arrival) and with the early one, each register file at
  # its arrival plus the planned lead. The figure with OCV takes the latest late arrival
  # against the earliest early one, and the raw figure counts the register files at their
  # arrival; both are printed for reference.
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set late {}
    set early {}
    set raw_late {}
    foreach pin [all_registers -clock $name -clock_pins] {
      set vertex [lindex [$pin vertices] 0]
      set edges [$vertex out_edge_iterator]
      set active ""
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
          set active [[lindex [$edge timing_arcs] 0] from_edge_name]
        }
      }
      $edges finish
      if {$active eq ""} continue
      set max [get_property $pin arrival_max_$active]
      set min [get_property $pin arrival_min_$active]
      if {![string is double -strict $max] || ![string is double -strict $min]} {
        error "no clock arrival at [get_full_name $pin]"
      }
      lappend raw_late $max
      if {[get_property [get_cells -of_objects $pin] ref_name] eq $::macro_cell} {
        set max [expr {$max + $::macro_lead_ps}]
        set min [expr {$min + $::macro_lead_ps}]
      }
      lappend late [list $max [get_full_name $pin]]
      lappend early [list $min [get_full_name $pin]]
    }
    if {![llength $late]} {
      puts "flat_timing: clock $name reaches no register in mode $mode"
      continue
    }
    set late [lsort -real -index 0 $late]
    set early [lsort -real -index 0 $early]
    set late_spread [expr {[lindex $late end 0] - [lindex $late 0 0]}]
    set early_spread [expr {[lindex $early end 0] - [lindex $early 0 0]}]
    set ocv_spread [expr {[lindex $late end 0] - [lindex $early 0 0]}]
    set raw_late [lsort -real $raw_late]
    set raw_spread [expr {[lindex $raw_late end] - [lindex $raw_late 0]}]
    puts [format "flat_timing: clock %s at %d registers, late arrival %.1f to %.1f ps (%s to %s)" \
      $name [llength $late] [lindex $late 0 0] [lindex $late end 0] [lindex $late 0 1] [lindex $late end 1]]
    puts [format "flat_timing: clock %s spread %.1f ps late, %.1f ps early, %.1f ps with OCV, %.1f ps late without the register files' lead" \
      $name $late_spread $early_spread $ocv_spread $raw_spread]
    puts $result "skew_$name [expr {max($late_spread, $early_spread)}]"
    puts $result "ocv_skew_$name $ocv_spread"
    puts $result "raw_skew_$name $raw_spread"
    puts $result "registers_$name [llength $late]"
  }

  # Report the tool's own skew and latency
  report_clock_skew -setup -digits 1 > $out/$corner.$mode.skew.rpt
  report_clock_skew -hold -digits 1 >> $out/$corner.$mode.skew.rpt
  report_clock_latency -digits 1 >> $out/$corner.$mode.skew.rpt
  foreach side {setup hold} {
    set text [capture { report_clock_skew -$side -digits 1 }]
    foreach {match value} [regexp -all -inline "(-?\[0-9.\]+) $side skew" $text] {
      puts "flat_timing: report_clock_skew $side skew $value ps"
    }
  }
  puts $result "seconds [expr {[clock seconds] - $started}]"
  puts $result "complete 1"
  close $result
}

# Run one session
if {[info exists ::env(FLAT_CORNER)] && [info exists ::env(FLAT_MODE)]} {
  if {[catch {run_session $::env(FLAT_CORNER) $::env(FLAT_MODE)} message]} {
    puts "flat_timing: error: $message"
    exit 1
  }
  exit 0
}

# Start one session for each corner and mode
file mkdir $out
set corners [setting FLAT_CORNERS {SS FF}]
set modes [setting FLAT_MODES {func shift}]
set timeout [setting FLAT_TIMEOUT 3600]
set failures {}
set rows {}
puts "flat_timing: level $level, tile run $tile_run"
if {$level eq "top"} {
  puts "flat_timing: top run $top_run"
}
foreach corner $corners {
  foreach mode $modes {
    set started [clock seconds]
    file delete $out/$corner.$mode.result
    set ::env(FLAT_CORNER) $corner
    set ::env(FLAT_MODE) $mode
    puts "flat_timing: timing $corner $mode, log in $out/$corner.$mode.log"
    set failed [catch {
      exec timeout $timeout sta -no_splash -threads 4 -exit $script >& $out/$corner.$mode.log
    } message]
    set values {}
    if {[file exists $out/$corner.$mode.result]} {
      set file [open $out/$corner.$mode.result]
      foreach line [split [read $file] \n] {
        if {$line eq ""} continue
        if {[llength $line] != 2} {
          lappend failures "$corner $mode: unparsed result line '$line'"
          continue
        }
        dict set values {*}$line
      }
      close $file
    }
    set errors [exec sh -c "grep -h '^flat_timing: error\\|^Error' $out/$corner.$mode.log || true"]
    if {$failed || ![dict exists $values complete]} {
      lappend failures "$corner $mode: session failed ([string trim "$errors $message"])"
      puts "flat_timing: $corner $mode failed after [expr {[clock seconds] - $started}] s"
      foreach line [split $errors \n] { puts "  $line" }
      continue
    }
    puts "flat_timing: $corner $mode done in [expr {[clock seconds] - $started}] s"
    lappend rows [list $corner $mode $values]
  }
}

# Judge and tabulate
set worst_setup ""
set worst_hold ""
set worst_skew ""
puts ""
puts [format "%-6s %-6s %11s %11s  %s" corner mode "setup (ps)" "hold (ps)" "clock spread, late/early (with OCV), ps"]
foreach row $rows {
  lassign $row corner mode values
  set spreads {}
  foreach key [lsort [dict keys $values skew_*]] {
    set name [string range $key 5 end]
    set skew [dict get $values $key]
    lappend spreads [format "%s %.1f (%.1f)" $name $skew [dict get $values ocv_skew_$name]]
    if {$worst_skew eq "" || $skew > $worst_skew} { set worst_skew $skew }
    if {$skew > $skew_limit_ps} {
      lappend failures [format "%s %s: clock %s spread %.1f ps over %.0f ps" $corner $mode $name $skew $skew_limit_ps]
    }
  }
  set setup [dict get $values setup_ps]
  set hold [dict get $values hold_ps]
  puts [format "%-6s %-6s %11.1f %11.1f  %s" $corner $mode $setup $hold [join $spreads ", "]]
  foreach {key slack} [list setup $setup hold $hold] {
    if {![string is double -strict $slack]} {
      lappend failures "$corner $mode: $key slack '$slack' is no number"
    } elseif {$slack < 0} {
      lappend failures "$corner $mode: $key slack $slack ps at [dict get $values ${key}_endpoint]"
    }
  }
  if {$worst_setup eq "" || $setup < $worst_setup} { set worst_setup $setup }
  if {$worst_hold eq "" || $hold < $worst_hold} { set worst_hold $hold }
}
puts ""
if {$level eq "top" && [setting FLAT_TOP_SPEF ""] eq "none"} {
  lappend failures "the top's own nets were timed without parasitics"
}
if {![llength $rows]} {
  lappend failures "no session completed"
}
foreach failure $failures {
  puts "flat_timing: miss: $failure"
}
set figure [format "worst setup %s ps, worst hold %s ps, clock spread %s ps (limit %.0f)" \
  [expr {$worst_setup eq "" ? "none" : [format %.1f $worst_setup]}] \
  [expr {$worst_hold eq "" ? "none" : [format %.1f $worst_hold]}] \
  [expr {$worst_skew eq "" ? "none" : [format %.1f $worst_skew]}] $skew_limit_ps]
if {[llength $failures]} {
  puts "FLAT TIMING FAIL ($level): $figure"
  exit 1
}
puts "FLAT TIMING PASS ($level): $figure"
exit 0
