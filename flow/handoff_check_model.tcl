# Hand-off timing model of one mode and corner, instantiated in a test top and timed in OpenSTA

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_DIR)
set check_dir $::env(HANDOFF_CHECK_DIR)
set model $views/finch_dec_${mode}_$corner.lib
set early_model $views/finch_dec_${mode}_${corner}_early.lib

source [file join [file dirname [info script]] handoff_libraries.tcl]
foreach library [corner_libraries $corner] {
  read_liberty $library
}
read_liberty -max $model
read_liberty -min $early_model
foreach library [list finch_dec_${mode}_$corner finch_dec_${mode}_${corner}_early] {
  if {[llength [get_lib_cells -quiet $library/finch_dec]] != 1} {
    error "handoff_check_model $mode $corner: library $library holds no cell finch_dec"
  }
}

# Test top
# Every port of the hand-off netlist becomes a port of the top of the same name and width.
set file [open $views/finch_dec.v]
set netlist [read $file 200000]
close $file
set declarations [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $netlist]
set ports {}
set lines {}
foreach {line direction range name} $declarations {
  lappend ports $name
  lappend lines "  $direction [string trim $range] $name;"
}
if {[llength $ports] == 0} {
  error "handoff_check_model $mode $corner: no port declarations found in $views/finch_dec.v"
}
set top $check_dir/finch_dec_top_${mode}_$corner.v
set file [open $top w]
puts $file "module finch_dec_top ([join $ports {, }]);"
puts $file [join $lines "\n"]
puts $file "  finch_dec u_block ([join [lmap name $ports {string cat .$name ( $name )}] {, }]);"
puts $file "endmodule"
close $file
read_verilog $top
link_design finch_dec_top

# Constraints of the top
# The hand-off constraints' clocks, port drivers, loads and port delays, with the port delays counted from the clock
# port because the model's arcs already hold the block's clock tree. Generated clocks, internal pins, derates and
# exceptions have no meaning on the model and are dropped. The scan ports are timed on dclk, which the model hides.
set file [open $views/finch_dec_${mode}_$corner.sdc]
set text [read $file]
close $file
set kept {}
foreach line [split $text "\n"] {
  regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
  set command [lindex [regexp -inline {^(\w+)} $line] 1]
  if {$command ni {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis set_driving_cell set_load
                   set set_input_delay set_output_delay}} {
    continue
  }
  if {[string match {*get_pins*} $line] || [string match {*dclk*} $line]} {
    continue
  }
  lappend kept $line
}
set top_constraints $check_dir/model_${mode}_$corner.sdc
set file [open $top_constraints w]
puts $file [join $kept "\n"]
close $file
read_sdc $top_constraints
sta::set_analysis_type_cmd on_chip_variation

source [file join [file dirname [info script]] handoff_check_ports.tcl]
set figures [open $check_dir/model_${mode}_$corner.tsv w]
port_figures $figures model
puts $figures "end"
close $figures
report_checks -path_delay max -format full_clock_expanded -digits 2 > $check_dir/model_${mode}_${corner}_setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 2 > $check_dir/model_${mode}_${corner}_hold.rpt
puts "handoff_check_model $mode $corner: wrote $check_dir/model_${mode}_$corner.tsv"
