# Macro clock buffers, propagated constraints, and repair after the tree

set block [ord::get_db_block]

# Macro clock buffers
# Each macro gets one buffer beside its clock pins, fed from the net that drives the nearest register leaf of its own
# tree. The buffer then stands at the level of the leaf buffers, so the macro is clocked with its registers. A leaf
# counts only if it drives flops or clock gates alone (besides the builder's dummy loads) and buffers lead from it up
# to the macro's own clock net, so no macro lands behind a clock gate.
proc tree_root {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc is_leaf {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  set output [$inst findITerm Y]
  if {[$output getNet] == "NULL" || [[$output getNet] getSigType] != "CLOCK"} {
    return 0
  }
  set loads 0
  foreach load [[$output getNet] getITerms] {
    if {![$load isInputSignal] || [string match clkload* [[$load getInst] getName]]} {
      continue
    }
    if {![regexp {^(DFF|SDF|ICG)} [[[$load getInst] getMaster] getName]]} {
      return 0
    }
    incr loads
  }
  return [expr {$loads > 0}]
}

set leaves {}
foreach inst [$block getInsts] {
  if {[is_leaf $inst]} {
    lassign [[$inst findITerm Y] getAvgXY] found x y
    lappend leaves [list $inst $x $y [tree_root [[$inst findITerm A] getNet]]]
  }
}

global macro_clock_pins
set pins_by_macro [dict create]
foreach entry $macro_clock_pins {
  lassign $entry iterm root_net
  dict lappend pins_by_macro [[$iterm getInst] getName] $entry
}

set buffer_master [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
set index 0
dict for {macro_name entries} $pins_by_macro {
  lassign [lindex $entries 0] iterm root_net
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf inst leaf_x leaf_y leaf_root
    if {$leaf_root != $root_net} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $inst
    }
  }
  if {$best == ""} {
    utl::error FLW 910 "No register leaf of [$root_net getName] found for $macro_name."
  }

  # Beside the pin edge, outside the macro
  set macro_box [[$iterm getInst] getBBox]
  set offset 2000
  if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
    set buffer_x [expr {[$macro_box xMin] - $offset - [$buffer_master getWidth]}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + $offset}]
  }
  set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$index"]
  $buffer setSourceType TIMING
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  set net [odb::dbNet_create $block "macro_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach entry $entries {
    [lindex $entry 0] connect $net
  }
  utl::report [format "Macro clock: %s on %s, beside leaf %s at %.1f um" $macro_name [$net getName] \
    [$best getName] [expr {$best_distance / 1000.0}]]
  incr index
}

# Propagated constraints
# With the tree built, the flow constraints add the test clock on the dclk tree and tie the port budgets to the
# registers' mean clock arrival, so they are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_CONSTRAINTS)
estimate_parasitics -placement

# Test clock legs
# In scan all three trees are one test_clk domain, but the dclk tree is about 250 ps slower than the fclk and pclk
# trees, so hold repair would pad thousands of capture paths between them. Delay cells on the test_clk input of each
# test mux bring its tree to the dclk tree's mean latency at SS. Functional clocks never pass these inputs.
# A mux output carries more than the test clock (the functional clock, and test_mode's arrival as data at a test
# mux), so a tree's test latency is taken as the test input's arrival, plus the mux arc, plus the tree's mean latency
# below the mux output. This runs after the constraints are read again, since OpenSTA keeps dclk and dclk_test apart
# only if nothing was timed before that second reading.
proc walk_root {iterm} {
  set net [$iterm getNet]
  while {[$net getFirstOutput] != "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master] && ![string match u_clock_mux.* [$inst getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$inst getName]
    }
  }
  return ""
}

proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc arc_delay {from to} {
  set delay 0.0
  foreach edge [get_timing_edges -from [get_pins $from] -to [get_pins $to]] {
    set delay [expr {max($delay, [get_property $edge delay_max_rise])}]
  }
  return $delay
}

proc mean_arrival_by_root {} {
  set sums [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      continue
    }
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if {abs($arrival) > 1e6} {
      continue
    }
    dict update sums [walk_root [$inst findITerm CLK]] entry {
      lassign [expr {[info exists entry] ? $entry : {0 0}}] sum count
      set entry [list [expr {$sum + $arrival}] [expr {$count + 1}]]
    }
  }
  set means [dict create]
  dict for {root entry} $sums {
    dict set means $root [expr {[lindex $entry 0] / [lindex $entry 1]}]
  }
  return $means
}

