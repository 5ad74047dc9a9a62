# finch_dec setup repair by Vt swap on the routed and extracted ECO database

# The ECO stage routes the whole block again, and the route can come out slower than the repair's estimate on the
# old guides (clean8: +19.8 ps estimated, -8.8 ps extracted, on two fanout-80 nets of a lane's parse loop). An LVT
# cell and its SLVT twin share one footprint and pin layout, so swapping cells on the failing paths changes no
# placement and no wire, and the extracted parasitics stay valid.
set vt_start [clock seconds]
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner $::env(CORNERS) {
  log_cmd read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
log_cmd read_sdc $::env(FLOW_CONSTRAINTS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

proc worst_slacks {} {
  set slacks {}
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    lappend slacks [expr {[sta::worst_slack_scene $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]
  }
  return $slacks
}

proc report_slacks {label} {
  set text {}
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    lappend text [format "%s setup %.1f ps, hold %.1f ps" $corner [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
  utl::report "ECO Vt $label, flow constraints: [join $text {; }],\
    [sta::endpoint_violation_count max] setup endpoints violated"
}

report_slacks before
set holds_before [lmap {setup hold} [worst_slacks] {set hold}]

# Swaps
# find_timing_paths takes its slack bound in the constraints' unit (ps), while a path's slack reads in seconds.
# Each round takes the paths under the margin and swaps every LVT logic cell on them that has an SLVT twin. Clock
# cells, flip-flops, latches and clock gates keep their masters here, so the trees and the hold repair stay as built.
set swaps {}
for {set round 1} {$round <= 10} {incr round} {
  set paths [sta::find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::env(ECO_VT_SETUP_MARGIN)]
  if {[llength $paths] == 0} {
    break
  }
  set round_swaps 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm == "NULL" || [$iterm getIoType] != "OUTPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      set net [$iterm getNet]
      if {![string match *_ASAP7_75t_L $name] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} $name]
          || ($net != "NULL" && [$net getSigType] == "CLOCK") || [$inst isDoNotTouch]} {
        continue
      }
      set twin [$db findMaster [regsub {_L$} $name _SL]]
      if {$twin == "NULL"} {
        continue
      }
      $inst swapMaster $twin
      dict set swaps [$inst getName] [list $name [$twin getName]]
      incr round_swaps
    }
  }
  report_slacks "round $round, $round_swaps cells swapped"
  if {$round_swaps == 0} {
    break
  }
}

# Flip-flops
# Paths still under the margin once no logic cell on them has a twin get SLVT twins of their launching and capturing
# flip-flops: a shorter clock-to-output at the start and a shorter setup time at the end. A flip-flop's twin has the same
# footprint and pins, scan pins among them, and a clock pin of 0.48 fF against 0.46 fF (SS), so the clock
# trees stay as built. Latches and clock gates keep their masters, and the hold check below covers the early paths
# from and to every swapped flip-flop.
set flop_swaps 0
for {set round 1} {$round <= 3} {incr round} {
  set paths [sta::find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::env(ECO_VT_SETUP_MARGIN)]
  if {[llength $paths] == 0} {
    break
  }
  set round_swaps 0
  foreach path $paths {
    set points [get_property $path points]
    foreach point [list [lindex $points 0] [lindex $points end]] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm == "NULL"} {
        continue
      }
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {![string match *_ASAP7_75t_L $name] || ![regexp {^(SDF|DFF)} $name] || [$inst isDoNotTouch]} {
        continue
      }
      set twin [$db findMaster [regsub {_L$} $name _SL]]
      if {$twin == "NULL"} {
        continue
      }
      $inst swapMaster $twin
      dict set swaps [$inst getName] [list $name [$twin getName]]
      incr round_swaps
      incr flop_swaps
    }
  }
  report_slacks "flip-flop round $round, $round_swaps flip-flops swapped"
  if {$round_swaps == 0} {
    break
  }
}
utl::report "ECO Vt: $flop_swaps flip-flops swapped to SLVT"

