# finch_dec floorplan: outline, macros, keep-outs and pins, west to east along the data flow

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc master_area {master dbu} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc excluded_from_scan {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Measured area
# Cell area counts the scan flops that replace DFFHQN after this step, and the placement repair that follows.
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master $dbu]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavor]
      && ![excluded_from_scan [$inst getName] $::env(SCAN_EXCLUDE_PATTERNS)]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set scan_growth [expr {$scan_growth + [master_area $twin $dbu] - $area}]
  }
}
set placed_area [expr {($cell_area + $scan_growth) * $::env(FLOORPLAN_PLACE_GROWTH)}]

# Outline
# Taps depend on the outline, so the core is sized twice: once without them, once with the taps that it needs.
set utilization $::env(FLOORPLAN_UTILIZATION)
set aspect $::env(FLOORPLAN_ASPECT)
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [master_area $tap_master $dbu]
set tap_pitch 25.0
set core_area [expr {($placed_area + $macro_area) / $utilization}]
set core_height [expr {sqrt($core_area / $aspect)}]
set core_width [expr {$core_area / $core_height}]
set taps [expr {($core_height / $row_height) * (2 + ceil($core_width / $tap_pitch))}]
set core_area [expr {($placed_area + $macro_area + $taps * $tap_area) / $utilization}]
set core_height [snap_down [expr {sqrt($core_area / $aspect)}] [expr {2 * $row_height}]]
set core_width [snap_up [expr {max($core_area / $core_height, $aspect * $core_height)}] $site_width]
utl::report "Floorplan: sized core [format %.3f $core_width] x [format %.3f $core_height] um"
# Frozen outline
# From RTL freeze the outline is held: FLOORPLAN_CORE_WIDTH and FLOORPLAN_CORE_HEIGHT give the core recorded then, and
# the sizing above is only reported, so that a later netlist change cannot move the die.
if {[info exists ::env(FLOORPLAN_CORE_WIDTH)] && $::env(FLOORPLAN_CORE_WIDTH) != ""} {
  set core_width $::env(FLOORPLAN_CORE_WIDTH)
  set core_height $::env(FLOORPLAN_CORE_HEIGHT)
  if {abs([snap_up $core_width $site_width] - $core_width) > 1e-6
      || abs([snap_down $core_height [expr {2 * $row_height}]] - $core_height) > 1e-6} {
    utl::error FLW 912 "Frozen core $core_width x $core_height um is off the site and double-row grid."
  }
}
set margin [expr {8 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
utl::report "Floorplan: cells [format %.0f $cell_area] um2, scan growth [format %.0f $scan_growth] um2,\
  placed estimate [format %.0f $placed_area] um2, macros [format %.0f $macro_area] um2, taps [format %.0f $taps]"
utl::report "Floorplan: core [format %.3f $core_width] x [format %.3f $core_height] um at [expr {$utilization * 100}]%,\
  aspect [format %.2f [expr {$core_width / $core_height}]]"

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
foreach grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $grid
}
source $::env(MAKE_TRACKS)
source $::env(FASTROUTE_TCL)

set core_lx $margin
set core_ly $margin
set core_ux [expr {$margin + $core_width}]
set core_uy [expr {$margin + $core_height}]

# Macros by role
set line_macros [dict create]
set coef_macros [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {$master_name == "fakeram7_256x256"} {
    if {![regexp {g_slot\[(\d+)\]\.g_half\[(\d+)\]} $name -> slot half]} {
      utl::error FLW 901 "Line-buffer macro $name has no slot and half in its name."
    }
    dict set line_macros $slot $half $inst
  } elseif {$master_name == "fakeregfile_128x64"} {
    if {![regexp {g_tile\[(\d+)\]} $name -> tile]} {
      utl::error FLW 902 "Coefficient macro $name has no tile in its name."
    }
    dict set coef_macros $tile $inst
  }
}
if {[dict size $line_macros] != 4 || [dict size $coef_macros] != 4} {
  utl::error FLW 903 "Expected 4 line slots and 4 coefficient macros,\
    found [dict size $line_macros] and [dict size $coef_macros]."
}

# A macro's pins must lie on the routing tracks of their layer. The detailed router found no path from the
# SRAMs' M4 pins while they stood half a pin off the M4 tracks (DRT-0255). Every pin of these macros is on M4 at a
# pitch of three tracks, so one pin fixes the offset. The move is downward in y, and toward the pin edge in x, so
# that macros that abut back to back never overlap.
proc track_offset {position grid_origin pitch} {
  return [expr {(($position - $grid_origin) % $pitch + $pitch) % $pitch}]
}

proc snap_pins_to_tracks {inst} {
  set block [$inst getBlock]
  set iterm ""
  foreach candidate [$inst getITerms] {
    if {[[$candidate getMTerm] getSigType] == "SIGNAL"} {
      set iterm $candidate
      break
    }
  }
  set pin_box [$iterm getBBox]
  set pin_layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set via_layer [[$pin_layer getUpperLayer] getUpperLayer]
  set row_grid [$block findTrackGrid $pin_layer]
  set column_grid [$block findTrackGrid $via_layer]
  set row_origin [lindex [$row_grid getGridY] 0]
  set row_pitch [expr {[lindex [$row_grid getGridY] 1] - $row_origin}]
  set column_origin [lindex [$column_grid getGridX] 0]
  set column_pitch [expr {[lindex [$column_grid getGridX] 1] - $column_origin}]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set dy [track_offset $pin_y $row_origin $row_pitch]
  set dx [track_offset $pin_x $column_origin $column_pitch]
  set macro_box [$inst getBBox]
  if {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2 && $dx != 0} {
    set dx [expr {$dx - $column_pitch}]
  }
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x - $dx}] [expr {$y - $dy}]
  utl::report "Macro [$inst getName]: pins moved [expr {-$dx}] nm in x and [expr {-$dy}] nm in y onto the\
    [$pin_layer getName] and [$via_layer getName] tracks"
}

