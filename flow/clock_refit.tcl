# Clock tap refit: plan on the routed database, for the ECO stage to apply

# The clock-tree stage lines up the taps of each tree on the placement estimate, with the clock wires on M5. Routed
# and extracted, the east side of the dclk tree arrives later than that estimate: its stops drive long nets that
# also carry the feeds of taps that need delay anyway, and the tap balancing, which keeps its first target while
# the stops' loads fall, leaves every tap with at least one delay cell. The plan here starts again from the
# extracted arrivals:
#   - every dclk tap and the fclk leg buffer lose their delay cells;
#   - at a stop whose net also drives the next stop or a tap that needs no delay, the taps that need at least
#     CLOCK_REFIT_SIDE_NEED ps of delay move to a side buffer beside the stop, which unloads the stop's net;
#   - the taps are lined up again on the latest of them, and the fclk leg on the middle of the fclk tree's span,
#     with delay cells that are fitted on the placement estimate corrected by each tap's measured difference
#     between the extracted wires and that estimate.
# It runs in two sessions, since OpenSTA does not survive edits of a clock network that it has already timed:
# CLOCK_REFIT_PHASE=measure reads the extracted wires and writes the arrivals and corrections, and
# CLOCK_REFIT_PHASE=plan strips the cells, fits new ones and writes the plan, which the ECO stage applies with
# refit_apply before its first timing. Arrivals are those of the high-rate sign-off constraints at the slow corner,
# as flow/check_clocks.tcl reads them.

set phase $::env(CLOCK_REFIT_PHASE)
set database $::env(CLOCK_REFIT_DB)
set data_file $::env(CLOCK_REFIT_DATA)
set script_dir [file dirname [info script]]
source $script_dir/clock_refit_lib.tcl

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
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {$phase == "measure"} {
  read_spef $::env(CLOCK_REFIT_SPEF)
}
set ::clock_tree_built 1
read_sdc $script_dir/../constraints/high.sdc

proc estimate {} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc sinks_below {net} {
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
      lappend sinks {*}[sinks_below [[$inst findITerm GCLK] getNet]]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend sinks {*}[sinks_below [[$inst findITerm Y] getNet]]
    }
  }
  return $sinks
}

# Latest late and earliest early arrival below a cell's output
proc span {inst} {
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  set late -1e9
  set early 1e9
  foreach sink [sinks_below [[$inst findITerm $output] getNet]] {
    set pin [get_pins $sink]
    set l [get_property $pin arrival_max_rise]
    set e [get_property $pin arrival_min_rise]
    if {abs($l) > 1e6 || abs($e) > 1e6} {
      continue
    }
    set late [expr {max($late, $l)}]
    set early [expr {min($early, $e)}]
  }
  return [list $late $early]
}

# The refitted pins: every dclk tap's input and the fclk leg buffer's input
set taps {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_tap_dclk_[0-9]+$} [$inst getName]]} {
    lappend taps $inst
  }
}
set taps [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $taps]
set leg [$block findInst fclk_leg_buffer]
set fclk_taps {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_tap_fclk_[0-9]+$} [$inst getName]]} {
    lappend fclk_taps $inst
  }
}
if {[llength $taps] == 0 || $leg == "NULL" || [llength $fclk_taps] == 0} {
  utl::error FLW 920 "Clock refit: dclk taps ([llength $taps]), fclk taps ([llength $fclk_taps]) or the fclk leg buffer not found."
}

