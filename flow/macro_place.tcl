# =============================================================================
# macro_place.tcl
# SRAM placement along the data flow, monitor keep-out
# =============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set core  [$block getCoreArea]

set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]
set core_w  [expr {$core_ux - $core_lx}]
set core_h  [expr {$core_uy - $core_ly}]

# -----------------------------------------------------------------------------
# Macros by query
# -----------------------------------------------------------------------------

set banks {}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {g_wbank\\?\[(\d+)\\?\]} $name -> index]} {
    dict set banks $index $inst
  } elseif {[string match *u_frame_buf* $name]} {
    set frame_buf $inst
  } elseif {[string match *u_history* $name]} {
    set history $inst
  } elseif {[string match *u_state_mem* $name]} {
    set state_mem $inst
  } else {
    utl::error FLW 121 "macro $name has no place in the floorplan"
  }
}

if {[dict size $banks] != 7 || ![info exists frame_buf] || ![info exists history] || ![info exists state_mem]} {
  utl::error FLW 122 "expected seven weight banks, u_frame_buf, u_history and u_state_mem"
}

set bank_w [ord::dbu_to_microns [[[dict get $banks 0] getMaster] getWidth]]
set bank_h [ord::dbu_to_microns [[[dict get $banks 0] getMaster] getHeight]]

# -----------------------------------------------------------------------------
# Channel width
# -----------------------------------------------------------------------------

# A channel carries the merged read data of its banks north and the shared
# write data south: 512 wires on the vertical layers M3, M5 and M7, of
# which half the tracks are taken as usable next to the channel's cells and
# the grid's vias. Each side keeps the macro halo free of rows.
set channel_wires 512
set track_usage   0.5
set halo          $::env(MACRO_ROWS_HALO_X)
set tracks_per_um 0.0

foreach layer_name {M3 M5 M7} {
  set pitch [ord::dbu_to_microns [[$tech findLayer $layer_name] getPitch]]
  set tracks_per_um [expr {$tracks_per_um + 1.0 / $pitch}]
}

set channel [expr {2 * $halo + ceil($channel_wires / ($track_usage * $tracks_per_um))}]

# -----------------------------------------------------------------------------
# Monitor keep-out
# -----------------------------------------------------------------------------

set keepout_size 30.0
set keepout_cx   [expr {round(($core_lx + 0.45 * $core_w) * 1000) / 1000.0}]
set keepout_cy   [expr {round(($core_ly + 0.55 * $core_h) * 1000) / 1000.0}]
set keepout_lx   [expr {$keepout_cx - $keepout_size / 2}]
set keepout_ly   [expr {$keepout_cy - $keepout_size / 2}]
set keepout_ux   [expr {$keepout_cx + $keepout_size / 2}]
set keepout_uy   [expr {$keepout_cy + $keepout_size / 2}]

# No cells: a hard placement blockage. No wires on M1 to M4: routing
# blockages, so that signals cross on M5 to M7 only.
set keepout_dbu [lmap value [list $keepout_lx $keepout_ly $keepout_ux $keepout_uy] {ord::microns_to_dbu $value}]
set blockage    [odb::dbBlockage_create $block {*}$keepout_dbu]

foreach layer_name {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$keepout_dbu
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# The fakeram pins lie on the west edge on M4. R0 and MY keep read data at
# the bottom, MX and R180 turn it to the top. An unflipped macro needs its
# lower edge on a 48 nm multiple and a flipped one 24 nm above, so that its
# pins meet the M4 tracks.
proc place_sram {inst x y orient} {
  set flipped [expr {$orient in {MX R180}}]
  set y_nm    [expr {round($y * 1000)}]
  while {($y_nm - 24 * $flipped) % 48 != 0} {
    incr y_nm
  }
  set x_nm [expr {round($x * 1000)}]

  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu [expr {$x_nm / 1000.0}]] [ord::microns_to_dbu [expr {$y_nm / 1000.0}]]
  $inst setPlacementStatus FIRM
}

# South row flush with the south edge and ending at the east edge: banks 0
# and 1 across channel A, 2 and 3 across channel B, bank 4 facing channel C.
set south_x [expr {$core_ux - 5 * $bank_w - 3 * $channel}]
set column  [dict create 0 0.0 1 [expr {$bank_w + $channel}] 2 [expr {2 * $bank_w + $channel}] \
                         3 [expr {3 * $bank_w + 2 * $channel}] 4 [expr {4 * $bank_w + 2 * $channel}]]

foreach index {0 1 2 3 4} {
  set orient [expr {$index % 2 ? "MX" : "R180"}]
  place_sram [dict get $banks $index] [expr {$south_x + [dict get $column $index]}] $core_ly $orient
}

# North-east pair across channel D, flush with the north and east edges
set north_y [expr {$core_uy - $bank_h}]

place_sram [dict get $banks 6] [expr {$core_ux - $bank_w}] $north_y R0
place_sram [dict get $banks 5] [expr {$core_ux - 2 * $bank_w - $channel}] $north_y MY

# West: the frame buffer in the south-west corner, the history on top of it,
# both facing east towards the feature, gain and deep-filter stages.
set frame_h [ord::dbu_to_microns [[$frame_buf getMaster] getHeight]]

place_sram $frame_buf $core_lx $core_ly R180
place_sram $history $core_lx [expr {$core_ly + $frame_h}] MY

# State memory west of the keep-out, across one channel, facing it
set state_w [ord::dbu_to_microns [[$state_mem getMaster] getWidth]]
set state_h [ord::dbu_to_microns [[$state_mem getMaster] getHeight]]

place_sram $state_mem [expr {$keepout_lx - $channel - $state_w}] [expr {$keepout_cy - $state_h / 2}] MY

# -----------------------------------------------------------------------------
# Record
# -----------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/2_floorplan_macros.txt w]

puts $report [format "%-28s %10.3f um" "channel width" $channel]
puts $report [format "%-28s %10.3f %10.3f %10.3f %10.3f" "keep-out" $keepout_lx $keepout_ly $keepout_ux $keepout_uy]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  puts $report [format "%-28s %-6s %10.3f %10.3f %10.3f %10.3f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

close $report