proc place_on_grid {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  snap_pins_to_tracks $inst
  $inst setPlacementStatus FIRM
}

# Line buffer
# Slot s fills column s. A column's two halves abut as nearly as the row grid allows, half 0 to the north,
# flush with the north edge. Columns 0 and 2 are mirrored so that each pair's pins face its channel.
set line_master [$db findMaster fakeram7_256x256]
set line_width [expr {double([$line_master getWidth]) / $dbu}]
set line_height [expr {double([$line_master getHeight]) / $dbu}]
set channel $::env(FLOORPLAN_CHANNEL_WIDTH)
set east_width $::env(FLOORPLAN_EAST_WIDTH)
if {2 * $line_height > $core_height} {
  utl::error FLW 904 "A line-buffer column of [expr {2 * $line_height}] um does not fit a core of $core_height um."
}
set column_x(3) [snap_down [expr {$core_ux - $east_width - $line_width}] $site_width]
set column_x(2) [snap_down [expr {$column_x(3) - $channel - $line_width}] $site_width]
set column_x(1) [snap_down [expr {$column_x(2) - $line_width}] $site_width]
set column_x(0) [snap_down [expr {$column_x(1) - $channel - $line_width}] $site_width]
set north_y [expr {$core_ly + [snap_down [expr {$core_height - $line_height}] $row_height]}]
set south_y [expr {$core_ly + [snap_down [expr {$north_y - $core_ly - $line_height}] $row_height]}]
foreach slot {0 1 2 3} {
  if {$slot % 2 == 0} {
    set orientation MY
  } else {
    set orientation R0
  }
  place_on_grid [dict get $line_macros $slot 0] $column_x($slot) $north_y $orientation
  place_on_grid [dict get $line_macros $slot 1] $column_x($slot) $south_y $orientation
}

# Coefficient column
# Tile 0 is flush with the north edge and tile 3 with the south edge, the others evenly between, and every
# macro is mirrored so that its pins face the pipes to the east.
set coef_master [$db findMaster fakeregfile_128x64]
set coef_height [expr {double([$coef_master getHeight]) / $dbu}]
set coef_x [snap_down [expr {$core_lx + $::env(FLOORPLAN_COEF_FRACTION) * ($column_x(0) - $core_lx)}] $site_width]
set coef_step [expr {($core_height - $coef_height) / 3.0}]
foreach tile {0 1 2 3} {
  set offset [expr {$core_height - $coef_height - $tile * $coef_step}]
  set y [expr {$core_ly + [snap_down $offset $row_height]}]
  place_on_grid [dict get $coef_macros $tile] $coef_x $y MY
}

# dclk mux
# The mux is the root of the dclk tree, so it stands at the middle of the tree's sinks, which span the core from the
# lanes at the west edge to the output FIFO at the east edge. That middle falls in line-buffer column 0, so the mux
# stands just west of it at half the core height. place_clock_mux.tcl puts it there before global placement, and the
# clock ports enter the south edge below it.
set mux_x [snap_down [expr {$column_x(0) - $::env(FLOORPLAN_MUX_SETBACK)}] $site_width]

