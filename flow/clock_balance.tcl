# Clock tree balancing after the tree builder: taps, the fclk leg flip-flops and the test clock legs

# Runs with the flow constraints read again and clocks propagated, at the slow corner of the placement estimate.

set block [ord::get_db_block]

proc clock_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Register and macro clock pins below a net, through buffers, delay cells and clock gates
proc clock_sinks_below {net} {
  set sinks {}
  if {$net == "NULL"} {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
      lappend sinks "[$inst getName]/CLK"
    } elseif {[string match ICG* $master]} {
      lappend sinks {*}[clock_sinks_below [[$inst findITerm GCLK] getNet]]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend sinks {*}[clock_sinks_below [[$inst findITerm Y] getNet]]
    }
  }
  return $sinks
}

proc clock_span {sinks} {
  set low 1e9
  set high -1e9
  foreach sink $sinks {
    set arrival [clock_arrival $sink]
    if {abs($arrival) > 1e6} {
      continue
    }
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  return [list $low $high]
}

# A delay cell in front of an input pin, beside it
proc clock_delay {iterm master name} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set delayed [odb::dbNet_create $block "${name}_net"]
  $delayed setSigType CLOCK
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $delayed
  $iterm disconnect
  $iterm connect $delayed
  lassign [$iterm getAvgXY] found x y
  clock_place $cell $x $y
  return $cell
}

# Delay cells in front of a pin until a deficit is met. Each cell is the largest that fits the deficit by the delays
# measured so far, and `deficit` is a command that times the design and returns what is still missing.
proc clock_fill {iterm deficit cell_delays tolerance prefix} {
  set count 0
  while {$count < 20} {
    set short [uplevel #0 $deficit]
    set choice ""
    dict for {master delay} $cell_delays {
      if {$delay <= $short + $tolerance / 2.0} {
        set choice $master
      }
    }
    if {$choice == ""} {
      break
    }
    clock_delay $iterm $choice "${prefix}_$count"
    estimate_parasitics -placement
    set iterm [[[[$iterm getNet] getFirstOutput] getInst] findITerm A]
    incr count
  }
  return $count
}

# Builder root buffers
# The tree builder puts a root buffer on each tap net, beside the tap, which is only a second stage in the same spot.
# The root buffer's loads move up to the tap, and the buffer goes.
set removed 0
foreach inst [$block getInsts] {
  if {![string match clock_tap_* [$inst getName]]} {
    continue
  }
  set tap_net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$tap_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![string match clkbuf_0_* [[[lindex $loads 0] getInst] getName]]} {
    continue
  }
  set builder_root [[lindex $loads 0] getInst]
  set builder_net [[$builder_root findITerm Y] getNet]
  foreach iterm [$builder_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $tap_net
    }
  }
  odb::dbInst_destroy $builder_root
  odb::dbNet_destroy $builder_net
  incr removed
}
utl::report "Clock taps: $removed builder root buffers folded into their taps"

# Leaf cell sizes
# A leaf cell drives anything from one to CTS_LEAF_FANOUT registers, so its delay varies by about 25 ps with its load,
# and a smaller clock gate is the faster one at a light load. Every leaf cell under a tap is therefore tried in each
# size of its kind and keeps the one that brings its registers nearest the tap's median arrival, among the sizes
# that keep the clock pins under CTS_MAX_SLEW at SS.
proc clock_latest_load {inst} {
  set master [[$inst getMaster] getName]
  set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
  set latest -1e9
  set ::clock_load_slew 0.0
  foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
      set ::clock_load_slew [expr {max($::clock_load_slew, [get_property $pin slew_max_rise])}]
    }
  }
  return $latest
}

proc clock_leaf_cells_below {net} {
  set cells {}
  if {$net == "NULL"} {
    return $cells
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match clock_leaf_* $name] || ([string match ICG* $master] && ![string match u_clock_mux.* $name])} {
      lappend cells $inst
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend cells {*}[clock_leaf_cells_below [[$inst findITerm Y] getNet]]
    }
  }
  return $cells
}

