# Clock tap refit on the routed database: the procedures that the planning session and the ECO stage share

# The clock-tree stage lines up each tree's taps with delay cells on the placement estimate. flow/clock_refit.tcl
# plans the same alignment again on the extracted wires, and the ECO stage applies the plan with these procedures,
# so that both sessions make exactly the same edits.

# Delay cells in front of a tap, a leg buffer or any other clock pin, from its feed net to the pin
proc refit_is_chain_cell {inst} {
  return [regexp {^(clock_balance_|clock_refit_[0-9]|fclk_leg_delay_)} [$inst getName]]
}

proc refit_chain {iterm} {
  set cells {}
  set net [$iterm getNet]
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver == "NULL" || ![refit_is_chain_cell [$driver getInst]]} {
      break
    }
    set cells [linsert $cells 0 [$driver getInst]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list $net $cells]
}

# Remove the delay cells in front of a pin, which then hangs on the feed net again
proc refit_strip {iterm} {
  lassign [refit_chain $iterm] feed cells
  if {[llength $cells] == 0} {
    return 0
  }
  $feed setDoNotTouch 0
  set nets [lmap inst $cells {[$inst findITerm Y] getNet}]
  foreach net $nets {
    $net setDoNotTouch 0
  }
  $iterm disconnect
  foreach inst $cells net $nets {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  $iterm connect $feed
  $feed setDoNotTouch 1
  return [llength $cells]
}

# A clock cell at a point, left for the detailed placer to legalize
proc refit_place {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# A cell between a net and some of its input pins, at a given point
proc refit_insert {master name source iterms x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  if {$inst == "NULL" || $net == "NULL"} {
    error "clock refit: $name or ${name}_net exists already"
  }
  $net setSigType CLOCK
  $source setDoNotTouch 0
  [$inst findITerm A] connect $source
  [$inst findITerm Y] connect $net
  foreach iterm $iterms {
    set old [$iterm getNet]
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
    $iterm connect $net
  }
  $source setDoNotTouch 1
  $net setDoNotTouch 1
  refit_place $inst $x $y
  return $inst
}

# A delay cell in front of a pin, beside the pin's cell
proc refit_delay {iterm master name} {
  lassign [[$iterm getInst] getLocation] x y
  return [refit_insert $master $name [$iterm getNet] [list $iterm] $x $y]
}

# Give a pin the delay cells of a plan, from its feed net to the pin. The cells in front of it now are kept where
# they can be, with the plan's master each (swapMaster keeps their nets, and with them the nets' extracted
# parasitics); cells that the plan does not need go from the pin's end, and missing ones are added there.
proc refit_chain_to {iterm masters index_var} {
  upvar $index_var index
  set block [ord::get_db_block]
  lassign [refit_chain $iterm] feed cells
  set kept [expr {min([llength $cells], [llength $masters])}]
  if {$kept == 0} {
    refit_strip $iterm
  } else {
    for {set i 0} {$i < $kept} {incr i} {
      set cell [lindex $cells $i]
      set master [lindex $masters $i]
      if {[[$cell getMaster] getName] != $master} {
        $cell swapMaster [[ord::get_db] findMaster $master]
      }
    }
    set extra [lrange $cells $kept end]
    if {[llength $extra] > 0} {
      set last_net [[[lindex $cells [expr {$kept - 1}]] findITerm Y] getNet]
      set nets [lmap inst $extra {[$inst findITerm Y] getNet}]
      foreach net [concat [list $last_net] $nets] {
        $net setDoNotTouch 0
      }
      $iterm disconnect
      foreach inst $extra net $nets {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
      }
      $iterm connect $last_net
      $last_net setDoNotTouch 1
    }
  }
  set added 0
  foreach master [lrange $masters $kept end] {
    refit_delay $iterm $master "clock_refit_$index"
    incr index
    incr added
  }
  return [list [expr {[llength $cells] - $kept}] $added]
}

# Apply a plan: each listed pin gets its delay cells, then the side buffers take the listed pins' first cells (or the
# pins themselves, where they have none) off their stops' nets.
# plan: dict with key chains {pin {masters from feed to pin}} and key sides {name master x y source_net {pins}}.
proc refit_apply {plan} {
  set block [ord::get_db_block]
  set removed 0
  set added 0
  set index [dict get $plan first_index]
  dict for {pin masters} [dict get $plan chains] {
    lassign [refit_chain_to [$block findITerm $pin] $masters index] r a
    incr removed $r
    incr added $a
  }
  foreach side [dict get $plan sides] {
    lassign $side name master x y source pins
    set heads {}
    foreach pin $pins {
      lassign [refit_chain [$block findITerm $pin]] feed cells
      lappend heads [expr {[llength $cells] ? [[lindex $cells 0] findITerm A] : [$block findITerm $pin]}]
    }
    refit_insert $master $name [$block findNet $source] $heads $x $y
  }
  return [list $removed [llength [dict get $plan sides]] $added]
}

# Register and macro clock pins below a cell's output, and their latest arrival
proc refit_sinks_below {net} {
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
      lappend sinks {*}[refit_sinks_below [[$inst findITerm GCLK] getNet]]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend sinks {*}[refit_sinks_below [[$inst findITerm Y] getNet]]
    }
  }
  return $sinks
}

proc refit_latest {inst} {
  set latest -1e9
  foreach sink [refit_sinks_below [[$inst findITerm Y] getNet]] {
    set latest [expr {max($latest, [get_property [get_pins $sink] arrival_max_rise])}]
  }
  return $latest
}

# Taps that read later than the plan's target by more than the tolerance once the plan is applied get faster delay
# cells, by swapMaster only (HB1xp67 to BUFx2 first, then BUFx2 to BUFx4f), from the pin's end of their chain. The
# nets that kept their extracted parasitics make this reading more exact than the plan's estimate. The target counts
# from the dclk mux output, so that it holds under any constraints that time the tree.
proc refit_trim {plan tolerance} {
  set block [ord::get_db_block]
  set target [expr {[dict get $plan target] + [get_property [get_pins u_clock_mux.u_dclk_or/Y] arrival_max_rise]}]
  set swaps 0
  foreach pin [dict keys [dict get $plan chains]] {
    set iterm [$block findITerm $pin]
    set tap [$iterm getInst]
    if {![string match clock_tap_* [$tap getName]]} {
      continue
    }
    foreach {from to} {HB1xp67_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL} {
      foreach cell [lreverse [lindex [refit_chain $iterm] 1]] {
        if {[refit_latest $tap] <= $target + $tolerance} {
          break
        }
        if {[[$cell getMaster] getName] == $from} {
          $cell swapMaster [[ord::get_db] findMaster $to]
          incr swaps
        }
      }
    }
    utl::report [format "Clock refit: %s latest %.1f ps against the target %.1f ps" [$tap getName] [refit_latest $tap] \
      $target]
  }
  return $swaps
}
