# Scan chains on scan_in[15:0] -> scan_out[15:0], stitched by placed position within each clock tree

# Hook scripts are sourced inside a proc, so the procs below take everything as arguments.
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A flop's tree is the first cell on its clock path that is not a buffer, an inverter or a clock gate: the test
# muxes of fclk and pclk, and the OR at the output of the dclk mux. A flop behind an odd number of inverters
# shifts on the other edge, so it belongs to a tree of its own.
proc clock_root {net roots_name} {
  upvar $roots_name roots
  set visited {}
  set inversions 0
  set root ""
  while {![dict exists $roots $net]} {
    lappend visited [list $net $inversions]
    set driver [net_driver $net]
    if {$driver == "NULL"} {
      set bterms [$net getBTerms]
      set root [expr {[llength $bterms] > 0 ? [[lindex $bterms 0] getName] : "undriven"}]
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^ICG} $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master_name]} {
      set net [[$inst findITerm A] getNet]
      incr inversions
    } else {
      set root [$inst getName]
      break
    }
    if {$net == "NULL"} {
      set root "undriven"
      break
    }
  }
  if {$root == ""} {
    lassign [dict get $roots $net] root parity
    incr inversions $parity
  }
  foreach entry $visited {
    lassign $entry seen before
    dict set roots $seen [list $root [expr {($inversions - $before) % 2}]]
  }
  return [expr {$inversions % 2 ? "$root inverted" : $root}]
}