set resized 0
set sized_cells 0
foreach tap [$block getInsts] {
  if {![string match clock_tap_* [$tap getName]]} {
    continue
  }
  set cells [clock_leaf_cells_below [[$tap findITerm Y] getNet]]
  if {[llength $cells] == 0} {
    continue
  }
  set arrivals [lsort -real [lmap inst $cells {clock_latest_load $inst}]]
  set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  foreach inst $cells {
    set original [[$inst getMaster] getName]
    foreach ladder $::env(CTS_LEAF_LADDERS) {
      if {[lsearch -exact $ladder $original] < 0} {
        continue
      }
      set best $original
      set best_error 1e9
      foreach master $ladder {
        $inst swapMaster [[ord::get_db] findMaster $master]
        set error [expr {abs([clock_latest_load $inst] - $target)}]
        if {$::clock_load_slew > $::env(CTS_MAX_SLEW) && $master != $original} {
          continue
        }
        if {$error < $best_error - 0.5} {
          set best $master
          set best_error $error
        }
      }
      $inst swapMaster [[ord::get_db] findMaster $best]
      if {$best != $original} {
        incr resized
      }
    }
    incr sized_cells
  }
}
estimate_parasitics -placement
utl::report "Clock leaf cells: $resized of $sized_cells resized toward their tap's median arrival"

# Taps
# The trunk reaches the taps at different times, and the trees below them differ in depth and spread, so every tap
# of a tree is brought up to the tap whose latest register is latest. Lining up the latest registers keeps the tree's
# insertion delay, and leaves the tree's skew at the widest spread under one tap. Delay cells in front of a tap make
# the coarse steps, one a round, each the largest that fits by the delays measured so far; a cell on the tap's parent
# net loads it less than the tap did, so the other taps speed up a little and every round times the tree again.
set delay_cells {}
set cell_delay [dict create]
foreach {master delay} $::env(CTS_BALANCE_CELLS) {
  lappend delay_cells $master
  dict set cell_delay $master $delay
}
set taps_by_tree [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^clock_tap_(.*)_[0-9]+$} [$inst getName] -> tree]} {
    dict lappend taps_by_tree $tree $inst
  }
}

set tolerance $::env(CTS_BALANCE_TOLERANCE)
set balance_index 0
dict for {tree taps} $taps_by_tree {
  set sinks [dict create]
  set spans [dict create]
  foreach tap $taps {
    dict set sinks $tap [clock_sinks_below [[$tap findITerm Y] getNet]]
    dict set spans $tap [clock_span [dict get $sinks $tap]]
  }
  set target [tcl::mathfunc::max {*}[lmap tap $taps {lindex [dict get $spans $tap] 1}]]
  set latest_tap [lindex $taps [lsearch -exact [lmap tap $taps {lindex [dict get $spans $tap] 1}] $target]]
  set before_low [tcl::mathfunc::min {*}[lmap tap $taps {lindex [dict get $spans $tap] 0}]]
  set added 0
  for {set round 0} {$round < 12} {incr round} {
    set placed {}
    foreach tap $taps {
      set short [expr {$target - [lindex [dict get $spans $tap] 1]}]
      set choice ""
      foreach master $delay_cells {
        if {[dict get $cell_delay $master] <= $short + $tolerance / 2.0} {
          set choice $master
        }
      }
      if {$short < $tolerance || $choice == ""} {
        continue
      }
      clock_delay [$tap findITerm A] $choice "clock_balance_$balance_index"
      lappend placed [list $tap $choice [lindex [dict get $spans $tap] 1]]
      incr balance_index
      incr added
    }
    if {[llength $placed] == 0} {
      break
    }
    estimate_parasitics -placement
    foreach entry $placed {
      lassign $entry tap master before
      dict set spans $tap [clock_span [dict get $sinks $tap]]
      set measured [expr {[lindex [dict get $spans $tap] 1] - $before}]
      dict set cell_delay $master [expr {([dict get $cell_delay $master] + $measured) / 2.0}]
    }
    foreach tap $taps {
      dict set spans $tap [clock_span [dict get $sinks $tap]]
    }
  }

  set high [tcl::mathfunc::max {*}[lmap tap $taps {lindex [dict get $spans $tap] 1}]]
  set low [tcl::mathfunc::min {*}[lmap tap $taps {lindex [dict get $spans $tap] 0}]]
  set top_low [tcl::mathfunc::min {*}[lmap tap $taps {lindex [dict get $spans $tap] 1}]]
  utl::report [format "Clock taps of %s: %d taps, latest %.0f ps at %s, spread %.0f ps before, %.0f ps after" \
    $tree [llength $taps] $high [$latest_tap getName] [expr {$target - $before_low}] [expr {$high - $low}]]
  utl::report [format "Clock taps of %s: latest registers within %.0f ps, %d delay cells" $tree \
    [expr {$high - $top_low}] $added]
}
utl::report "Clock balance cells: [join [lmap {master delay} $cell_delay {format {%s %.1f ps} $master $delay}] {, }]"
