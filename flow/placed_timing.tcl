# =============================================================================
# placed_timing.tcl
# Functional timing of the placed design, by unit
# =============================================================================

# Run through the flow's environment: make place-timing. The functional SDC
# is read as sign-off reads it, with ideal clocks before the tree and
# parasitics estimated from placement.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

estimate_parasitics -placement

set block  [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/3_placed_timing.rpt w]

proc unit_of {name} {
  lindex [split [string map {\\ {}} $name] .] 0
}

# -----------------------------------------------------------------------------
# Totals
# -----------------------------------------------------------------------------

foreach corner {slow fast} {
  puts $report [format "%-6s setup WNS %8.1f ps   TNS %10.1f ps" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max]]
}

# -----------------------------------------------------------------------------
# Area by unit
# -----------------------------------------------------------------------------

set cells {}
set area  {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set unit [unit_of [$inst getName]]
  dict incr cells $unit
  dict set area $unit [expr {[dict getdef $area $unit 0.0] + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

puts $report "\n[format %-28s unit] [format %8s cells] [format %10s um2]"

foreach unit [lsort [dict keys $cells]] {
  puts $report "[format %-28s $unit] [format %8d [dict get $cells $unit]] [format %10.1f [dict get $area $unit]]"
}

# -----------------------------------------------------------------------------
# Failing endpoints by unit
# -----------------------------------------------------------------------------

set failing {}

foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -corner slow] {
  set unit [unit_of [get_full_name [get_property $path endpoint]]]
  dict incr failing $unit
}

puts $report "\nfailing setup endpoints at the slow corner by unit"

dict for {unit count} $failing {
  puts $report "[format %-28s $unit] [format %8d $count]"
}

close $report

# -----------------------------------------------------------------------------
# Worst paths
# -----------------------------------------------------------------------------

report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/3_placed_paths.rpt

puts [exec cat $::env(REPORTS_DIR)/3_placed_timing.rpt]
