# Liberty timing model of finch_dec in one functional mode at one corner

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set database $::env(HANDOFF_DB)
set parasitics $::env(HANDOFF_SPEF)
set constraints $::env(HANDOFF_DIR)/finch_dec_$mode.sdc
set model_constraints $::env(HANDOFF_DIR)/logs/model_${mode}_$corner.sdc
set library_name finch_dec_${mode}_$corner
set output $::env(HANDOFF_DIR)/$library_name.lib

# One corner
# With several corners loaded, write_timing_model gives the fast model the slow clock-to-output, which hides hold
# misses at the top.
source [file join [file dirname [info script]] handoff_libraries.tcl]
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_db $database
read_spef $parasitics

# Constraints without port drivers
# write_timing_model counts an input's driving cell into every arc from that input, the clock ports' too (about
# 25 ps), and the integrating level counts its own driver again. The model therefore reads the hand-off constraints
# without set_driving_cell.
set file [open $constraints]
set text [read $file]
close $file
set kept {}
foreach line [split $text "\n"] {
  if {![string match set_driving_cell* $line]} {
    lappend kept $line
  }
}
set text [join $kept "\n"]
if {[string first set_driving_cell $text] >= 0} {
  error "handoff_timing_model $mode $corner: a set_driving_cell in $constraints is not on a line of its own"
}
set file [open $model_constraints w]
puts $file $text
close $file
read_sdc $model_constraints

write_timing_model -library_name $library_name -cell_name finch_dec $output

# Model against the block
# Every port of the block is a pin of the model, and the model has setup, hold and clock-to-output arcs.
set file [open $output]
set liberty [read $file]
close $file
set model_pins [lmap {match name} [regexp -all -inline {pin\("([^"]+)"\)} $liberty] {set name}]
set block_ports [lmap port [get_ports *] {get_full_name $port}]
utl::report "handoff_timing_model $mode $corner: [llength $model_pins] model pins, [llength $block_ports] block ports"

set failed 0
set missing {}
foreach name $block_ports {
  if {[lsearch -exact $model_pins $name] < 0} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  utl::report "handoff_timing_model $mode $corner: [llength $missing] ports are no pins of the model, first [lindex $missing 0]"
  set failed 1
}
foreach timing_type {setup_rising hold_rising rising_edge} {
  set arcs [regexp -all "timing_type : $timing_type;" $liberty]
  utl::report "handoff_timing_model $mode $corner: $arcs arcs of type $timing_type"
  if {$arcs == 0} {
    set failed 1
  }
}

if {$failed} {
  file delete $output
  error "handoff_timing_model $mode $corner: the model does not match the block"
}
utl::report "handoff_timing_model $mode $corner: wrote $output"