# Keep-outs
# Rows under 14 um beside a macro get no tap, so every such strip is blocked. A strip is measured from each
# macro edge to the core edge or to the nearest macro facing it.
set keepout [expr {round(14.0 * $dbu)}]
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc facing_gap {box boxes side core} {
  lassign $box lx ly ux uy
  switch $side {
    west  { set limit [$core xMin] }
    east  { set limit [$core xMax] }
    south { set limit [$core yMin] }
    north { set limit [$core yMax] }
  }
  foreach other $boxes {
    if {$other == $box} {
      continue
    }
    lassign $other olx oly oux ouy
    set overlap_y [expr {$oly < $uy && $ouy > $ly}]
    set overlap_x [expr {$olx < $ux && $oux > $lx}]
    if {$side == "west" && $overlap_y && $oux <= $lx} { set limit [expr {max($limit, $oux)}] }
    if {$side == "east" && $overlap_y && $olx >= $ux} { set limit [expr {min($limit, $olx)}] }
    if {$side == "south" && $overlap_x && $ouy <= $ly} { set limit [expr {max($limit, $ouy)}] }
    if {$side == "north" && $overlap_x && $oly >= $uy} { set limit [expr {min($limit, $oly)}] }
  }
  return $limit
}

set strips [dict create]
foreach box $macro_boxes {
  lassign $box lx ly ux uy
  foreach side {west east south north} {
    set limit [facing_gap $box $macro_boxes $side $core]
    switch $side {
      west  { set gap [expr {$lx - $limit}]; set strip [list $limit $ly $lx $uy] }
      east  { set gap [expr {$limit - $ux}]; set strip [list $ux $ly $limit $uy] }
      south { set gap [expr {$ly - $limit}]; set strip [list $lx $limit $ux $ly] }
      north { set gap [expr {$limit - $uy}]; set strip [list $lx $uy $ux $limit] }
    }
    if {$gap > 0 && $gap < $keepout} {
      dict set strips $strip 1
    }
  }
}
foreach strip [dict keys $strips] {
  odb::dbBlockage_create $block {*}$strip
}
set blocked [dict size $strips]
utl::report "Floorplan: $blocked hard blockages on strips under 14 um"

# Pins
# Stream pins face the input FIFO, AHB pins the register file above the lanes, pixel pins the output stage.
# Clocks enter together on the south edge under the dclk mux, and pclk under the output stage.
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

set all_ports [port_names *]
set stream_ports [port_names strm_*]
set ahb_ports [port_names ahb_*]
set pixel_ports [port_names pix_*]
set clock_ports [port_names {dpll_clk test_clk fclk}]
set pclk_port [port_names pclk]
set south_ports [port_names {dclk_rst_n pclk_rst_n test_mode scan_en scan_in[*] scan_out[*]}]
set port_count [expr {[llength $stream_ports] + [llength $ahb_ports] + [llength $pixel_ports]
  + [llength $clock_ports] + [llength $pclk_port] + [llength $south_ports]}]
if {$port_count != [llength $all_ports]} {
  utl::error FLW 905 "Pin plan covers $port_count of [llength $all_ports] ports."
}

# place_pin takes the pin's centre, so the clock pins stand half their height above the die edge, each centred on an
# M7 track. The detailed router found no path from M7 pins off the track grid (fclk, pclk).
proc on_track {x grid dbu} {
  lassign [$grid getGridPatternX 0] origin count step
  set origin [expr {double($origin) / $dbu}]
  set pitch [expr {double($step) / $dbu}]
  return [expr {$origin + round(($x - $origin) / $pitch) * $pitch}]
}

set m7_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M7]]
set east_middle [expr {($column_x(3) + $line_width + $core_ux) / 2.0}]
set clock_pitch 2.0
# The width is M7's own wire width, since the width table allows 0.032, 0.160, 0.288 um and so on, and a 0.064 um pin
# broke M7.W.3 in full3's GDS.
set clock_pin_size {0.032 0.512}
set clock_y [expr {[lindex $clock_pin_size 1] / 2.0}]
set clock_x $mux_x
foreach port $clock_ports {
  place_pin -pin_name $port -layer M7 -location [list [on_track $clock_x $m7_grid $dbu] $clock_y] -pin_size $clock_pin_size
  set clock_x [expr {$clock_x + $clock_pitch}]
}
place_pin -pin_name $pclk_port -layer M7 -location [list [on_track $east_middle $m7_grid $dbu] $clock_y] \
  -pin_size $clock_pin_size

set_io_pin_constraint -pin_names $stream_ports -region left:*
set_io_pin_constraint -pin_names $ahb_ports -region top:[format %.3f $margin]-[format %.3f $coef_x]
set_io_pin_constraint -pin_names $pixel_ports -region right:*
set_io_pin_constraint -pin_names $south_ports -region bottom:*
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks
