# Constraint, macro and supply checks on the globally placed database

set database $::env(FLOW_DB)
set sdc $::env(FLOW_SDC)
set report_dir $::env(FLOW_REPORTS)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set ::failures 0

proc check {passed message} {
  if {$passed} {
    puts "PASS  $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

foreach file [list $database $sdc] {
  if {![file exists $file]} {
    check 0 "$file exists"
    exit 1
  }
}

foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_{LVT,SLVT}_SS_*.lib*]] {
  if {![string match *DFFHQN*V*X* $lib]} {
    read_liberty $lib
  }
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $database

# Constraints
# The SDC is read here once more, where every unmatched object prints a warning that the calling script counts.
puts "BEGIN read_sdc"
read_sdc $sdc
puts "END read_sdc"

check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks \
  > $report_dir/ci_check_setup.txt
set setup_report [open $report_dir/ci_check_setup.txt]
set setup_lines [split [read $setup_report] "\n"]
close $setup_report

# Scan inputs wait for chain stitching, so an SI pin without a net is listed apart and passes.
set block [ord::get_db_block]
set open_scan_inputs 0
set setup_faults {}
set section ""
foreach line $setup_lines {
  if {[regexp {^Warning: (.*)$} $line -> section]} {
    continue
  }
  set item [string trim $line]
  if {$item == ""} {
    continue
  }
  if {[string match "*unconstrained endpoints*" $section] && [regexp {^(.*)/SI$} $item -> owner]} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $owner]]
    if {$inst != "NULL" && [string match SDFH* [[$inst getMaster] getName]]
        && [[$inst findITerm SI] getNet] == "NULL"} {
      incr open_scan_inputs
      continue
    }
  }
  lappend setup_faults "$section $item"
}
puts "NOTE  $open_scan_inputs scan inputs (SI) open until the chains are stitched"
foreach fault [lrange $setup_faults 0 19] {
  puts "      $fault"
}
check [expr {[llength $setup_faults] == 0}] \
  "check_setup: [llength $setup_faults] unconstrained endpoints, unclocked registers, loops or generated clock faults"

# Macros
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set boxes {}
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set box [$inst getBBox]
  set name [$inst getName]
  set legal [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}
    && [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]

  # The router reaches a macro pin only on the tracks of its layer and of the layer above.
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set rows [[$block findTrackGrid $pin_layer] getGridPatternY 0]
    set columns [[$block findTrackGrid [[$pin_layer getUpperLayer] getUpperLayer]] getGridPatternX 0]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {($pin_y - [lindex $rows 0]) % [lindex $rows 2] != 0 || ($pin_x - [lindex $columns 0]) % [lindex $columns 2] != 0} {
      set legal 0
    }
  }
  foreach other $boxes {
    lassign $other lx ly ux uy
    if {[$box xMin] < $ux && $lx < [$box xMax] && [$box yMin] < $uy && $ly < [$box yMax]} {
      set legal 0
    }
  }
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  check $legal "$name fixed, inside the core, with its pins on the routing tracks and clear of other macros"
}
check [expr {$macros == 12}] "$macros macros placed (12 planned)"

# Supplies
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] != $type} {
        incr open_supplies
      }
    }
  }
}
check [expr {$open_supplies == 0}] "$open_supplies supply pins off their supply net"

# Cells are not on rows before legalization, so the grid alone is judged here and check_floorplan judges
# every instance on the placed database.
foreach net {VDD VSS} {
  set grid_fault [catch {check_power_grid -net $net -floorplanning -error_file $report_dir/ci_grid_$net.rpt} message]
  check [expr {!$grid_fault}] "check_power_grid -net $net [expr {$grid_fault ? $message : {}}]"
}

puts "ci_checks: $::failures failed"
exit [expr {$::failures > 0}]