# Slew
# An SLVT input loads its net a little more than the LVT one, and the route can leave a long net of the parse loop
# just at Liberty's slew limit at FF. Where a pin is over the limit at either corner, the SLVT logic cells that load
# its net go back to LVT one at a time, in name order. A cell stays LVT only if the worst setup slack at the slow
# corner keeps the margin, or does not fall where it was under the margin already.
proc slew_pins {} {
  set pins {}
  foreach corner $::env(CORNERS) {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -scenes $corner -max_count 1000000
    foreach line [split [sta::redirect_string_end] "\n"] {
      if {[string match *VIOLATED* $line]} {
        lappend pins [lindex [regexp -all -inline {\S+} $line] 0]
      }
    }
  }
  return [lsort -unique $pins]
}

proc setup_slow {} {
  return [expr {[sta::worst_slack_scene [sta::find_scene [lindex $::env(CORNERS) 0]] max] * 1e12}]
}

proc slew_candidates {pins tried_var} {
  upvar $tried_var tried
  set candidates {}
  foreach pin_name $pins {
    set pin [get_pins -quiet $pin_name]
    if {$pin == ""} {
      utl::warn FLW 930 "ECO Vt: pin $pin_name over the slew limit not found"
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net == "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      set name [[$inst getMaster] getName]
      if {[$load isInputSignal] && ![dict exists $tried [$inst getName]] && [string match *_ASAP7_75t_SL $name]
          && ![regexp {^(SDF|DFF|DHL|DLL|ICG)} $name] && ![$inst isDoNotTouch]
          && [[ord::get_db] findMaster [regsub {_SL$} $name _L]] != "NULL"} {
        lappend candidates $inst
      }
    }
  }
  return [lsort -unique -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $candidates]
}

set slew_before [slew_pins]
set slew_reverts 0
set tried [dict create]
set setup_floor [expr {min([setup_slow], $::env(ECO_VT_SETUP_MARGIN))}]
while {[llength [set over [slew_pins]]] > 0} {
  set candidates [slew_candidates $over tried]
  if {[llength $candidates] == 0} {
    break
  }
  set inst [lindex $candidates 0]
  set name [[$inst getMaster] getName]
  dict set tried [$inst getName] 1
  $inst swapMaster [$db findMaster [regsub {_SL$} $name _L]]
  if {[setup_slow] < $setup_floor - 0.05} {
    $inst swapMaster [$db findMaster $name]
    continue
  }
  if {[dict exists $swaps [$inst getName]]} {
    dict unset swaps [$inst getName]
  } else {
    dict set swaps [$inst getName] [list $name [regsub {_SL$} $name _L]]
  }
  incr slew_reverts
}
report_slacks "slew phase, [llength $slew_before] pins over the slew limit before, [llength [slew_pins]] after,\
  $slew_reverts cells back to LVT"

# Hold
# A faster cell shortens the early paths through it as well. The swaps stay only if the worst hold slack at each
# corner keeps the floor or, where the flow constraints already read it lower, does not fall. Otherwise the stage
# stops and the database is not written.
foreach {setup hold} [worst_slacks] before $holds_before {
  if {$hold < min($before, $::env(ECO_VT_HOLD_FLOOR)) - 0.05} {
    error [format "ECO Vt: hold %.1f ps after %d swaps (%.1f ps before), under the floor of %s ps" $hold \
      [dict size $swaps] $before $::env(ECO_VT_HOLD_FLOOR)]
  }
}

set file [open $::env(REPORTS_DIR)/7_eco_vt_swaps.txt w]
dict for {name masters} $swaps {
  puts $file "$name [join $masters { -> }]"
}
close $file
report_slacks after
utl::report "ECO Vt: [dict size $swaps] cells swapped between LVT and SLVT,\
  [format %.1f [expr {([clock seconds] - $vt_start) / 60.0}]] min"
if {[dict size $swaps] > 0} {
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
