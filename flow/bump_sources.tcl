# =============================================================================
# bump_sources.tcl
# Supply feed points under the bump array
# =============================================================================

# Run through the flow's environment: make bump-sources. The SoC's bumps
# stand on a 50 um grid for each rail, VSS offset by half a pitch in both
# directions. A bump's 16 um pad lands on every M9 strap of its net that
# lies under it, and each such strap gets a feed point at the bump's centre,
# or at the middle of the pad's overlap where the pad passes the strap's end.
# Bumps whose pads reach over the core's edge feed the straps under them.

read_db $::env(RESULTS_DIR)/$::env(BUMP_ODB)

set block     [ord::get_db_block]
set core      [$block getCoreArea]
set pitch     50.0
set pad_width 16.0
set min_overlap 2.0
set core_lx   [ord::dbu_to_microns [$core xMin]]
set core_ly   [ord::dbu_to_microns [$core yMin]]
set core_ux   [ord::dbu_to_microns [$core xMax]]
set core_uy   [ord::dbu_to_microns [$core yMax]]

# -----------------------------------------------------------------------------
# Straps
# -----------------------------------------------------------------------------

proc straps {net_name} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" && [$box getDY] > [$box getDX]} {
        lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
      }
    }
  }
  return $boxes
}

# -----------------------------------------------------------------------------
# Feed points
# -----------------------------------------------------------------------------

set lines {}

foreach {net_name offset} [list VDD [expr {$pitch / 2}] VSS $pitch] {
  set points {}
  set bumps  0
  set boxes  [straps $net_name]
  set reach [expr {$pad_width / 2 - $min_overlap}]
  for {set y [expr {$core_ly + $offset - $pitch}]} {$y < $core_uy + $reach} {set y [expr {$y + $pitch}]} {
    for {set x [expr {$core_lx + $offset - $pitch}]} {$x < $core_ux + $reach} {set x [expr {$x + $pitch}]} {
      set fed 0
      foreach box $boxes {
        lassign $box lx ly ux uy
        set center [expr {($lx + $ux) / 2}]
        set low    [expr {max($y - $pad_width / 2, $ly)}]
        set high   [expr {min($y + $pad_width / 2, $uy)}]
        if {abs($center - $x) <= $pad_width / 2 && $high - $low >= $min_overlap} {
          set point_y [expr {$y > $ly && $y < $uy ? $y : ($low + $high) / 2}]
          lappend points [format {["M9", %.3f, %.3f]} $center $point_y]
          set fed 1
        }
      }
      incr bumps $fed
    }
  }
  lappend lines "sources.$net_name = \[\n  [join $points ",\n  "]\n\]"
  utl::info FLW 501 "$net_name: $bumps bumps over the core, [llength $points] feed points"
}

set file [open $::env(REPORTS_DIR)/bump_sources.toml w]
puts $file [join $lines "\n"]
close $file
