# =============================================================================
# floorplan.tcl
# Core outline, frozen, and its derivation
# =============================================================================

# Sourced ahead of the floorplan's initialization, on the scan netlist and
# before any timing repair. Utilization is counted as sign-off counts it:
# cells, taps and macros over the whole core.

set block       [ord::get_db_block]
set utilization $::env(CORE_TARGET_UTILIZATION)
set aspect      $::env(CORE_TARGET_ASPECT)

# -----------------------------------------------------------------------------
# Area of the netlist
# -----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# -----------------------------------------------------------------------------
# Grid
# -----------------------------------------------------------------------------

# Sizes in nm from here on, so that grid checks are exact.
set site_width  54
set row_height  270
set m4_pitch    48
set margin      1080
set tap_spacing 50.0

set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_area   [expr {[ord::dbu_to_microns [$tap_master getWidth]] * [ord::dbu_to_microns [$tap_master getHeight]]}]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# Taps come as two endcaps for each of about two segments per row, plus one
# for every 50 um of row in the tapcell checkerboard. Three passes settle it.
set tap_estimate 0.0

for {set pass 0} {$pass < 3} {incr pass} {
  set core_area [expr {($cell_area + $macro_area + $tap_estimate) / $utilization}]
  set height    [expr {sqrt($core_area / $aspect)}]
  set width     [expr {$aspect * $height}]
  set rows      [expr {int(round($height * 1000.0 / $row_height))}]
  set tap_estimate [expr {$rows * (4 + $width / $tap_spacing) * $tap_area}]
}

# A fakeram's M4 pins sit 60 nm above a 48 nm multiple of its lower edge, and
# the M4 tracks run at 12 nm plus 48 nm multiples. Unflipped macros therefore
# need a lower edge on a 48 nm multiple, so the row count nearest the target
# that puts the core's top there is taken for the north row. The width then
# restores the area, which leaves the aspect ratio within 1% of its target.
set target_rows $rows

foreach offset {0 1 -1 2 -2 3 -3 4 -4} {
  set rows [expr {$target_rows + $offset}]
  if {($margin + $rows * $row_height) % $m4_pitch == 0} {
    break
  }
}

set core_height [expr {$rows * $row_height}]
set core_width  [expr {int(round($core_area * 1.0e6 / $core_height / $site_width)) * $site_width}]

# The outline was frozen with the RTL on R09's scan netlist (804 rows by
# 280.638 um). A later netlist keeps it, and the derivation above only
# reports how far its own area would move the outline.
set derived_width $core_width
set derived_rows  $rows
set rows          804
set core_height   [expr {$rows * $row_height}]
set core_width    280638

set core_box [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set die_box  [list 0 0 [expr {2 * $margin + $core_width}] [expr {2 * $margin + $core_height}]]

set ::env(CORE_AREA) [lmap value $core_box {expr {$value / 1000.0}}]
set ::env(DIE_AREA)  [lmap value $die_box {expr {$value / 1000.0}}]

# -----------------------------------------------------------------------------
# Record
# -----------------------------------------------------------------------------

# The scan netlist's cell area travels with the database, so that later
# checks count utilization on it rather than on the repaired netlist.
odb::dbDoubleProperty_create $block scan_cell_area $cell_area

set expected [expr {100.0 * ($cell_area + $macro_area + $tap_estimate) / ($core_width * $core_height / 1.0e6)}]

set report [open $::env(REPORTS_DIR)/2_floorplan_outline.txt w]
puts $report [format "%-24s %12.1f um2" "cells" $cell_area]
puts $report [format "%-24s %12.1f um2" "macros" $macro_area]
puts $report [format "%-24s %12.1f um2" "taps (estimate)" $tap_estimate]
puts $report [format "%-24s %12.3f x %.3f um" "core" [expr {$core_width / 1000.0}] [expr {$core_height / 1000.0}]]
puts $report [format "%-24s %12d" "rows" $rows]
puts $report [format "%-24s %12.3f x %.3f um" "core from this netlist" [expr {$derived_width / 1000.0}] \
  [expr {$derived_rows * $row_height / 1000.0}]]
puts $report [format "%-24s %12.3f" "aspect" [expr {double($core_width) / $core_height}]]
puts $report [format "%-24s %12.2f %%" "utilization (expected)" $expected]
close $report

utl::info FLW 111 "core $::env(CORE_AREA), die $::env(DIE_AREA), [format %.2f $expected]% expected"

# -----------------------------------------------------------------------------
# Repair margin
# -----------------------------------------------------------------------------

# The floorplan's repair times wireless paths with ideal clocks; the setup
# margin of config.mk is for the repair after global route.
set ::env(SETUP_SLACK_MARGIN) 0
