# Clock trunks: port buffers, test mux placement, taps and the spine from each root to its taps

# Sourced after clock_leaves.tcl, whose regions, placement helpers and tree roots it uses. The tree builder then
# builds only the nets below the taps, which this script names in CTS_ARGS.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc clock_buffer {master name input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  clock_place $inst $x $y
  return $net
}

proc clock_box_centre {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

# Repeater chains
# A clock net longer than CTS_REPEAT_DISTANCE gets repeaters at even steps along its route, each at the nearest legal
# point. A route from the south edge climbs first; a trunk route runs along its rows first.
proc clock_chain {net x0 y0 x1 y1 prefix climb} {
  set step [expr {round($::env(CTS_REPEAT_DISTANCE) * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  set length [expr {abs($dx) + abs($dy)}]
  set count [expr {int(ceil(double($length) / $step)) - 1}]
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / ($count + 1)}]
    if {$climb} {
      set first [expr {min($along, abs($dy))}]
      set x [expr {$x0 + ($along - $first) * ($dx < 0 ? -1 : 1)}]
      set y [expr {$y0 + $first * ($dy < 0 ? -1 : 1)}]
    } else {
      set first [expr {min($along, abs($dx))}]
      set x [expr {$x0 + $first * ($dx < 0 ? -1 : 1)}]
      set y [expr {$y0 + ($along - $first) * ($dy < 0 ? -1 : 1)}]
    }
    set net [clock_buffer $::env(CTS_TRUNK_BUFFER) "${prefix}_repeater_$index" $net $x $y]
  }
  return $net
}

# Test muxes
# Each test mux stands at the middle of its tree's leaf cells, where the tree's root buffer goes beside it.
foreach root $::clock_roots {
  set driver [[$root getFirstOutput] getInst]
  if {![string match *_test_mux.u_select [$driver getName]]} {
    continue
  }
  set leaves {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend leaves $iterm
    }
  }
  lassign [clock_box_centre [clock_pin_points $leaves]] x y
  set prefix [string range [$driver getName] 0 [string last . [$driver getName]]]
  clock_place $driver $x $y
  clock_place [$block findInst "${prefix}u_mode_inv"] $x [expr {$y + $row_height}]
  utl::report [format "Clock root %s at (%.1f, %.1f) um" [$driver getName] [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}]]
}

# Port buffers
# A clock port is driven from outside by a BUFx4, which cannot drive the 90 um up to the mux at speed, so each clock
# port gets a strong buffer just inside the south edge, right above its pin.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port == "NULL"} {
      continue
    }
    set port_net [$port getNet]
    $port_net setSigType CLOCK
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {max([$core yMin] + $row_height / 2, min([$core yMax] - $row_height / 2, [$pin_box yMin]))}]
    set name "clock_port_buffer_[$port getName]"
    set net [clock_buffer $::env(CTS_PORT_BUFFER) $name $port_net $x $y]
    set loads {}
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getName] != $name} {
        lappend loads $iterm
      }
    }
    set branch 0
    foreach group [clock_split [clock_pin_points $loads] 1000 [expr {20 * $dbu}]] {
      lassign [clock_centre $group] load_x load_y
      set end [clock_chain $net $x $y $load_x $load_y "${name}_$branch" 1]
      foreach point $group {
        [lindex $point 0] disconnect
        [lindex $point 0] connect $end
      }
      incr branch
    }
    utl::report [format "Clock port %s: buffer at (%.1f, %.1f) um" [$port getName] [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}]]
  }
}

