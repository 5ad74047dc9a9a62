# Clock insertion delay and skew at the slow corner, in one sign-off mode

set mode $::env(CHECK_MODE)
set database $::env(CHECK_DB)
set parasitics $::env(CHECK_SPEF)
set insertion_limit 350.0
set skew_limit 80.0

foreach file [list $database $parasitics constraints/$mode.sdc] {
  if {![file exists $file]} {
    utl::report "check_clocks $mode: FAIL, $file not found"
    exit 1
  }
}

# Slow corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_{LVT,SLVT}_SS_*.lib*]] {
  if {![string match *DFFHQN*V*X* $lib]} {
    read_liberty $lib
  }
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $database
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_spef $parasitics

# Test clock through the clock gates
# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1, and in shift test_mode holds the test
# leg's gate open and scan_en every functional gate. Both ports are freed, and the value of test_mode is held instead
# on every other cell that it reaches through its buffers, hold buffers and inverters (the test muxes and the mux
# clears), so the clocks take the paths that they take on the tester.
proc hold_test_mode {net value} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      continue
    } elseif {[regexp {^(BUF|HB)} $master]} {
      hold_test_mode [[$inst findITerm Y] getNet] $value
    } elseif {[string match INV* $master]} {
      hold_test_mode [[$inst findITerm Y] getNet] [expr {1 - $value}]
    } else {
      set_case_analysis $value [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}

if {$mode == "shift"} {
  unset_case_analysis [get_ports test_mode]
  unset_case_analysis [get_ports scan_en]
  hold_test_mode [[ord::get_db_block] findNet test_mode] 1
}

# Clock sinks
# Every flip-flop clock pin and every macro clock pin counts, wclk too, which STA does not call a register clock.
set sinks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[string match *clk [[$iterm getMTerm] getName]] && [$iterm getNet] != "NULL"} {
        lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
    lappend sinks [$inst getName]/CLK
  }
}

# Arrivals by clock
# Insertion is the latest arrival of the clock's rising edge at a sink, counted from the clock's source port, so dclk
# counts from dpll_clk, fclk or test_clk through the mux. Skew is the latest arrival less the earliest, as
# report_clock_latency takes it, with the constraints' derates in.
set unclocked {}
foreach sink $sinks {
  set pin [get_pins $sink]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    lappend unclocked $sink
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {abs($late) > 1e6 || abs($early) > 1e6} {
    lappend unclocked $sink
    continue
  }
  foreach clock $clocks {
    set name [get_name $clock]
    if {![info exists latest($name)] || $late > $latest($name)} {
      set latest($name) $late
      set latest_pin($name) $sink
    }
    if {![info exists earliest($name)] || $early < $earliest($name)} {
      set earliest($name) $early
      set earliest_pin($name) $sink
    }
    incr count($name)
  }
}

set failed 0
if {[array size latest] == 0} {
  set failed 1
  utl::report "check_clocks $mode: FAIL, no clock reaches a sink"
}
foreach name [lsort [array names latest]] {
  set skew [expr {$latest($name) - $earliest($name)}]
  set verdict PASS
  if {$latest($name) > $insertion_limit || $skew > $skew_limit} {
    set verdict FAIL
    set failed 1
  }
  utl::report [format "check_clocks %-5s %-9s %5d sinks  insertion %6.1f ps  skew %6.1f ps  %s" \
    $mode $name $count($name) $latest($name) $skew $verdict]
  utl::report "  latest   $latest_pin($name)"
  utl::report "  earliest $earliest_pin($name)"
}

# A sink that no clock edge reaches is not measured, so it fails the check.
if {[llength $unclocked] > 0} {
  set failed 1
  utl::report "check_clocks $mode: FAIL, [llength $unclocked] sinks without a clock, first [lindex $unclocked 0]"
}
utl::report "check_clocks $mode: [expr {$failed ? "FAIL" : "PASS"}] (limits $insertion_limit ps, $skew_limit ps)"
exit $failed
