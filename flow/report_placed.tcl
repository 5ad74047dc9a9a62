# Placed figures: outline, utilization, and setup WNS and TNS per clock at the slow corner

set build $::env(FLOW_BUILD)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set database [expr {[info exists ::env(FLOW_DB)] ? $::env(FLOW_DB) : "$build/results/3_place.odb"}]

foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_{LVT,SLVT}_SS_*.lib*]] {
  if {![string match *DFFHQN*V*X* $lib]} {
    read_liberty $lib
  }
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $database
read_sdc $build/results/3_place.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Outline and utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
utl::report [format "Placed: die %.3f x %.3f um, core %.3f x %.3f um" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
utl::report [format "Placed: %d cells (taps included), %.0f um2, macros %.0f um2, utilization %.2f%%, SLVT %.1f%% of cells" \
  $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [expr {100.0 * $slvt / $cells}]]

# Setup by clock
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set worst [find_timing_paths -path_group $name -group_path_count 1 -sort_by_slack]
  if {[llength $worst] == 0} {
    utl::report [format "Placed: %-9s no timed paths" $name]
    continue
  }
  set wns [get_property [lindex $worst 0] slack]
  set tns 0.0
  set violations [find_timing_paths -path_group $name -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 0]
  foreach path $violations {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  utl::report [format "Placed: %-9s WNS %8.1f ps  TNS %10.1f ps  %d failing endpoints" \
    $name $wns $tns [llength $violations]]
}
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1
