# Scan chains reordered by clock leaf once the tree is built

# Placement stitches each chain by position, before there is a tree, so neighbours on a chain often hang on
# different leaf nets. A shift path from one leaf to another sees the skew between them, which at FF is more than a
# flop's clock-to-output, so hold repair pads thousands of QN-to-SI paths (full2). Here each chain keeps its flops,
# its ports and its synchronizer runs, but the flops of one leaf net follow each other, and the leaves follow in the
# order of their mean position on the placed chain, so the chain still runs the same way across the core.

set block [ord::get_db_block]

proc restitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Loads of a net, through repair buffers
proc restitch_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![string match scan_out_buffer_* [$inst getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output != "NULL"} {
        lappend loads {*}[restitch_loads $output]
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Next stage of a chain from a net: the one SI pin among its loads, or the scan_out buffer
proc restitch_next {net} {
  set found {}
  foreach iterm [restitch_loads $net] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] == "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend found $inst
    } elseif {[string match scan_out_buffer_* [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 930 "Scan restitch: net [$net getName] feeds [llength $found] chain stages."
  }
  return [lindex $found 0]
}

# A buffer left driving nothing is removed, and so is the buffer before it if that then drives nothing.
proc restitch_prune {net} {
  while {$net != "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [restitch_driver $net]
    if {$driver == "NULL"} {
      return
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

proc leaf_of {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

# Each chain's clock tree, from the stitch's report
set trees [dict create]
set report [open $::env(REPORTS_DIR)/scan_chains.txt]
foreach line [split [string trim [read $report]] "\n"] {
  set fields [split $line "\t"]
  dict set trees [lindex $fields 0] [lindex $fields 2]
}
close $report

# Chains as placed
set chains {}
set moved 0
for {set i 0} {[$block findBTerm "scan_in\[$i\]"] != "NULL"} {incr i} {
  set net [[$block findBTerm "scan_in\[$i\]"] getNet]
  set order {}
  while 1 {
    set stage [restitch_next $net]
    if {[string match scan_out_buffer_* [$stage getName]]} {
      break
    }
    lappend order $stage
    set net [[$stage findITerm QN] getNet]
  }
  lappend chains [list $i [[[lindex $order 0] findITerm SI] getNet] $order $stage]
}

# Reorder and reconnect
set report_lines {}
set boundaries_before 0
set boundaries_after 0
foreach chain $chains {
  lassign $chain index input_net order out_buffer

  # Units: a run of stages of one synchronizer stays together and in order.
  set units {}
  set position 0
  foreach inst $order {
    set name [$inst getName]
    set synchronizer ""
    regexp {^(.*_sync)\.stage} $name -> synchronizer
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$synchronizer != "" && [llength $units] > 0 && [lindex $units end 0] == $synchronizer} {
      lset units end 2 [concat [lindex $units end 2] [list $inst]]
    } else {
      lappend units [list $synchronizer $leaf [list $inst] $position]
    }
    incr position
  }

  # Leaves in the order of their mean position on the chain
  set leaf_units [dict create]
  set leaf_sum [dict create]
  foreach unit $units {
    lassign $unit synchronizer leaf members position
    dict lappend leaf_units $leaf $unit
    dict incr leaf_sum $leaf $position
  }
  set leaves {}
  dict for {leaf members} $leaf_units {
    lappend leaves [list $leaf [expr {double([dict get $leaf_sum $leaf]) / [llength $members]}]]
  }
  set new_units {}
  foreach entry [lsort -real -index 1 $leaves] {
    lappend new_units {*}[dict get $leaf_units [lindex $entry 0]]
  }

  # No chain may end on a synchronizer's first stage, so one that would end on a synchronizer keeps its old last unit.
  if {[lindex $new_units end 0] != "" && [lindex $new_units end] != [lindex $units end]} {
    set tail [lindex $units end]
    set new_units [concat [lsearch -all -inline -not -exact $new_units $tail] [list $tail]]
  }
  set new_order {}
  foreach unit $new_units {
    lappend new_order {*}[lindex $unit 2]
  }
  if {[llength $new_order] != [llength $order] || [llength [lsort -unique $new_order]] != [llength $order]} {
    utl::error FLW 931 "Scan restitch: chain $index has [llength $new_order] flops after reordering, [llength $order] before."
  }

  for {set k 1} {$k < [llength $order]} {incr k} {
    if {[leaf_of [lindex $order $k]] != [leaf_of [lindex $order [expr {$k - 1}]]]} {
      incr boundaries_before
    }
    if {[leaf_of [lindex $new_order $k]] != [leaf_of [lindex $new_order [expr {$k - 1}]]]} {
      incr boundaries_after
    }
  }

  # Take every SI off its net, then connect each to the previous stage's QN net.
  set old_nets {}
  foreach inst $order {
    set si [$inst findITerm SI]
    lappend old_nets [$si getNet]
    $si disconnect
  }
  set out_input [$out_buffer findITerm A]
  lappend old_nets [$out_input getNet]
  $out_input disconnect
  set previous $input_net
  foreach inst $new_order {
    [$inst findITerm SI] connect $previous
    if {[lsearch -exact $order $inst] != [lsearch -exact $new_order $inst]} {
      incr moved
    }
    set previous [[$inst findITerm QN] getNet]
  }
  $out_input connect $previous
  lassign [[[lindex $new_order end] findITerm QN] getAvgXY] found x y
  $out_buffer setLocation $x $y
  $out_buffer setPlacementStatus PLACED
  foreach net [lsort -unique $old_nets] {
    restitch_prune $net
  }

  lappend report_lines [list "scan_in\[$index\]" "scan_out\[$index\]" [dict get $trees "scan_in\[$index\]"] \
    [llength $new_order] [[lindex $new_order 0] getName] [[lindex $new_order end] getName]]
}

# The chain list for the scan test and the hand-off, in the stitch's format
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach line $report_lines {
  puts $report [join $line "\t"]
}
close $report

utl::report "Scan restitch: [llength $chains] chains, $moved flops moved, leaf changes along the chains\
  $boundaries_before before and $boundaries_after after"