# Taps, spine and stops
# The leaf cells of each root are grouped into taps within one region. The taps hang on stops along a spine at the
# root's height: every region with taps, and every CTS_COLUMN_WIDTH wide column of a wide region, gets a stop at its
# middle. From the root the stops are chained outward on each side, and a stop drives the taps of its column and the
# next stop out. The outermost column of a side needs no stop of its own, since its taps can hang on the stop before
# it, which saves a stage on the longest paths. Long links get repeaters.
proc clock_spine {root_net root_x root_y taps prefix} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set column_width [expr {$::env(CTS_COLUMN_WIDTH) * $dbu}]
  set by_region [dict create]
  foreach tap $taps {
    dict lappend by_region [clock_region [lindex $tap 1]] $tap
  }
  set columns {}
  dict for {region members} $by_region {
    set xs [lmap tap $members {lindex $tap 1}]
    set low [tcl::mathfunc::min {*}$xs]
    set count [expr {max(1, int(ceil(([tcl::mathfunc::max {*}$xs] - $low) / double($column_width))))}]
    set width [expr {([tcl::mathfunc::max {*}$xs] - $low) / double($count) + 1}]
    for {set index 0} {$index < $count} {incr index} {
      set column {}
      foreach tap $members {
        if {int(([lindex $tap 1] - $low) / $width) == $index} {
          lappend column $tap
        }
      }
      if {[llength $column] > 0} {
        lassign [clock_box_centre $column] x y
        lappend columns [list $x $column]
      }
    }
  }
  foreach side {west east} {
    set stops {}
    foreach column $columns {
      set x [lindex $column 0]
      if {($side == "east") == ($x > $root_x)} {
        lappend stops [list [expr {abs($x - $root_x)}] {*}$column]
      }
    }
    set input $root_net
    set from_x $root_x
    set index 0
    foreach stop [lsort -integer -index 0 $stops] {
      lassign $stop distance x column
      if {$index < [llength $stops] - 1} {
        set end [clock_chain $input $from_x $root_y $x $root_y "${prefix}_${side}_$index" 0]
        set input [clock_buffer $::env(CTS_TRUNK_BUFFER) "${prefix}_${side}_$index" $end $x $root_y]
        set from_x $x
      }
      foreach tap $column {
        lassign $tap iterm tap_x tap_y
        set feed "clock_feed_[string range [[$iterm getInst] getName] 10 end]"
        $iterm connect [clock_chain $input $from_x $root_y $tap_x $tap_y $feed 0]
      }
      incr index
    }
  }
}

set tap_size $::env(CTS_TAP_SIZE)
set tap_diameter [expr {round($::env(CTS_TAP_DIAMETER) * $dbu)}]
set ::clock_tap_nets {}
foreach root $::clock_roots {
  set name [regsub {_root$} [$root getName] {}]
  set driver [$root getFirstOutput]
  lassign [$driver getAvgXY] found root_x root_y

  # Root buffer beside the driver
  $root setSigType CLOCK
  set root_net [odb::dbNet_create $block "clock_root_${name}_net"]
  $root_net setSigType CLOCK
  set leaves {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend leaves $iterm
      $iterm disconnect
      $iterm connect $root_net
    }
  }
  set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] "clock_root_$name"]
  [$root_buffer findITerm A] connect $root
  [$root_buffer findITerm Y] connect $root_net
  clock_place $root_buffer $root_x $root_y

  # Taps
  set taps {}
  set index 0
  foreach group [clock_groups [clock_pin_points $leaves] $tap_size $tap_diameter] {
    lassign [clock_centre $group] x y
    set tap_name "clock_tap_${name}_$index"
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_TAP_BUFFER)] $tap_name]
    set tap_net [odb::dbNet_create $block "${tap_name}_net"]
    $tap_net setSigType CLOCK
    [$tap findITerm Y] connect $tap_net
    foreach point $group {
      [lindex $point 0] disconnect
      [lindex $point 0] connect $tap_net
    }
    clock_place $tap $x $y
    lappend taps [list [$tap findITerm A] $x $y]
    lappend ::clock_tap_nets [$tap_net getName]
    incr index
  }
  clock_spine $root_net $root_x $root_y $taps "clock_stop_$name"
  utl::report [format "Clock trunk of %s: root at (%.1f, %.1f) um, %d leaf cells on %d taps" $name \
    [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}] [llength $leaves] [llength $taps]]
}
