# Slack of a routed database with its extracted parasitics, in one sign-off mode at one corner

# One corner a session, as sign-off times them
set ::env(CORNERS) $::env(ECO_REPORT_CORNER)
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_REPORT_DB)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_REPORT_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(ECO_REPORT_SDC)
set_propagated_clock [all_clocks]

set label "ECO $::env(ECO_REPORT_LABEL), [file rootname [file tail $::env(ECO_REPORT_SDC)]]"
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  set counts {}
  foreach side {max min} {
    lappend counts [llength [sta::find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0]]
  }
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes $corner -max_count 1000000
  set slew [regexp -all {VIOLATED} [sta::redirect_string_end]]
  utl::report [format "%s, %s: setup %.1f ps (%d endpoints), hold %.1f ps (%d endpoints), %d slew violations" \
    $label $corner [expr {[sta::worst_slack_scene $scene max] * 1e12}] [lindex $counts 0] \
    [expr {[sta::worst_slack_scene $scene min] * 1e12}] [lindex $counts 1] $slew]
}
