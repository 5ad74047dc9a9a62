# Trial clock tree on a copy of the placed database, judged against 350 ps of insertion and 80 ps of skew

set build $::env(FLOW_BUILD)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set insertion_limit 350.0
set skew_limit 80.0

# Slow corner only
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_{LVT,SLVT}_SS_*.lib*]] {
  if {![string match *DFFHQN*V*X* $lib]} {
    read_liberty $lib
  }
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $build/results/3_place.odb
read_sdc $build/results/3_place.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Clock wires on M5
# The platform's clock estimate is 51 ohm/um, while M5, where the tree runs, has 19.
set_wire_rc -clock -layer M5

# Macro clock pins
# The tree builder would give the macros a tree of their own and clock them far ahead of their registers,
# so their clock pins come off the tree now and hang on the nearest register leaf afterwards.
# The macros' clock pins are clk, rclk and wclk (wclk has no clock-to-output arc, so STA does not call it a
# register clock).
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match *clk [[$iterm getMTerm] getName]] && [$iterm getNet] != "NULL"} {
      lappend macro_clocks [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
utl::report "Trial tree: [llength $macro_clocks] macro clock pins taken off the tree"

# Tree
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12f_ASAP7_75t_SL \
  -sink_clustering_enable -repair_clock_nets

# Macros on register leaves
# A leaf qualifies only if buffers alone lead up to the macro's own clock net, so no macro lands behind a clock gate.
proc tree_root {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc nearest_leaf {iterm root_net block} {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] && ![string match clkload* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output == "NULL" || [$output getNet] == "NULL"} {
      continue
    }
    set drives_register 0
    foreach load [[$output getNet] getITerms] {
      set load_master [[[$load getInst] getMaster] getName]
      if {[[$load getMTerm] getName] == "CLK" && [regexp {^(DFF|SDF)} $load_master]} {
        set drives_register 1
        break
      }
    }
    if {!$drives_register || [tree_root [$output getNet]] != $root_net} {
      continue
    }
    lassign [$output getAvgXY] found bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [$output getNet]
    }
  }
  return $best
}

set on_leaves 0
foreach entry $macro_clocks {
  lassign $entry iterm root_net
  set leaf [nearest_leaf $iterm $root_net $block]
  if {$leaf == ""} {
    set leaf $root_net
  } else {
    incr on_leaves
  }
  $iterm connect $leaf
}
utl::report "Trial tree: $on_leaves of [llength $macro_clocks] macro clock pins on register leaves of their own tree"


# Insertion delay and skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1

# The verdict takes the tool's own figures: latency counts the source latency of dclk from dpll_clk through
# the mux, and skew is the spread of latency over each clock's register clock pins, macros included.
set failed 0
foreach clock [get_clocks *] {
  set name [get_name $clock]
  sta::redirect_string_begin
  report_clock_latency -clocks $name -digits 1
  set text [sta::redirect_string_end]
  set insertion 0.0
  set skew 0.0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$} $line -> earliest latest]} {
      set insertion [expr {max($insertion, $latest)}]
    } elseif {[regexp {^\s*(-?[\d.]+) skew$} $line -> spread]} {
      set skew [expr {max($skew, $spread)}]
    }
  }
  set verdict [expr {$insertion <= $insertion_limit && $skew <= $skew_limit ? "meets" : "misses"}]
  if {$verdict == "misses"} {
    set failed 1
  }
  utl::report [format "Trial tree %-9s insertion %6.1f ps  skew %6.1f ps  %s %.0f / %.0f ps" \
    $name $insertion $skew $verdict $insertion_limit $skew_limit]
}

write_db $build/results/trial_cts.odb
exit $failed
