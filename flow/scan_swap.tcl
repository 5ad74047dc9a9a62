# Scan flops in place of DFFHQN, with SE on scan_en and SI left for stitching

# scan_replace fails on this kit, so each flop is rebuilt by odb with the same name and nets.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set excluded_patterns $::env(SCAN_EXCLUDE_PATTERNS)

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Flops
set swapped 0
set skipped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
    continue
  }
  set name [$inst getName]
  if {[matches_any $name $excluded_patterns]} {
    lappend skipped $name
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net != "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Clock gates
# Synthesis ties SE of its own gates low, and they must pass the clock in shift, so SE moves to scan_en.
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != $::env(CLOCK_GATE_CELL)
      || [matches_any [$inst getName] $excluded_patterns]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set tie_net [$test_enable getNet]
  if {$tie_net == $scan_enable} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
  if {$tie_net != "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
    odb::dbInst_destroy $tie
  }
}

utl::report "Scan swap: $swapped flops to SDFH, [llength $skipped] kept, $gates clock gates on scan_en"
set report [open $::env(REPORTS_DIR)/scan_swap.txt w]
puts $report "swapped $swapped"
puts $report "clock_gates $gates"
foreach name $skipped {
  puts $report "kept $name"
}
close $report
