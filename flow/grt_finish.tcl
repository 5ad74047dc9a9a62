# Slew, setup and hold again after the hold repair at global route

# The stage repairs slew before it repairs hold, and its hold cells then drive what the slew repair had left: in a
# trial on full2's database, 10 signal nets were over the slew limit after the hold repair. So slew and capacitance
# are repaired once more, then setup, and hold last, since a hold repair never takes setup slack below its margin.
proc grt_summary {label} {
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  utl::report [format "Global route %s: setup WNS %.1f ps, hold WNS %.1f ps, %d slew and %d capacitance violations" \
    $label [worst_slack -max] [worst_slack -min] $slew $capacitance]
}

estimate_parasitics -global_routing
grt_summary "after hold repair"

# Slew and capacitance
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design_2.rpt
estimate_parasitics -global_routing
grt_summary "after slew repair"

# Setup, then hold
global_route -start_incremental
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing_2.rpt
estimate_parasitics -global_routing
grt_summary "after timing repair"
global_connect
