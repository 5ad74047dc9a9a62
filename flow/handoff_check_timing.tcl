# Hand-off netlist, parasitics and constraints of one mode, timed in OpenSTA at one corner

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_DIR)
set check_dir $::env(HANDOFF_CHECK_DIR)
set figures [open $check_dir/timing_${mode}_$corner.tsv w]

# Libraries
source [file join [file dirname [info script]] handoff_libraries.tcl]
foreach library [timing_libraries $corner $check_dir/liberty] {
  read_liberty $library
}

# Block
read_verilog $views/finch_dec.v
link_design finch_dec
read_spef $views/finch_dec.spef
read_sdc $views/finch_dec_${mode}_$corner.sdc

# Analysis settings of sign-off
# These are no SDC commands, so the hand-off constraints cannot carry them.
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Worst slack
foreach side {max min} check {setup hold} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set violators [llength [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0]]
  puts $figures "worst\t$check\t[format %.3f $worst]\t$violators"
  puts "handoff_check_timing $mode $corner: worst $check slack [format %.1f $worst] ps, $violators endpoints below 0"
  report_checks -path_delay $side -format full_clock_expanded -digits 2 > $check_dir/timing_${mode}_${corner}_$check.rpt
}

# Port figures for the timing models
# The models carry no derate, so the figures are taken once with the sign-off derates and once without.
source [file join [file dirname [info script]] handoff_check_ports.tcl]
if {$mode in {high low}} {
  port_figures $figures derated
  unset_timing_derate
  port_figures $figures plain
}

puts $figures "end"
close $figures
puts "handoff_check_timing $mode $corner: wrote $check_dir/timing_${mode}_$corner.tsv"
