# Clock tree leaf level: gate copies, leaf buffers and macro clock buffers

# Every register and macro clock pin hangs on exactly one leaf cell (a clock gate copy, a leaf buffer or a macro
# buffer), and the leaf cells are the only loads of the tree roots. The tree above them then sees one kind of sink,
# so gated, free and macro sinks end at the same depth. A leaf group never spans a line-buffer column, since its
# cell would be legalized to one side and reach across the macro.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Regions between tall macros
# The line-buffer columns split the core into the lanes and pipes, the two channels and the east strip. Macros under
# 40% of the core height (the coefficient stores) split nothing.
set tall_spans {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box getDY] > 0.4 * [$core dy]} {
    lappend tall_spans [list [$box xMin] [$box xMax]]
  }
}
set ::clock_regions {}
set start [$core xMin]
foreach span [lsort -integer -index 0 $tall_spans] {
  lassign $span low high
  if {$low - $start > 5 * $dbu} {
    lappend ::clock_regions [list $start $low]
  }
  set start [expr {max($start, $high)}]
}
if {[$core xMax] - $start > 5 * $dbu} {
  lappend ::clock_regions [list $start [$core xMax]]
}
set ::clock_macro_boxes $macro_boxes
set spans_um [lmap region $::clock_regions {
  format {%.1f-%.1f} [expr {[lindex $region 0] / double($dbu)}] [expr {[lindex $region 1] / double($dbu)}]
}]
utl::report "Clock regions: [join $spans_um {, }] um"

proc clock_region {x} {
  set best 0
  set best_distance 1e18
  set index 0
  foreach region $::clock_regions {
    lassign $region low high
    set distance [expr {$x < $low ? $low - $x : ($x > $high ? $x - $high : 0)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# A point outside every macro, found by the shortest move out of the macro that holds it
proc clock_legal_point {x y} {
  set halo 1000
  for {set pass 0} {$pass < 4} {incr pass} {
    set inside ""
    foreach box $::clock_macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 - $halo && $x < $x1 + $halo && $y > $y0 - $halo && $y < $y1 + $halo} {
        set inside $box
        break
      }
    }
    if {$inside == ""} {
      return [list $x $y]
    }
    lassign $inside x0 y0 x1 y1
    set core [[ord::get_db_block] getCoreArea]
    set moves {}
    if {$x0 - $halo > [$core xMin]} { lappend moves [list [expr {$x - $x0 + 2 * $halo}] [expr {$x0 - 2 * $halo}] $y] }
    if {$x1 + $halo < [$core xMax]} { lappend moves [list [expr {$x1 - $x + 2 * $halo}] [expr {$x1 + 2 * $halo}] $y] }
    if {$y0 - $halo > [$core yMin]} { lappend moves [list [expr {$y - $y0 + 2 * $halo}] $x [expr {$y0 - 2 * $halo}]] }
    if {$y1 + $halo < [$core yMax]} { lappend moves [list [expr {$y1 - $y + 2 * $halo}] $x [expr {$y1 + 2 * $halo}]] }
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

# A cell centred on a point, left for the detailed placer to legalize
proc clock_place {inst x y} {
  lassign [clock_legal_point $x $y] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Groups of at most `limit` pins within `diameter`, split by halves along the longer side
proc clock_split {points limit diameter} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $limit && $width + $height <= $diameter} {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clock_split [lrange $sorted 0 [expr {$half - 1}]] $limit $diameter] \
    [clock_split [lrange $sorted $half end] $limit $diameter]]
}

proc clock_groups {points limit diameter} {
  set by_region [dict create]
  foreach point $points {
    dict lappend by_region [clock_region [lindex $point 1]] $point
  }
  set groups {}
  dict for {region members} $by_region {
    lappend groups {*}[clock_split $members $limit $diameter]
  }
  return $groups
}

proc clock_centre {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 1]
    incr sum_y [lindex $point 2]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

proc clock_pin_points {iterms} {
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $iterm $x $y]
  }
  return $points
}

