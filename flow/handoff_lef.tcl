# Abstract LEF of finch_dec from the routed database

set database $::env(HANDOFF_DB)
set output $::env(HANDOFF_DIR)/finch_dec.lef

read_db $database

write_abstract_lef -bloat_occupied_layers $output

# Pins against the block
# Every port of the block needs a pin with at least one shape in the abstract.
set file [open $output]
set lef [read $file]
close $file
set pin ""
set shaped {}
foreach line [split $lef "\n"] {
  if {[regexp {^  PIN (\S+)$} $line -> name]} {
    set pin $name
  } elseif {[regexp {^  END } $line]} {
    set pin ""
  } elseif {$pin ne "" && [regexp {^\s+RECT } $line]} {
    dict set shaped $pin 1
  }
}
set missing {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![dict exists $shaped [$bterm getName]]} {
    lappend missing [$bterm getName]
  }
}
utl::report "handoff_lef: [dict size $shaped] pins with shapes in the abstract, [llength $missing] ports without"
if {[llength $missing] > 0} {
  file delete $output
  error "handoff_lef: ports without a pin shape in the abstract: [join $missing {, }]"
}
utl::report "handoff_lef: wrote $output"
