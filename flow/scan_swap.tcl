# Scan flop swap

# The flow maps every flop to DFFHQN, which has a scan twin SDFH with the same QN
# polarity. scan_replace crashes on this kit, so the swap is made here in the database.
# Each new SI is tied to the flop's own QN until the chains are stitched by location
# after global placement.
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable
set scan_port [$block findBTerm scan_en]
if {$scan_port == "NULL"} {
  error "scan_swap: no scan_en port"
}
set scan_enable [$scan_port getNet]

# Swap each flop for its scan twin
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[123])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    continue
  }
  set twin [$db findMaster SDFH${drive}_ASAP7_75t_$flavour]
  if {$twin == "NULL"} {
    error "scan_swap: no SDFH$drive for $master_name"
  }

  # keep the flop's nets and name
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  # connect the twin, with the shift input on its own output
  set flop [odb::dbInst_create $block $twin $name]
  [$flop findITerm D] connect $data
  [$flop findITerm CLK] connect $clock
  [$flop findITerm QN] connect $output
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $output
  incr swapped
}

# Open inferred clock gates in shift
# Synthesis ties the test enable of each clock gate that it infers low. Joining it to
# scan_en lets shift reach every flop behind the gate.
set opened 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net == $scan_enable} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  lappend ties $net
  incr opened
}

# Remove the tie cells left without a load
set removed 0
foreach net [lsort -unique $ties] {
  if {$net == "NULL"} {
    continue
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  foreach driver $drivers {
    if {[string match TIELO* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      incr removed
    }
  }
  odb::dbNet_destroy $net
}

puts "scan_swap: $swapped flops swapped to SDFH, $opened clock gates opened in shift, $removed tie cells removed"
if {$swapped == 0} {
  error "scan_swap: no flop swapped"
}