# Tree roots
# The dclk mux's output and the two test muxes' outputs start the three trees.
set ::clock_roots {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$name == "u_clock_mux.u_dclk_or" || [string match *_test_mux.u_select $name]} {
    lappend ::clock_roots [[$inst findITerm Y] getNet]
  }
}
if {[llength $::clock_roots] != 3} {
  utl::error FLW 920 "Found [llength $::clock_roots] clock tree roots, expected the dclk mux and two test muxes."
}

set leaf_size $::env(CTS_LEAF_FANOUT)
set leaf_diameter [expr {round($::env(CTS_LEAF_DIAMETER) * $dbu)}]
set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
set leaf_master [[ord::get_db] findMaster $::env(CTS_LEAF_BUFFER)]
set macro_master [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
set ::clock_leaf_nets {}
set leaf_index 0
set macro_index 0

foreach root $::clock_roots {
  set gates {}
  set free {}
  set macro_pins [dict create]
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict lappend macro_pins [$inst getName] $iterm
    } elseif {[string match ICG* [$master getName]]} {
      lappend gates $inst
    } elseif {[$iterm isClocked] || [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]} {
      lappend free $iterm
    }
  }

  # Clock gate copies
  # Synthesis gives one gate to each enable, and single gates drive up to 864 flip-flops over half the core. Each
  # gate's flip-flops are grouped, and every group gets its own copy of the gate at its centre.
  set copies 0
  foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set index 0
    foreach group [clock_groups [clock_pin_points $loads] $leaf_size $leaf_diameter] {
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
        [$inst findITerm GCLK] connect $net
        foreach point $group {
          [lindex $point 0] disconnect
          [lindex $point 0] connect $net
        }
        incr copies
      }
      $net setSigType CLOCK
      clock_place $inst {*}[clock_centre $group]
      lappend ::clock_leaf_nets $net
      incr index
    }
  }

  # Leaf buffers for the free registers
  set buffers 0
  if {[llength $free] > 0} {
    foreach group [clock_groups [clock_pin_points $free] $leaf_size $leaf_diameter] {
      set inst [odb::dbInst_create $block $leaf_master "clock_leaf_$leaf_index"]
      set net [odb::dbNet_create $block "clock_leaf_net_$leaf_index"]
      $net setSigType CLOCK
      [$inst findITerm A] connect $root
      [$inst findITerm Y] connect $net
      foreach point $group {
        [lindex $point 0] disconnect
        [lindex $point 0] connect $net
      }
      clock_place $inst {*}[clock_centre $group]
      lappend ::clock_leaf_nets $net
      incr leaf_index
      incr buffers
    }
  }

  # Macro clock buffers
  # A macro clock pin loads as much as 40 register clock pins, so each macro gets a buffer of its own beside its pins.
  dict for {macro_name pins} $macro_pins {
    set inst [odb::dbInst_create $block $macro_master "macro_clock_buffer_$macro_index"]
    set net [odb::dbNet_create $block "macro_clock_$macro_index"]
    $net setSigType CLOCK
    [$inst findITerm A] connect $root
    [$inst findITerm Y] connect $net
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $net
    }
    set macro_box [[[lindex $pins 0] getInst] getBBox]
    lassign [clock_centre [clock_pin_points $pins]] x y
    set side [expr {$x - [$macro_box xMin] < [$macro_box xMax] - $x ? -1 : 1}]
    set edge [expr {$side < 0 ? [$macro_box xMin] : [$macro_box xMax]}]
    clock_place $inst [expr {$edge + $side * 3 * $dbu}] $y
    lappend ::clock_leaf_nets $net
    incr macro_index
  }

  utl::report [format "Clock leaves of %s: %d gates with %d copies, %d leaf buffers, %d macro buffers" \
    [$root getName] [llength $gates] $copies $buffers [dict size $macro_pins]]
}