if {$phase == "measure"} {
  # Extracted arrivals, each pin's delay cells, and the arrival without them
  set data [dict create]
  foreach inst [concat $taps [list $leg]] {
    set pin [$inst findITerm A]
    lassign [refit_chain $pin] feed cells
    set head [expr {[llength $cells] ? "[[lindex $cells 0] getName]/A" : "[$inst getName]/A"}]
    set chain_delay [expr {[arrival [$inst getName]/A] - [arrival $head]}]
    lassign [span $inst] late early
    dict set data [$inst getName] [list $late $early $chain_delay [lmap cell $cells {[$cell getMaster] getName}]]
  }
  set root_arrival [arrival u_clock_mux.u_dclk_or/Y]
  set fclk_late -1e9
  set fclk_low 1e9
  foreach inst $fclk_taps {
    foreach sink [sinks_below [[$inst findITerm Y] getNet]] {
      set fclk_late [expr {max($fclk_late, [arrival $sink])}]
      set fclk_low [expr {min($fclk_low, [arrival $sink])}]
    }
  }
  # The same on the placement estimate, for each pin's correction
  estimate
  set out [open $data_file w]
  puts $out "set ::clock_refit_fclk_span {$fclk_low $fclk_late}"
  puts $out "set ::clock_refit_root $root_arrival"
  dict for {name entry} $data {
    lassign $entry late early chain_delay masters
    lassign [span [$block findInst $name]] est_late est_early
    puts $out [list set ::clock_refit_data($name) [list $late $early $chain_delay $masters \
      [expr {$late - $est_late}] [expr {$early - $est_early}]]]
    utl::report [format "Clock refit measure %-18s latest %6.1f ps, earliest %6.1f ps, delay cells %5.1f ps (%s),\
      without them %6.1f ps; extracted less estimate %+5.1f ps" $name $late $early $chain_delay [join $masters ,] \
      [expr {$late - $chain_delay}] [expr {$late - $est_late}]]
  }
  close $out
  utl::report [format "Clock refit measure: fclk tree from %.1f to %.1f ps" $fclk_low $fclk_late]
  exit 0
}

# Plan
source $data_file
set side_need $::env(CLOCK_REFIT_SIDE_NEED)
set tolerance $::env(CLOCK_REFIT_TOLERANCE)
set tap_cells $::env(CLOCK_REFIT_TAP_CELLS)
set leg_cells $::env(CLOCK_REFIT_LEG_CELLS)
set plan [dict create sides {} chains [dict create] first_index 0]

# Delay cells of the earlier balancing go first, before anything is timed.
set natural [dict create]
foreach inst [concat $taps [list $leg]] {
  lassign $::clock_refit_data([$inst getName]) late early chain_delay
  dict set natural [$inst getName] [expr {$late - $chain_delay}]
  refit_strip [$inst findITerm A]
  dict set plan chains "[$inst getName]/A" {}
}
set target [tcl::mathfunc::max {*}[lmap inst $taps {dict get $natural [$inst getName]}]]
utl::report [format "Clock refit plan: latest dclk tap without delay cells %.1f ps" $target]

# Side buffers
set tap_pins [dict create]
foreach inst $taps {
  dict set tap_pins [$inst getName] 1
}
foreach stop [$block getInsts] {
  if {![regexp {^clock_(stop|root)_dclk} [$stop getName]]} {
    continue
  }
  set net [[$stop findITerm Y] getNet]
  set movable {}
  set critical 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name [[$iterm getInst] getName]
    if {[dict exists $tap_pins $name] && $target - [dict get $natural $name] >= $side_need} {
      lappend movable $iterm
    } else {
      incr critical
    }
  }
  if {[llength $movable] == 0 || $critical == 0} {
    continue
  }
  lassign [$stop getLocation] x y
  set x [expr {$x + [[$stop getMaster] getWidth] / 2}]
  set y [expr {$y + [[$stop getMaster] getHeight] * 3 / 2}]
  set name "clock_side_[regsub {^clock_} [$stop getName] {}]"
  set pins [lmap iterm $movable {expr {"[[$iterm getInst] getName]/A"}}]
  refit_insert $::env(CLOCK_REFIT_SIDE_BUFFER) $name $net $movable $x $y
  dict set plan sides [concat [dict get $plan sides] [list [list $name $::env(CLOCK_REFIT_SIDE_BUFFER) $x $y [$net getName] $pins]]]
  utl::report [format "Clock refit plan: side buffer %s for %d taps, %d other loads stay on %s" $name \
    [llength $movable] $critical [$net getName]]
}

estimate

proc corrected_late {inst} {
  return [expr {[lindex [span $inst] 0] + [lindex $::clock_refit_data([$inst getName]) 4]}]
}
proc corrected_early {inst} {
  return [expr {[lindex [span $inst] 1] + [lindex $::clock_refit_data([$inst getName]) 5]}]
}

