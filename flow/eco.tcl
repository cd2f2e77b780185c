# =============================================================================
# eco.tcl
# Timing repair on the routed block, rerouting touched nets
# =============================================================================

# Run through the flow's environment in a variant of its own: make eco.
# It starts from the base variant's filled database, repairs slew, hold and
# setup at both corners with sign-off's parasitics, reroutes the nets whose pins
# changed, and writes 5_2_route.odb for the flow's fill and final steps.

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Constraints and parasitics
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Sign-off's own extraction of the start database, one file a corner
foreach {corner file} {slow SS.spef fast FF.spef} {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$file
}

proc report_corners {stage} {
  foreach corner {slow fast} {
    utl::info FLW 601 [format "%-9s %-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $stage $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
}

report_corners "start"

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Cells keep their places unless repair touches them. Masters and places
# are recorded, so that only the nets of changed cells lose their wires.
remove_fillers

set before {}

foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# Slew on extracted wires first: in R09, BUFx10 placement buffers with 76
# loads read 337 ps where the flow's estimate stood within 80% of the limit.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
repair_timing -setup -setup_margin 0 -verbose

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Rerouting
# -----------------------------------------------------------------------------

set touched {}
set changed 0

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

utl::info FLW 602 "$changed cells added, resized or moved, [dict size $touched] nets to reroute"

global_route -end_incremental

detailed_route \
  -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log \
  -verbose 1

if {![design_is_routed]} {
  utl::error FLW 603 "the ECO left unrouted nets"
}


orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
