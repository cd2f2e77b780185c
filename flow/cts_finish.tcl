# =============================================================================
# cts_finish.tcl
# SRAMs on the register tree, timing repair at both corners
# =============================================================================

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Leaf buffers
# -----------------------------------------------------------------------------

# A leaf buffer drives register clock pins. It qualifies for an SRAM when
# only buffers lie between it and the core_clk port, so that the SRAM clock
# is never gated.
proc ungated_core_clock {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "core_clk"}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
}

set leaves {}

foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set drives_flops 0
  foreach load [$output getITerms] {
    if {[[$load getMTerm] getName] eq "CLK" && [[[$load getInst] getMaster] isSequential]} {
      set drives_flops 1
      break
    }
  }
  if {$drives_flops && [ungated_core_clock [[$inst findITerm A] getNet]]} {
    lappend leaves $inst
  }
}

if {[llength $leaves] == 0} {
  utl::error FLW 311 "no ungated leaf buffer on core_clk"
}

# -----------------------------------------------------------------------------
# SRAM clock buffers
# -----------------------------------------------------------------------------

# Each SRAM gets a buffer of its own, driven from the input of the nearest
# leaf buffer, so it is clocked with the registers around it. The pin alone
# would add 25 fF to the leaf net. The buffer stands beside that leaf and
# drives the wire to the pin: placed at the pin, it left the wire on the
# tree net, and the frame buffer, 75 um from its leaf, was clocked 88 ps
# after the flops that launch its write data (R07 before this change).
proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set hung 0

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  if {[$clock_pin getNet] ne "NULL"} {
    continue
  }
  lassign [center [$clock_pin getBBox]] pin_x pin_y

  set nearest ""
  set nearest_distance 0
  foreach leaf $leaves {
    lassign [center [$leaf getBBox]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }

  set name   [string map {. _ \\ {} \[ _ \] _} [$inst getName]]
  set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_sram_$name]
  set net    [odb::dbNet_create $block clk_sram_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  lassign [center [$nearest getBBox]] leaf_x leaf_y
  $buffer setLocation $leaf_x $leaf_y
  $buffer setPlacementStatus PLACED
  incr hung

  utl::info FLW 312 [format "%s on %s, %.1f um from the leaf" [$inst getName] [[[$nearest findITerm A] getNet] getName] \
    [ord::dbu_to_microns $nearest_distance]]
}

global_connect

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# -----------------------------------------------------------------------------
# Constraints after the tree
# -----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival once the tree is built, so
# the SDC is read again. The flow's SDC leaves scan_en free, so the shift
# paths get hold repair with the functional ones.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc report_corners {stage} {
  set report [open $::env(REPORTS_DIR)/4_cts_timing.rpt a]
  foreach corner {slow fast} {
    puts $report [format "%-14s %-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $stage $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
  close $report
}

file delete $::env(REPORTS_DIR)/4_cts_timing.rpt
report_corners "tree"

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_corners "repaired"

report_clock_skew > $::env(REPORTS_DIR)/4_cts_skew.rpt
utl::info FLW 313 "[exec cat $::env(REPORTS_DIR)/4_cts_timing.rpt]"
