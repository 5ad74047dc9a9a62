# Floorplan, pin, keep-out, layer and scan rules held against a placed database

set flow_dir [file dirname [file normalize [info script]]]
set database [expr {[info exists ::env(FLOW_DB)] ? $::env(FLOW_DB) : "build/flow/results/3_place.odb"}]
set ::failures 0

proc check {passed message} {
  if {$passed} {
    puts "PASS  $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

proc config_value {flow_dir name} {
  set file [open $flow_dir/config.mk]
  set value ""
  foreach line [split [read $file] "\n"] {
    if {[regexp "^export $name \\??= *(.*)\$" $line -> text]} {
      set value [string trim $text]
    }
  }
  close $file
  return $value
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc overlaps {a b} {
  lassign $a alx aly aux auy
  lassign $b blx bly bux buy
  return [expr {$alx < $bux && $blx < $aux && $aly < $buy && $bly < $auy}]
}

proc box_of {object} {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

if {![file exists $database]} {
  check 0 "database $database exists"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set keepout [expr {round(14.0 * $dbu)}]
puts "Database $database"

# Outline
# The die is the outline that the block's abstract hands to integration, so its aspect is the one held.
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set aspect [expr {$die_width / $die_height}]
check [expr {$aspect >= 2.0 && $aspect <= 2.5}] \
  "die [format %.3f $die_width] x [format %.3f $die_height] um, aspect [format %.4f $aspect] within 2.0 to 2.5, long side west to east"

# Utilization
# The outline is sized for 52% with scan flops and placement repair in, so a placed database must read
# within 2 points of it.
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {$core_width * $core_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
check [expr {abs($utilization - 52.0) <= 2.0}] \
  "utilization [format %.2f $utilization]% (cells and taps [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2) within 52 +- 2"

# Macros
set line_columns [dict create]
set coef_column {}
set macro_boxes {}
foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  set box [box_of $inst]
  lassign $box lx ly ux uy
  set orientation [$inst getOrient]
  set master_name [[$inst getMaster] getName]
  check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed ([$inst getPlacementStatus])"
  set off_track 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set row_grid [[$inst getBlock] findTrackGrid $pin_layer]
    set column_grid [[$inst getBlock] findTrackGrid [[$pin_layer getUpperLayer] getUpperLayer]]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set row_origin [$row_grid getGridPatternY 0]
    set column_origin [$column_grid getGridPatternX 0]
    if {($pin_y - [lindex $row_origin 0]) % [lindex $row_origin 2] != 0
        || ($pin_x - [lindex $column_origin 0]) % [lindex $column_origin 2] != 0} {
      incr off_track
    }
  }
  check [expr {$off_track == 0}] "$name signal pins on the routing tracks ($off_track off them)"
  check [expr {$lx >= [$core xMin] && $ly >= [$core yMin] && $ux <= [$core xMax] && $uy <= [$core yMax]}] \
    "$name inside the core"
  foreach other $macro_boxes {
    if {[overlaps $box $other]} {
      check 0 "$name overlaps another macro"
    }
  }
  lappend macro_boxes $box

  # Pins must face the channel or the pipes, whatever the orientation says.
  set pin_x 0.0
  set pin_count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    incr pin_count
  }
  set pins_east [expr {$pin_x / $pin_count > ($lx + $ux) / 2.0}]
  if {$master_name == "fakeram7_256x256" && [regexp {g_slot\[(\d+)\]\.g_half\[(\d+)\]} $name -> slot half]} {
    dict set line_columns $slot $half $box
    set want [expr {$slot % 2 == 0 ? "MY" : "R0"}]
    check [expr {$orientation == $want}] "$name orientation $orientation (column $slot wants $want)"
    check [expr {$pins_east == ($slot % 2 == 0)}] \
      "$name pins on its [expr {$pins_east ? "east" : "west"}] edge, facing channel [expr {$slot < 2 ? "A" : "B"}]"
  } elseif {$master_name == "fakeregfile_128x64" && [regexp {g_tile\[(\d+)\]} $name -> tile]} {
    lappend coef_column [list $tile $box]
    check [expr {$orientation == "MY"}] "$name orientation $orientation (wants MY)"
    check $pins_east "$name pins on its east edge, facing the pipes"
  } else {
    check 0 "$name is a known macro"
  }
}
check [expr {[llength $macros] == 12}] "[llength $macros] macros (12 planned)"

# Line-buffer columns
set columns_ok [expr {[dict size $line_columns] == 4}]
set previous_east -1
foreach slot [lsort -integer [dict keys $line_columns]] {
  lassign [dict get $line_columns $slot 0] nlx nly nux nuy
  lassign [dict get $line_columns $slot 1] slx sly sux suy
  check [expr {$nlx == $slx && $sly < $nly && $nly - $suy < $row_height}] \
    "column $slot holds half 0 above half 1, abutted to the row grid"
  set flush_north [expr {[$core yMax] - $nuy < $row_height}]
  check [expr {$flush_north || [$core yMax] - $nuy >= $keepout}] "column $slot flush with the north edge or 14 um from it"
  set columns_ok [expr {$columns_ok && $nlx > $previous_east}]
  set west($slot) $nlx
  set east($slot) $nux
  set previous_east $nux
}
check $columns_ok "line-buffer columns 0 to 3 from west to east"
if {$columns_ok} {
  set channel_a [expr {double($west(1) - $east(0)) / $dbu}]
  set channel_b [expr {double($west(3) - $east(2)) / $dbu}]
  check [expr {$channel_a >= 14.0 && $channel_b >= 14.0}] \
    "channels A and B [format %.2f $channel_a] and [format %.2f $channel_b] um wide (14 um or more)"
}
set coef_x [lsort -unique [lmap entry $coef_column {lindex $entry 1 0}]]
set coef_order [lmap entry [lsort -integer -index 0 $coef_column] {lindex $entry 1 1}]
check [expr {[llength $coef_x] == 1 && $coef_order == [lsort -integer -decreasing $coef_order]}] \
  "coefficient macros in one column, tile 0 to the north"
if {$columns_ok && [llength $coef_x] == 1} {
  check [expr {$coef_x < $west(0)}] "coefficient column west of the line buffer"
}

# Legalized or not
# Before detailed placement the cells are off the rows, so a cell counts in a keep-out by its centre, and the
# grid is judged without the cells.
set off_grid 0
foreach inst $cells {
  lassign [$inst getLocation] x y
  if {($x - [$core xMin]) % $site_width != 0 || ($y - [$core yMin]) % $row_height != 0} {
    incr off_grid
  }
}
set legalized [expr {$off_grid == 0}]
puts "NOTE  [expr {$legalized ? "legalized database" : "$off_grid cells off the site grid (not legalized)"}]"

# Keep-outs
set hard_blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend hard_blockages [box_of $blockage]
  }
}

proc covered {strip boxes} {
  lassign $strip slx sly sux suy
  foreach box $boxes {
    lassign $box lx ly ux uy
    if {$lx <= $slx && $ly <= $sly && $ux >= $sux && $uy >= $suy} {
      return 1
    }
  }
  return 0
}

set short_strips 0
set open_strips {}
foreach box $macro_boxes {
  lassign $box lx ly ux uy
  foreach side {west east south north} {
    switch $side {
      west  { set limit [$core xMin] }
      east  { set limit [$core xMax] }
      south { set limit [$core yMin] }
      north { set limit [$core yMax] }
    }
    foreach other $macro_boxes {
      lassign $other olx oly oux ouy
      set overlap_y [expr {$oly < $uy && $ouy > $ly}]
      set overlap_x [expr {$olx < $ux && $oux > $lx}]
      if {$side == "west" && $overlap_y && $oux <= $lx} { set limit [expr {max($limit, $oux)}] }
      if {$side == "east" && $overlap_y && $olx >= $ux} { set limit [expr {min($limit, $olx)}] }
      if {$side == "south" && $overlap_x && $ouy <= $ly} { set limit [expr {max($limit, $ouy)}] }
      if {$side == "north" && $overlap_x && $oly >= $uy} { set limit [expr {min($limit, $oly)}] }
    }
    switch $side {
      west  { set gap [expr {$lx - $limit}]; set strip [list $limit $ly $lx $uy] }
      east  { set gap [expr {$limit - $ux}]; set strip [list $ux $ly $limit $uy] }
      south { set gap [expr {$ly - $limit}]; set strip [list $lx $limit $ux $ly] }
      north { set gap [expr {$limit - $uy}]; set strip [list $lx $uy $ux $limit] }
    }
    if {$gap > 0 && $gap < $keepout} {
      incr short_strips
      if {![covered $strip $hard_blockages]} {
        lappend open_strips $strip
      }
    }
  }
}
check [expr {[llength $open_strips] == 0}] \
  "$short_strips strips under 14 um beside macros, [llength $open_strips] without a hard blockage"

set cells_in_keepouts 0
foreach inst $cells {
  if {[$inst getPlacementStatus] == "NONE" || [$inst getPlacementStatus] == "UNPLACED"} {
    continue
  }
  set box [box_of $inst]
  if {!$legalized} {
    lassign $box lx ly ux uy
    set x [expr {($lx + $ux) / 2}]
    set y [expr {($ly + $uy) / 2}]
    set box [list $x $y [expr {$x + 1}] [expr {$y + 1}]]
  }
  foreach blockage $hard_blockages {
    if {[overlaps $box $blockage]} {
      incr cells_in_keepouts
      break
    }
  }
}
if {$legalized} {
  check [expr {$cells_in_keepouts == 0}] "$cells_in_keepouts cells inside hard blockages"
} else {
  puts "NOTE  $cells_in_keepouts cells centred in hard blockages before legalization, judged on the placed database"
}

set short_rows 0
foreach row [$block getRows] {
  if {[[$row getBBox] dx] < $keepout} {
    incr short_rows
  }
}
check [expr {$short_rows == 0}] "$short_rows rows shorter than 14 um"

# Pins
proc pin_side {box die} {
  lassign $box lx ly ux uy
  if {$lx <= [$die xMin]} { return west }
  if {$ux >= [$die xMax]} { return east }
  if {$ly <= [$die yMin]} { return south }
  if {$uy >= [$die yMax]} { return north }
  return inside
}

set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set type [$bterm getSigType]
  foreach bpin [$bterm getBPins] {
    set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
    set side [pin_side [box_of $bpin] $die]
    if {$type in {POWER GROUND}} {
      if {$layer != "M9"} {
        lappend misplaced "$name $layer"
      }
      continue
    }
    incr signal_pins
    if {[string match strm_* $name]} {
      set want_side west
    } elseif {[string match ahb_* $name]} {
      set want_side north
    } elseif {[string match pix_* $name]} {
      set want_side east
    } else {
      set want_side south
    }
    set want_layers [expr {$want_side in {west east} ? {M4 M6} : {M5 M7}}]
    if {$side != $want_side || $layer ni $want_layers} {
      lappend misplaced "$name $side $layer"
    }
    set port_x([string map {\\ {}} $name]) [expr {([[$bpin getBBox] xMin] + [[$bpin getBBox] xMax]) / 2.0}]
  }
}
check [expr {[llength $misplaced] == 0}] \
  "$signal_pins signal pins by edge and layer, supply pins on M9 ([llength $misplaced] misplaced: [lrange $misplaced 0 5])"

# Clock ports enter together under the dclk mux, which stands at the middle of the dclk tree's sinks.
set mux_x {}
foreach inst [$block getInsts] {
  if {[string match u_clock_mux.* [$inst getName]] && [regexp {^(ICG|OR)} [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend mux_x $x
  }
}
check [expr {[llength $mux_x] > 0}] "dclk mux gates found ([llength $mux_x])"
if {[llength $mux_x] > 0} {
  set mux_centre [expr {([tcl::mathfunc::min {*}$mux_x] + [tcl::mathfunc::max {*}$mux_x]) / 2.0}]
  set clock_spread [expr {0.05 * [$die dx]}]
  foreach clock {fclk dpll_clk test_clk} {
    check [expr {[info exists port_x($clock)] && abs($port_x($clock) - $mux_centre) <= $clock_spread}] \
      "$clock on the south edge within 5% of the die width of the dclk mux"
  }
  set core_middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
  puts [format "NOTE  dclk mux at x = %.1f um, core middle at %.1f um" [expr {$mux_centre / $dbu}] [expr {$core_middle / $dbu}]]
}
if {$columns_ok} {
  check [expr {[info exists port_x(pclk)] && $port_x(pclk) > $east(3)}] "pclk under the output stage, east of the line buffer"
}

# Routing layers
set min_layer [config_value $flow_dir MIN_ROUTING_LAYER]
set max_layer [config_value $flow_dir MAX_ROUTING_LAYER]
check [expr {$min_layer == "M2" && $max_layer == "M7"}] "flow routes signals on $min_layer to $max_layer (M2 to M7)"
set signal_special_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getSWires]] > 0} {
    incr signal_special_wires
  }
}

# Signal routing is read from a DEF copy, since odb offers no layer walk of a wire in Tcl.
set def_copy [file join [file dirname $database] check_floorplan_[pid].def]
write_def $def_copy
set def_file [open $def_copy]
set in_nets 0
set high_signal_wires 0
foreach line [split [read $def_file] "\n"] {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets && [regexp {(ROUTED|NEW) M[89] } $line]} {
    incr high_signal_wires
  }
}
close $def_file
file delete $def_copy
check [expr {$high_signal_wires == 0 && $signal_special_wires == 0}] \
  "no signal wiring above M7 ($high_signal_wires segments) and M8, M9 carry only supply ($signal_special_wires signal nets with special wires)"

# Supplies
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      incr open_supplies
    }
  }
}
check [expr {$open_supplies == 0}] "$open_supplies supply pins without a net"

foreach net {VDD VSS} {
  if {$legalized} {
    set grid_fault [catch {check_power_grid -net $net} message]
  } else {
    set grid_fault [catch {check_power_grid -net $net -floorplanning} message]
  }
  check [expr {!$grid_fault}] "check_power_grid -net $net [expr {$grid_fault ? $message : {}}]"
}

# Scan
set excluded [config_value $flow_dir SCAN_EXCLUDE_PATTERNS]

# scan_en reaches the flops through the port buffer and the repair and hold buffers, so its net is followed through
# buffers (never inverters).
set scan_enable_nets [dict create]
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  dict set scan_enable_nets $net 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output != "NULL" && ![dict exists $scan_enable_nets $output]} {
        lappend pending $output
      }
    }
  }
}
set plain_flops 0
set scan_flops 0
set loose_enables 0
set stitched 0
foreach inst $cells {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFHQNx* $master_name] && ![matches_any [$inst getName] $excluded]} {
    incr plain_flops
  }
  if {[string match SDFH* $master_name]} {
    incr scan_flops
    if {![dict exists $scan_enable_nets [[$inst findITerm SE] getNet]]} {
      incr loose_enables
    }
    if {[[$inst findITerm SI] getNet] != "NULL"} {
      incr stitched
    }
  }
}
check [expr {$plain_flops == 0 && $scan_flops > 0}] "$scan_flops scan flops, $plain_flops DFFHQN left outside the exclusions"
check [expr {$loose_enables == 0}] "$loose_enables scan flops with SE off the scan_en buffer tree ([dict size $scan_enable_nets] nets)"
if {$stitched == 0} {
  puts "NOTE  scan chains not stitched yet: SI of all $scan_flops scan flops open, chains not judged"
  if {[info exists ::env(CHECK_SCAN_CHAINS)] && $::env(CHECK_SCAN_CHAINS)} {
    check 0 "scan chains stitched"
  }
} else {
  check [expr {$stitched == $scan_flops}] "$stitched of $scan_flops scan flops on a chain"
}

puts "check_floorplan: $::failures failed"
exit [expr {$::failures > 0}]
