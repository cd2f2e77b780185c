# =============================================================================
# tapcell.tcl
# Row cutting, endcaps and well taps
# =============================================================================

# -----------------------------------------------------------------------------
# Keep-out
# -----------------------------------------------------------------------------

# The row cutter clears only macros, so rows near the monitor keep-out are
# split here, with the macros' halo around it. Without that, taps and
# endcaps would land in the keep-out, and rails trimmed at its M1 to M4
# blockage would leave the cells at their ends without supply.
set block  [ord::get_db_block]
set halo_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set halo_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]

foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] eq "NULL" && ![$blockage isSoft]} {
    set box    [$blockage getBBox]
    set cut_lx [expr {[$box xMin] - $halo_x}]
    set cut_ly [expr {[$box yMin] - $halo_y}]
    set cut_ux [expr {[$box xMax] + $halo_x}]
    set cut_uy [expr {[$box yMax] + $halo_y}]
  }
}

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $cut_uy || [$box yMax] <= $cut_ly || [$box xMin] >= $cut_ux || [$box xMax] <= $cut_lx} {
    continue
  }

  set site        [$row getSite]
  set site_width  [$site getWidth]
  set name        [$row getName]
  set orient      [$row getOrient]
  set row_lx      [$box xMin]
  set row_ux      [$box xMax]
  set row_ly      [$box yMin]
  set left_sites  [expr {($cut_lx - $row_lx) / $site_width}]
  set right_x     [expr {$row_lx + int(ceil(double($cut_ux - $row_lx) / $site_width)) * $site_width}]
  set right_sites [expr {($row_ux - $right_x) / $site_width}]

  odb::dbRow_destroy $row

  if {$left_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_lx $row_ly $orient HORIZONTAL $left_sites $site_width
  }
  if {$right_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $right_x $row_ly $orient HORIZONTAL $right_sites $site_width
  }
}

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------

# Rows stop 2 um short of macros. A row segment under 14 um is removed: too
# short for a tap of its own, it would leave its cells beyond the kit's
# 30 um tap distance.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width 14