# Delay cells one round at a time: every pin is timed, each one short of its target by the tolerance or more gets the
# largest cell that fits by the delays measured so far, and the round ends with a new estimate, from which each kind
# of cell's delay is measured again, from its input to the pin. A cell in front of a tap also takes the tap's input
# off the feed net, which speeds up the other taps on that net; the next round sees that.
proc fill {insts target cells tolerance index_var plan_var} {
  upvar $plan_var plan
  upvar $index_var index
  set delays [dict create]
  foreach {master delay} $cells {
    dict set delays $master $delay
  }
  for {set round 0} {$round < 12} {incr round} {
    set before [dict create]
    foreach inst $insts {
      dict set before [$inst getName] [corrected_late $inst]
    }
    set placed {}
    foreach inst $insts {
      set short [expr {$target - [dict get $before [$inst getName]]}]
      set choice ""
      dict for {master delay} $delays {
        if {$delay <= $short + $tolerance / 2.0} {
          set choice $master
        }
      }
      if {$short < $tolerance || $choice == ""} {
        continue
      }
      set pin "[$inst getName]/A"
      refit_delay [$inst findITerm A] $choice "clock_refit_$index"
      incr index
      dict set plan chains $pin [concat [dict get $plan chains $pin] [list $choice]]
      lappend placed [list $inst $choice "clock_refit_[expr {$index - 1}]"]
    }
    if {[llength $placed] == 0} {
      break
    }
    estimate_parasitics -placement
    set measured [dict create]
    foreach entry $placed {
      lassign $entry inst master cell
      dict lappend measured $master [expr {[arrival [$inst getName]/A] - [arrival $cell/A]}]
    }
    dict for {master values} $measured {
      set values [lsort -real $values]
      dict set delays $master [lindex $values [expr {[llength $values] / 2}]]
    }
  }
  return $delays
}

set index 0
# Taps: lined up on the latest of them without delay cells
set target [tcl::mathfunc::max {*}[lmap inst $taps {corrected_late $inst}]]
foreach inst $taps {
  utl::report [format "Clock refit plan %-18s without delay cells latest %6.1f ps" [$inst getName] [corrected_late $inst]]
}
set delays [fill $taps $target $tap_cells $tolerance index plan]
# fclk leg: on the middle of the fclk tree's span, which the dclk edits leave as it was extracted
lassign $::clock_refit_fclk_span fclk_low fclk_late
set leg_target [expr {($fclk_low + $fclk_late) / 2.0}]
fill [list $leg] $leg_target $leg_cells $tolerance index plan
set before_late $target
dict set plan target [expr {$target - $::clock_refit_root}]

set lates [lmap inst $taps {corrected_late $inst}]
set earlies [lmap inst $taps {corrected_early $inst}]
foreach inst $taps late $lates early $earlies {
  utl::report [format "Clock refit plan %-18s latest %6.1f ps, earliest %6.1f ps, delay cells %s" [$inst getName] \
    $late $early [join [dict get $plan chains "[$inst getName]/A"] ,]]
}
utl::report [format "Clock refit plan: dclk taps without delay cells latest %.1f ps; planned insertion %.1f ps, skew\
  %.1f ps below the taps, %d delay cells" $before_late [tcl::mathfunc::max {*}$lates] \
  [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$earlies]}] $index]
utl::report [format "Clock refit plan: fclk leg %.1f ps against the fclk tree's middle %.1f ps (%.1f to %.1f), delay\
  cells %s" [corrected_late $leg] $leg_target $fclk_low $fclk_late [join [dict get $plan chains fclk_leg_buffer/A] ,]]
utl::report "Clock refit plan: delay cells measured [join [lmap {m d} $delays {format {%s %.1f ps} $m $d}] {, }]"

set out [open $::env(CLOCK_REFIT_PLAN) w]
puts $out "# Clock refit plan, written by flow/clock_refit.tcl from [file tail $database]"
puts $out [list set ::clock_refit_plan $plan]
close $out
