# Clock tree preparation: wire model, clock gate copies, macro clock pins

set block [ord::get_db_block]

# Clock wires on M5
# The platform estimates clock wires at 51 ohm/um, while M5, where the tree runs, has 19.
set_wire_rc -clock -layer M5

# Clock gate copies
# Synthesis gives one gate to each enable, so single gates drive up to 864 flops spread over half the core, and the
# tree builder gives each of them a deep tree of its own that it does not balance against the free registers. Each
# gate's flops are split by halves along the longer side until a group has at most CTS_GATE_FANOUT flops, and every
# group gets its own copy of the gate at its centre. The copies are tree sinks like the registers, and each drives its
# group directly.
proc split_sinks {points limit} {
  if {[llength $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_sinks [lrange $sorted $half end] $limit]]
}

set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
set gate_fanout $::env(CTS_GATE_FANOUT)
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![string match u_clock_mux.* [$inst getName]]} {
    lappend gates $inst
  }
}

set gated_nets {}
set copies 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set points {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $iterm $x $y]
    }
  }
  set index 0
  foreach group [split_sinks $points $gate_fanout] {
    set sum_x 0
    set sum_y 0
    foreach point $group {
      set sum_x [expr {$sum_x + [lindex $point 1]}]
      set sum_y [expr {$sum_y + [lindex $point 2]}]
    }
    if {$index == 0} {
      $gate swapMaster $gate_master
      set inst $gate
      set net $gated_net
    } else {
      set inst [odb::dbInst_create $block $gate_master "[$gate getName]_copy$index"]
      foreach pin {CLK ENA SE} {
        [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_copy$index"]
      $net setSigType CLOCK
      [$inst findITerm GCLK] connect $net
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $inst setPlacementStatus PLACED
    lappend gated_nets [$net getName]
    incr index
  }
}
utl::report "Clock gates: [llength $gates] gates, $copies copies, [llength $gated_nets] groups of at most $gate_fanout"

# The groups are small and local, so the tree builder leaves the gates' own nets alone.
set_cts_config -skip_nets $gated_nets

# Macro clock pins
# Left on the tree, the macros get a tree of their own that the builder clocks far ahead of their registers, so their
# clock pins come off now and get a buffer of their own after the tree is built.
global macro_clock_pins
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match *clk [[$iterm getMTerm] getName]] && [$iterm getNet] != "NULL"} {
      lappend macro_clock_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
utl::report "Macro clock pins: [llength $macro_clock_pins] taken off the tree"
