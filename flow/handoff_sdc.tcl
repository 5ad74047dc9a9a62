# Hand-off constraints of one mode, self-contained and resolved against the routed database

set mode $::env(HANDOFF_MODE)
set database $::env(HANDOFF_DB)
set parasitics $::env(HANDOFF_SPEF)
set constraints constraints/$mode.sdc
set output $::env(HANDOFF_DIR)/finch_dec_$mode.sdc

# Both corners
# The port budgets are set against the register whose clock arrives nearest its domain's mean, and with both corners
# loaded that register is chosen for the two corners together, so one file serves both.
source [file join [file dirname [info script]] handoff_libraries.tcl]
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [corner_libraries $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $database
foreach corner {slow fast} {
  read_spef -corner $corner $parasitics
}
set ::clock_tree_built 1
read_sdc $constraints

# Source text
set file [open $constraints]
set text [read $file]
close $file
set file [open constraints/environment.sdc]
set environment [string trimright [read $file]]
close $file

# Propagated clocks
# The mode files set them only once the tree is built, and the hand-off describes the routed block.
set built_clocks "if {\[info exists ::clock_tree_built\] && \$::clock_tree_built} {\n  set_propagated_clock \[all_clocks\]\n}"
if {[string first $built_clocks $text] < 0} {
  error "handoff_sdc $mode: the propagated-clock block of $constraints has changed form"
}
set text [string map [list $built_clocks "set_propagated_clock \[all_clocks\]"] $text]

# Environment and procedures
set lines {}
foreach line [split [string trimright $text] "\n"] {
  if {$line eq "source \[file join \[file dirname \[info script\]\] environment.sdc\]"} {
    lappend lines $environment
  } elseif {$line eq "source /opt/signoff/sdc.tcl"} {
    continue
  } else {
    lappend lines $line
  }
}
set text [join $lines "\n"]

# Reference registers
# Each at_mean_arrival call becomes the words it returned, with the register's clock pin written by name.
set resolved {}
foreach {call clock} [regexp -all -inline {\[at_mean_arrival (\w+)\]} $text] {
  set words [at_mean_arrival $clock]
  set reference ""
  if {[dict exists $words -reference_pin]} {
    set pin_name [get_full_name [dict get $words -reference_pin]]
    set matches [get_pins -quiet $pin_name]
    if {[llength $matches] != 1 || [get_full_name [lindex $matches 0]] ne $pin_name} {
      error "handoff_sdc $mode: reference pin $pin_name of $clock does not name exactly one pin"
    }
    set reference " -reference_pin \[get_pins {$pin_name}\]"
    dict set resolved $clock $pin_name
  }
  set text [string map [list $call "\[list -clock $clock$reference\]"] $text]
}

# Leftovers
if {[regexp -line {^\s*source\s} $text]} {
  error "handoff_sdc $mode: a source command is left in the hand-off constraints"
}
foreach word {at_mean_arrival mean_clock_arrival clock_tree_built} {
  if {[string first $word $text] >= 0} {
    error "handoff_sdc $mode: '$word' is left in the hand-off constraints"
  }
}

set file [open $output w]
puts $file "# finch_dec $mode mode, resolved against [file tail $database] (times in ps, capacitances in fF)"
puts $file ""
puts $file $text
close $file

dict for {clock pin_name} $resolved {
  utl::report "handoff_sdc $mode: $clock budgets referenced to $pin_name"
}
utl::report "handoff_sdc $mode: wrote $output"
