# slew repair on the last global route
# The stock repair runs before timing repair, which removes buffers for setup and adds
# hold buffers, and on run 15 the routed slews at SS came out up to 1.37 times the
# global-route estimate. Electrical repair therefore runs once more at the end of the
# stage, FINAL_REPAIR_MARGIN percent below the limits, with hold repaired after it.
proc report_repair {label} {
  estimate_parasitics -global_routing
  puts [format "final_repair: %s setup %.1f ps, hold %.1f ps, slew violations %d" \
    $label [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count]]
}

proc legalize_and_route {label} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_final_$label.rpt
  report_repair $label
}

set margin $::env(FINAL_REPAIR_MARGIN)
report_repair before

repair_design -slew_margin $margin -cap_margin $margin -verbose
legalize_and_route slew

# Legalizing the hold buffers moved them up to 10 um on run 15 and cost up to 14 ps of
# the hold margin, so hold is repaired again while the legalized result is short of
# half the margin.
for {set round 1} {$round <= 3} {incr round} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  legalize_and_route hold_$round
  if {[sta::time_sta_ui [sta::worst_slack_cmd min]] >= $::env(HOLD_SLACK_MARGIN) / 2.0} {
    break
  }
}

# hold buffers get the same margin
repair_design -slew_margin $margin -cap_margin $margin -verbose
legalize_and_route hold_buffers
check_placement -verbose

report_checks -path_delay min -group_path_count 3 -format end
source $::env(FLOW_SCRIPTS)/supplies.tcl