# Driving flop of a D pin through buffers and inverters, or NULL
proc data_source {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net != "NULL"} {
    set driver [net_driver $net]
    if {$driver == "NULL"} {
      return NULL
    }
    set source [$driver getInst]
    set master_name [[$source getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master_name]} {
      return $source
    }
    if {![regexp {^(BUF|INV|HB)} $master_name]} {
      return NULL
    }
    set net [[$source findITerm A] getNet]
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops by tree
set trees [dict create]
set roots [dict create]
set flop_tree [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set root [expr {$clock_net == "NULL" ? "undriven" : [clock_root $clock_net roots]}]
  if {[string match undriven* $root]} {
    utl::error FLW 920 "Scan stitch: [$inst getName] has no clock source."
  }
  dict lappend trees $root $inst
  dict set flop_tree $inst $root
}

# Synchronizer stages
# A synchronizer stage whose D comes from the previous stage of the same synchronizer follows it on the chain,
# so no stage but the last feeds anything beyond the next stage, and no chain ends on a first stage.
set next_stage [dict create]
set later_stages [dict create]
foreach inst [dict keys $flop_tree] {
  if {![regexp {^(.*_sync)\.stage} [$inst getName] -> synchronizer]} {
    continue
  }
  set source [data_source $inst]
  if {$source != "NULL" && [regexp {^(.*_sync)\.stage} [$source getName] -> source_synchronizer]
      && $source_synchronizer == $synchronizer} {
    dict set next_stage $source $inst
    dict set later_stages $inst 1
  }
}
set first_stages 0
foreach inst [dict keys $next_stage] {
  if {![dict exists $later_stages $inst]} {
    incr first_stages
  }
}

# Chains per tree
# Each tree gets chains in proportion to its flops (largest remainder, at least one), so lengths balance
# across trees.
set total 0
dict for {root flops} $trees {
  incr total [llength $flops]
}
set shares {}
set remainders {}
set assigned 0
dict for {root flops} $trees {
  set exact [expr {double($chain_count) * [llength $flops] / $total}]
  set tree_chains [expr {max(1, int($exact))}]
  dict set shares $root $tree_chains
  lappend remainders [list $root [expr {$exact - $tree_chains}]]
  incr assigned $tree_chains
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if {$assigned >= $chain_count} {
    break
  }
  dict incr shares [lindex $entry 0]
  incr assigned
}
if {$assigned != $chain_count} {
  utl::error FLW 921 "Scan stitch: $assigned chains for [dict size $trees] trees, $chain_count wanted"
}

# Chain order
# Each tree is cut into vertical strips of equal flop count, one strip a chain. A strip is cut again into an even
# number of columns, run up and down in turn, so that each chain starts and ends at the south edge, where the scan
# ports are. For n flops on an area A, columns of width w take about A / w of wire along them and n w / 3 across,
# so w = sqrt(3 A / n).
set dbu [$block getDbUnitsPerMicron]
set chains {}
dict for {root flops} $trees {
  set units {}
  foreach inst $flops {
    if {[dict exists $later_stages $inst]} {
      continue
    }
    set members [list $inst]
    set stage $inst
    while {[dict exists $next_stage $stage]} {
      set stage [dict get $next_stage $stage]
      lappend members $stage
    }
    lappend units [list {*}[centre $inst] $members]
  }
  set units [lsort -integer -index 0 $units]
  set strips [dict get $shares $root]
  set remaining [llength $flops]
  set start 0
  for {set strip 0} {$strip < $strips} {incr strip} {
    set target [expr {double($remaining) / ($strips - $strip)}]
    set strip_units {}
    set size 0
    while {$start < [llength $units] && ($size < $target - 0.5 || $strip == $strips - 1)} {
      set unit [lindex $units $start]
      lappend strip_units $unit
      incr size [llength [lindex $unit 2]]
      incr start
    }
    incr remaining -$size

    set xs [lmap unit $strip_units {lindex $unit 0}]
    set ys [lmap unit $strip_units {lindex $unit 1}]
    set width [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $dbu}]
    set height [expr {double([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    set pitch [expr {sqrt(3.0 * max($width, 1.0) * max($height, 1.0) / $size)}]
    set columns [expr {max(2, 2 * int(round($width / $pitch / 2.0)))}]

    set order {}
    set column_start 0
    for {set column 0} {$column < $columns} {incr column} {
      set column_end [expr {int(round(double([llength $strip_units]) * ($column + 1) / $columns))}]
      set column_units [lsort -integer -index 1 [lrange $strip_units $column_start [expr {$column_end - 1}]]]
      if {$column % 2 == 1} {
        set column_units [lreverse $column_units]
      }
      foreach unit $column_units {
        lappend order {*}[lindex $unit 2]
      }
      set column_start $column_end
    }
    set middle_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    lappend chains [list $middle_x $root $order]
  }
}

# Ports
# Chain i runs from scan_in[i] to scan_out[i], numbered from west to east by the chain's strip.
set chains [lsort -integer -index 0 $chains]
set scan_inputs {}
set scan_outputs {}
for {set i 0} {$i < $chain_count} {incr i} {
  set scan_input [$block findBTerm "scan_in\[$i\]"]
  set scan_output [$block findBTerm "scan_out\[$i\]"]
  if {$scan_input == "NULL" || $scan_output == "NULL"} {
    utl::error FLW 922 "Scan stitch: no port scan_in\[$i\] or scan_out\[$i\]"
  }
  lappend scan_inputs $scan_input
  lappend scan_outputs $scan_output
}

# Stitching
# SDFH has only QN, so every stage inverts, and scan_out shows a bit inverted when its chain is odd in length.
set report_lines {}
set index 0
foreach chain $chains scan_input $scan_inputs scan_output $scan_outputs {
  lassign $chain middle_x root order
  set previous_net [$scan_input getNet]
  foreach inst $order {
    set scan_in_pin [$inst findITerm SI]
    if {[$scan_in_pin getNet] != "NULL"} {
      utl::error FLW 923 "Scan stitch: SI of [$inst getName] is already connected"
    }
    $scan_in_pin connect $previous_net
    set output [$inst findITerm QN]
    set previous_net [$output getNet]
    if {$previous_net == "NULL"} {
      set previous_net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous_net
    }
  }

  # scan_out off its tie cell
  set output_net [$scan_output getNet]
  foreach iterm [$output_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }

  # A buffer keeps the port's load and wire off the last flop's functional net.
  set last [lindex $order end]
  regexp {_ASAP7_75t_(\w+)$} [[$last getMaster] getName] -> flavor
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_$flavor] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm Y] connect $output_net
  lassign [centre $last] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set first_name [[lindex $order 0] getName]
  set last_name [$last getName]
  lappend report_lines [list [$scan_input getName] [$scan_output getName] $root [llength $order] $first_name $last_name]
  incr index
}

# Supplies of the new buffers and of the cells that placement added
global_connect

# Report
set lengths [lmap line $report_lines {lindex $line 3}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
utl::report "Scan stitch: $total flops in $chain_count chains on [dict size $trees] trees,\
  $shortest to $longest flops a chain, $first_stages synchronizers kept in stage order"
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach line $report_lines {
  puts $report [join $line "\t"]
}
close $report
