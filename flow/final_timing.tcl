# =============================================================================
# final_timing.tcl
# Routed timing at both corners on extracted parasitics
# =============================================================================

# The stock report reads the parasitics for one corner only, so each corner
# reads them again before the totals are taken.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report [open $::env(REPORTS_DIR)/6_final_timing.rpt w]

foreach corner {slow fast} {
  puts $report [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}

close $report

report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/6_final_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/6_final_hold_paths.rpt

utl::info FLW 401 "[exec cat $::env(REPORTS_DIR)/6_final_timing.rpt]"