# fclk leg flip-flops of the dclk mux
# The nine fclk flip-flops of the dclk mux hang on the fclk port's own net, beside the fclk leg's clock gate, so they
# are clocked about 170 ps ahead of the fclk tree's registers, which they exchange data with and which read the same
# AHB ports (route-1: 104 ps against a mean of 271 ps at SS). Delay cells on their clock bring them to within 30 ps
# below the fclk tree's mean latency. The leg's clock gate stays on the port net, so dclk gains no insertion; the
# enable then reaches the gate later in the high phase, well ahead of the gate's next low phase. While the tree's
# latency is read, the fclk test mux is held in its functional leg on its own select inputs, so that neither test_clk
# nor test_mode's arrival as data reaches the tree; test_mode itself stays free, so the dclk mux's test leg and its
# generated clock are untouched.
proc root_net {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver == "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set fclk_mux_pins {}
foreach inst [$block getInsts] {
  if {[string match *u_fclk_test_mux.u_select [$inst getName]]} {
    set_case_analysis 1 [get_pins [$inst getName]/A2]
    set_case_analysis 0 [get_pins [$inst getName]/B2]
    lappend fclk_mux_pins [$inst getName]/A2 [$inst getName]/B2
  }
}
set fclk_sum 0.0
set fclk_count 0
set leg_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_iterm [$inst findITerm CLK]
  if {[string match u_clock_mux.* [$inst getName]]} {
    if {[[root_net [$clock_iterm getNet]] getName] == "fclk"} {
      lappend leg_flops $inst
    }
  } elseif {[string match *u_fclk_test_mux.* [walk_root $clock_iterm]]} {
    set fclk_sum [expr {$fclk_sum + [arrival [$inst getName]/CLK]}]
    incr fclk_count
  }
}
if {$fclk_count == 0 || [llength $leg_flops] == 0} {
  utl::error FLW 911 "fclk tree ($fclk_count registers) or dclk mux leg flip-flops ([llength $leg_flops]) not found."
}
set fclk_mean [expr {$fclk_sum / $fclk_count}]

proc leg_latency {flops} {
  set latest 0.0
  foreach inst $flops {
    set latest [expr {max($latest, [arrival [$inst getName]/CLK])}]
  }
  return $latest
}

set sum_x 0
set sum_y 0
foreach inst $leg_flops {
  lassign [[$inst findITerm CLK] getAvgXY] found x y
  incr sum_x $x
  incr sum_y $y
}
set leg_x [expr {$sum_x / [llength $leg_flops]}]
set leg_y [expr {$sum_y / [llength $leg_flops]}]
set leg_start [leg_latency $leg_flops]
set leg_cells 0
while {[leg_latency $leg_flops] < $fclk_mean - 30.0 && $leg_cells < 20} {
  set net [[[lindex $leg_flops 0] findITerm CLK] getNet]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_TEST_DELAY_CELL)] "fclk_leg_delay_$leg_cells"]
  $delay setLocation $leg_x $leg_y
  $delay setPlacementStatus PLACED
  set delayed_net [odb::dbNet_create $block "fclk_leg_delayed_$leg_cells"]
  $delayed_net setSigType CLOCK
  [$delay findITerm A] connect $net
  [$delay findITerm Y] connect $delayed_net
  foreach inst $leg_flops {
    set clock_iterm [$inst findITerm CLK]
    $clock_iterm disconnect
    $clock_iterm connect $delayed_net
  }
  estimate_parasitics -placement
  incr leg_cells
}
utl::report [format "fclk leg: %d flip-flops from %.0f ps to %.0f ps against the fclk tree's mean of %.0f ps, %d delay cells" \
  [llength $leg_flops] $leg_start [leg_latency $leg_flops] $fclk_mean $leg_cells]
foreach pin $fclk_mux_pins {
  unset_case_analysis [get_pins $pin]
}

set means [mean_arrival_by_root]
set test_inputs [dict create u_clock_mux.u_dclk_or C]
dict for {root mean} $means {
  if {[string match *test_mux.u_select $root]} {
    dict set test_inputs $root B1
  }
}
set test_latency [dict create]
dict for {root pin} $test_inputs {
  dict set test_latency $root [expr {[arrival $root/$pin] + [arc_delay $root/$pin $root/Y] + [dict get $means $root]
    - [arrival $root/Y]}]
}
set target [dict get $test_latency u_clock_mux.u_dclk_or]
set delay_master [[ord::get_db] findMaster $::env(CTS_TEST_DELAY_CELL)]
set delay_index 0
dict for {root pin} $test_inputs {
  if {$root == "u_clock_mux.u_dclk_or"} {
    continue
  }
  set test_input [[$block findInst $root] findITerm B1]
  set wanted [expr {[arrival $root/B1] + $target - [dict get $test_latency $root]}]
  lassign [$test_input getAvgXY] found x y
  set cells 0
  while 1 {
    if {[arrival $root/B1] >= $wanted - 30.0 || $cells == 20} {
      break
    }
    set net [$test_input getNet]
    set delay [odb::dbInst_create $block $delay_master "test_clock_delay_$delay_index"]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    # Verilog allows no net of an instance's name in one module, so the net is named apart.
    set delayed_net [odb::dbNet_create $block "test_clock_delayed_$delay_index"]
    $test_input disconnect
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $delayed_net
    $test_input connect $delayed_net
    estimate_parasitics -placement
    incr delay_index
    incr cells
  }
  utl::report [format "Test clock: %s tree %.0f ps against %.0f ps, %d delay cells" $root \
    [dict get $test_latency $root] $target $cells]
}

# Timing repair
# The kit's hold buffers (HB*xp67) are on the platform's dont-use list, which bars every xp cell. The macro inputs
# need 50 ps of hold at every corner, so the hold cells are freed for this repair.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing_helper
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
detailed_placement
global_connect
check_placement -verbose
