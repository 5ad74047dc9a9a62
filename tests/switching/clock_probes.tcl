# dclk sinks for the timed switching simulation: in each quarter of the core, the flip-flop farthest from the mux

set database $::env(PROBE_DB)
set output $::env(PROBE_OUT)

read_db $database
set block [ord::get_db_block]

# dclk tree
# The tree is walked from the mux's output gate through buffers, inverters and clock gates to the flip-flop clock pins.
set root [$block findInst u_clock_mux.u_dclk_or]
if {$root eq "NULL"} {
  error "clock_probes: no instance u_clock_mux.u_dclk_or in $database"
}
set root_box [$root getBBox]
set root_x [expr {([$root_box xMin] + [$root_box xMax]) / 2}]
set root_y [expr {([$root_box yMin] + [$root_box yMax]) / 2}]

# A flip-flop behind a functional clock gate sees few edges, so a flip-flop on the ungated tree is preferred.
set sinks {}
set nets [list [list [[$root findITerm Y] getNet] 0]]
set seen {}
while {[llength $nets] > 0} {
  lassign [lindex $nets 0] net gated
  set nets [lrange $nets 1 end]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isClocked]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      lappend nets [list [[$inst findITerm Y] getNet] $gated]
    } elseif {[regexp {^ICG} $master] && $pin eq "CLK"} {
      lappend nets [list [[$inst findITerm GCLK] getNet] 1]
    } elseif {[regexp {^(SDF|DFF)} $master] && $pin eq "CLK"} {
      lappend sinks [list $inst $gated]
    }
  }
}
if {[llength $sinks] == 0} {
  error "clock_probes: no flip-flop found behind u_clock_mux.u_dclk_or"
}

# Quarters of the core
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set best {}
foreach sink $sinks {
  lassign $sink inst gated
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set quarter [expr {$y >= $middle_y ? "north" : "south"}][expr {$x >= $middle_x ? "east" : "west"}]
  set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
  set rank [expr {$gated ? $distance : $distance + 1e9}]
  if {![dict exists $best $quarter] || $rank > [lindex [dict get $best $quarter] 2]} {
    dict set best $quarter [list [$inst getName] $distance $rank $gated]
  }
}

set file [open $output w]
foreach quarter {northwest northeast southwest southeast} {
  if {![dict exists $best $quarter]} {
    close $file
    file delete $output
    error "clock_probes: no dclk flip-flop in the $quarter quarter"
  }
  lassign [dict get $best $quarter] name distance rank gated
  set microns [expr {double($distance) / [$block getDbUnitsPerMicron]}]
  puts $file "$quarter $name [format %.1f $microns] [expr {$gated ? "gated" : "ungated"}]"
}
close $file
utl::report "clock_probes: [llength $sinks] dclk flip-flops, one in each quarter written to $output"
