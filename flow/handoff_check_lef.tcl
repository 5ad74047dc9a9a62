# Hand-off abstract read the way the chip level reads it: kit technology, cell and SRAM LEFs, then the block

set views $::env(HANDOFF_DIR)
set check_dir $::env(HANDOFF_CHECK_DIR)
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
             fakeram7_256x256.lef fakeregfile_128x64.lef} {
  read_lef -library $lef_dir/$lef
}
utl::report "handoff_check_lef: kit LEFs read, block LEF next"
read_lef -library $views/finch_dec.lef

set master [[ord::get_db] findMaster finch_dec]
if {$master eq "NULL"} {
  error "handoff_check_lef: the block LEF holds no macro finch_dec"
}
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set width [$master getWidth]
set height [$master getHeight]
set microns {value {format %.3f [expr {double($value) / $::dbu}]}}

set figures [open $check_dir/lef.tsv w]
puts $figures "macro\t[$master getType]\t[apply $microns $width]\t[apply $microns $height]"
utl::report "handoff_check_lef: MACRO finch_dec CLASS [$master getType] SIZE [apply $microns $width] BY\
  [apply $microns $height], aspect [format %.2f [expr {double($width) / $height}]]"

# Pins
# A signal pin must lie on a routing layer of the kit, on the manufacturing grid, at least as wide as the layer's
# minimum, and touch the edge of the outline. Supply pins are straps inside the outline.
set faults {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set signal [$mterm getSigType]
  set shapes 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      set layer [$box getTechLayer]
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lassign $corners x0 y0 x1 y1
      set edge inside
      if {$x0 == 0} {
        set edge west
      } elseif {$x1 == $width} {
        set edge east
      } elseif {$y0 == 0} {
        set edge south
      } elseif {$y1 == $height} {
        set edge north
      }
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        lappend faults "$name: shape on no routing layer"
        continue
      }
      if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} {
        lappend faults "$name: shape outside the outline"
      }
      foreach value $corners {
        if {$value % $grid != 0} {
          lappend faults "$name: [apply $microns $value] off the manufacturing grid"
          break
        }
      }
      if {min($x1 - $x0, $y1 - $y0) < [$layer getWidth]} {
        lappend faults "$name: narrower than the minimum width of [$layer getName]"
      }
      if {$signal ni {POWER GROUND} && $edge eq "inside"} {
        lappend faults "$name: signal pin away from the outline"
      }
      puts $figures "shape\t$name\t[$mterm getIoType]\t$signal\t[$layer getName]\t$edge\t[join [lmap value $corners {apply $microns $value}] \t]"
    }
  }
  if {$shapes == 0} {
    lappend faults "$name: no shape"
  }
}

# Pins by edge and layer
set counts {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    set box [lindex [$mpin getGeometry] 0]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set edge [expr {$x0 == 0 ? "west" : $x1 == $width ? "east" : $y0 == 0 ? "south" : $y1 == $height ? "north" : "inside"}]
    dict incr counts "$edge [[$box getTechLayer] getName]"
    break
  }
}
foreach key [lsort [dict keys $counts]] {
  utl::report "handoff_check_lef: [format %-6s [lindex $key 0]] [lindex $key 1] [dict get $counts $key] pins"
}
utl::report "handoff_check_lef: [llength [$master getMTerms]] pins"

foreach fault $faults {
  puts $figures "fault\t$fault"
}
foreach fault [lrange $faults 0 9] {
  utl::report "handoff_check_lef: $fault"
}
puts $figures "end"
close $figures
if {[llength $faults] > 0} {
  error "handoff_check_lef: [llength $faults] faults in the block LEF"
}
utl::report "handoff_check_lef: wrote $check_dir/lef.tsv"
