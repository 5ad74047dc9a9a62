# dclk mux fixed among the pipes before global placement

# The spot is just west of line-buffer column 0, at half the core height, as the floorplan placed the clock ports
# below it. Cells go into free row spans between taps, nearest rows first.
set block [ord::get_db_block]
set core [$block getCoreArea]
set line_west [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "fakeram7_256x256"} {
    set line_west [expr {min($line_west, [[$inst getBBox] xMin])}]
  }
}
set target_x [expr {$line_west - round($::env(FLOORPLAN_MUX_SETBACK) * [$block getDbUnitsPerMicron])}]
set target_y [expr {([$core yMin] + [$core yMax]) / 2}]

set mux_cells {}
set width 0
foreach inst [$block getInsts] {
  if {[string match u_clock_mux.* [$inst getName]]} {
    lappend mux_cells $inst
    set width [expr {$width + [[$inst getMaster] getWidth]}]
  }
}

# Free spans
proc free_spans {row block} {
  set box [$row getBBox]
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      continue
    }
    set inst_box [$inst getBBox]
    if {[$inst_box yMin] < [$box yMax] && [$inst_box yMax] > [$box yMin]
        && [$inst_box xMax] > [$box xMin] && [$inst_box xMin] < [$box xMax]} {
      lappend taken [list [$inst_box xMin] [$inst_box xMax]]
    }
  }
  set spans {}
  set start [$box xMin]
  foreach range [lsort -integer -index 0 $taken] {
    lassign $range low high
    if {$low > $start} {
      lappend spans [list $start $low]
    }
    set start [expr {max($start, $high)}]
  }
  if {$start < [$box xMax]} {
    lappend spans [list $start [$box xMax]]
  }
  return $spans
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= $target_x && [$box xMax] >= $target_x} {
    lappend rows [list [expr {abs([$box yMin] - $target_y)}] $row]
  }
}
set pending $mux_cells
foreach entry [lsort -integer -index 0 $rows] {
  set row [lindex $entry 1]
  set site_width [[$row getSite] getWidth]
  set spans [lsort -integer -index 0 [lmap span [free_spans $row $block] {
    list [expr {abs(([lindex $span 0] + [lindex $span 1]) / 2 - $target_x)}] {*}$span
  }]]
  foreach span $spans {
    lassign $span distance low high

    # Centre what is left on the target, inside the span
    set need 0
    foreach inst $pending {
      set need [expr {$need + [[$inst getMaster] getWidth]}]
    }
    set start [expr {max($low, min($high - $need, $target_x - $need / 2))}]
    set x [expr {$start + (($site_width - ($start - [[$row getBBox] xMin]) % $site_width) % $site_width)}]
    while {[llength $pending] > 0} {
      set inst [lindex $pending 0]
      set cell_width [[$inst getMaster] getWidth]
      if {$x + $cell_width > $high} {
        break
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      set x [expr {$x + $cell_width}]
      set pending [lrange $pending 1 end]
    }
    if {[llength $pending] == 0} {
      break
    }
  }
  if {[llength $pending] == 0} {
    break
  }
}
if {[llength $pending] > 0} {
  utl::error FLW 906 "[llength $pending] dclk mux cells found no row span."
}
utl::report "dclk mux: [llength $mux_cells] cells fixed near ([expr {$target_x / 1000.0}], [expr {$target_y / 1000.0}]) um"
