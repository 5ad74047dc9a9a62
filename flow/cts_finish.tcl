# Tree balancing, propagated constraints, and repair after the tree

set block [ord::get_db_block]

# Propagated constraints
# With the tree built, the flow constraints add the test clock on the dclk tree and tie the port budgets to the
# registers' mean clock arrival, so they are read again before balancing and timing repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_CONSTRAINTS)
estimate_parasitics -placement

source [file dirname [info script]]/clock_balance.tcl

# Test clock legs
# In scan all three trees are one test_clk domain. They start at different spots and any difference of their
# latencies would make hold repair pad thousands of capture paths between them, so delay cells on the test_clk input
# of each test mux bring the middle of its tree's span to the dclk tree's at SS. Functional clocks never pass these
# inputs. A mux output carries more than the test clock (the functional clock, and test_mode's arrival as data at a
# test mux), so a tree's test latency is taken as the test input's arrival, plus the mux arc, plus the middle of the
# tree's span below the mux output. This runs after the constraints are read again, since OpenSTA keeps dclk and
# dclk_test apart only if nothing was timed before that second reading.
proc walk_root {iterm} {
  set net [$iterm getNet]
  while {[$net getFirstOutput] != "NULL"} {
    set inst [[$net getFirstOutput] getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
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

# Middle of each tree's span of register arrivals, which lines trees up for the least skew between them
proc middle_arrival_by_root {} {
  set spans [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      continue
    }
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if {abs($arrival) > 1e6} {
      continue
    }
    dict update spans [walk_root [$inst findITerm CLK]] entry {
      lassign [expr {[info exists entry] ? $entry : {1e9 -1e9}}] low high
      set entry [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
    }
  }
  set middles [dict create]
  dict for {root entry} $spans {
    dict set middles $root [expr {([lindex $entry 0] + [lindex $entry 1]) / 2.0}]
  }
  return $middles
}

# fclk leg flip-flops of the dclk mux
# The nine fclk flip-flops of the dclk mux hang on the fclk port's own net, beside the fclk leg's clock gate, so they
# are clocked about 170 ps ahead of the fclk tree's registers, which they exchange data with and which read the same
# AHB ports (route-1: 104 ps against a mean of 271 ps at SS). Delay cells on their clock bring them as close to the
# middle of the fclk tree's span as whole cells allow. The leg's clock gate stays on the port net, so dclk gains no
# insertion; the enable then reaches the gate later in the high phase, well ahead of the gate's next low phase. While
# the tree's latency is read, the fclk test mux is held in its functional leg on its own select inputs, so that
# neither test_clk nor test_mode's arrival as data reaches the tree; test_mode itself stays free, so the dclk mux's
# test leg and its generated clock are untouched.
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
set fclk_low 1e9
set fclk_high -1e9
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
    set fclk_low [expr {min($fclk_low, [arrival [$inst getName]/CLK])}]
    set fclk_high [expr {max($fclk_high, [arrival [$inst getName]/CLK])}]
  }
}
if {$fclk_high < $fclk_low || [llength $leg_flops] == 0} {
  utl::error FLW 911 "fclk tree or dclk mux leg flip-flops ([llength $leg_flops]) not found."
}
set fclk_mean [expr {($fclk_low + $fclk_high) / 2.0}]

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

# The delay cells are slow to switch, so a leaf buffer beside the flip-flops drives them, with the cells in front.
set leg_net [[[lindex $leg_flops 0] findITerm CLK] getNet]
set leg_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_LEAF_BUFFER)] fclk_leg_buffer]
set leg_buffer_net [odb::dbNet_create $block fclk_leg_buffer_net]
$leg_buffer_net setSigType CLOCK
[$leg_buffer findITerm A] connect $leg_net
[$leg_buffer findITerm Y] connect $leg_buffer_net
foreach inst $leg_flops {
  [$inst findITerm CLK] disconnect
  [$inst findITerm CLK] connect $leg_buffer_net
}
$leg_buffer setLocation $leg_x $leg_y
$leg_buffer setPlacementStatus PLACED
estimate_parasitics -placement
set leg_start [leg_latency $leg_flops]
set ::clock_leg_flops $leg_flops
set ::clock_fclk_mean $fclk_mean
set leg_cells [clock_fill [$leg_buffer findITerm A] {expr {$::clock_fclk_mean - [leg_latency $::clock_leg_flops]}} \
  $cell_delay $tolerance fclk_leg_delay]
utl::report [format "fclk leg: %d flip-flops from %.0f ps to %.0f ps, middle of the fclk tree %.0f ps, %d delay cells" \
  [llength $leg_flops] $leg_start [leg_latency $leg_flops] $fclk_mean $leg_cells]
foreach pin $fclk_mux_pins {
  unset_case_analysis [get_pins $pin]
}

set means [middle_arrival_by_root]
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
dict for {root pin} $test_inputs {
  if {$root == "u_clock_mux.u_dclk_or"} {
    continue
  }
  set test_input [[$block findInst $root] findITerm B1]
  set ::clock_test_wanted [expr {[arrival $root/B1] + $target - [dict get $test_latency $root]}]
  set ::clock_test_pin $root/B1
  set cells [clock_fill $test_input {expr {$::clock_test_wanted - [arrival $::clock_test_pin]}} $cell_delay $tolerance \
    "test_clock_delay_[lindex [split $root .] 0]"]
  utl::report [format "Test clock: %s tree %.0f ps against %.0f ps, %d delay cells" $root \
    [dict get $test_latency $root] $target $cells]
}

# Scan chains by clock leaf, before the hold repair
source [file dirname [info script]]/scan_restitch.tcl
estimate_parasitics -placement

# Clock nets out of repair
# Left open, the repairs after the tree buffer long clock nets like signal nets (wire10654 in full2).
set held 0
foreach net [$block getNets] {
  if {[$net getSigType] == "CLOCK"} {
    $net setDoNotTouch 1
    incr held
  }
}
utl::report "Clock nets held from repair: $held"

# Timing repair
# The kit's hold buffers (HB*xp67) are on the platform's dont-use list, which bars every xp cell. The macro inputs
# need 50 ps of hold at every corner, so the hold cells are freed for this repair.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing_helper
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
detailed_placement
global_connect
check_placement -verbose
