# dclk's low phase at every register of the dclk tree, by static timing at SS on the extracted wires
#
# A measurement for the clock tree's duty-cycle distortion, not a check: the limit (no dclk phase shorter than
# 500 ps) is checked by make switching-netlist, which simulates four of these registers with the routed delays.
# This script reads the high-rate sign-off constraints at the slow corner, walks the dclk tree from the clock mux's
# output gate through buffers, inverters and clock gates, and gives for each register clock pin the low phase
# period + (rising-edge arrival) - (falling-edge arrival). It writes one line per register and a summary per tap,
# and reports the shortest and longest phase. Inverting stages are followed, so that a register behind an odd
# number of inverters is measured on its own edges.

set database $::env(PHASE_DB)
set parasitics $::env(PHASE_SPEF)
set output $::env(PHASE_OUT)

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_{LVT,SLVT}_SS_*.lib*]] {
  if {![string match *DFFHQN*V*X* $lib]} {
    read_liberty $lib
  }
}
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $database
set ::clock_tree_built 1
read_sdc constraints/high.sdc
read_spef $parasitics

set block [ord::get_db_block]
set period [get_property [get_clocks dclk] period]
set root [$block findInst u_clock_mux.u_dclk_or]
if {$root eq "NULL"} {
  error "clock_phase: no instance u_clock_mux.u_dclk_or in $database"
}

proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Walk: each entry is an output iterm, the tap above it and whether an odd number of inverters lies above it
set queue [list [list [$root findITerm Y] - 0]]
set rows {}
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] oterm tap inverted
  set queue [lrange $queue 1 end]
  set net [$oterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set name [$inst getName]
    set below_tap [expr {[regexp {^clock_tap_dclk_[0-9]+$} $name] ? $name : $tap}]
    if {[regexp {^(BUF|HB)} $master]} {
      lappend queue [list [$inst findITerm Y] $below_tap $inverted]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      lappend queue [list [$inst findITerm Y] $below_tap [expr {1 - $inverted}]]
    } elseif {[regexp {^ICG} $master] && $pin eq "CLK"} {
      lappend queue [list [$inst findITerm GCLK] $below_tap $inverted]
    } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $master] && $pin eq "CLK"} {
      set sta_pin [pin_of $iterm]
      set rise [get_property $sta_pin arrival_max_rise]
      set fall [get_property $sta_pin arrival_max_fall]
      if {abs($rise) > 1e6 || abs($fall) > 1e6} {
        error "clock_phase: $name/CLK has no dclk arrival"
      }
      # With an odd number of inverters above it the pin falls on the source's rising edge and rises on its falling
      # edge, half a period later, within the same cycle.
      if {$inverted} {
        set low [expr {$rise - $fall}]
      } else {
        set low [expr {$period + $rise - $fall}]
      }
      lappend rows [list $name $tap $low $rise $fall]
    }
  }
}
if {[llength $rows] == 0} {
  error "clock_phase: no register found behind u_clock_mux.u_dclk_or"
}

set rows [lsort -real -index 2 $rows]
set file [open $output w]
puts $file "# register tap low_phase_ps rise_arrival_ps fall_arrival_ps (SS, high-rate constraints, $database)"
foreach row $rows {
  lassign $row name tap low rise fall
  puts $file [format "%s %s %.1f %.1f %.1f" $name $tap $low $rise $fall]
}
close $file

set taps [dict create]
foreach row $rows {
  lassign $row name tap low
  dict lappend taps $tap $low
}
dict for {tap lows} $taps {
  set lows [lsort -real $lows]
  utl::report [format "clock_phase tap %-18s %5d registers  low phase %6.1f to %6.1f ps" $tap [llength $lows] \
    [lindex $lows 0] [lindex $lows end]]
}
lassign [lindex $rows 0] first_name first_tap first_low
lassign [lindex $rows end] last_name last_tap last_low
utl::report [format "clock_phase: %d registers, dclk low phase at SS from %.1f ps (%s) to %.1f ps (%s)" \
  [llength $rows] $first_low $first_name $last_low $last_name]
