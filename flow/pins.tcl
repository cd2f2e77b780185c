# =============================================================================
# pins.tcl
# Port placement on the edges that face their logic
# =============================================================================

set block  [ord::get_db_block]
set die_ux [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_uy [ord::dbu_to_microns [[$block getDieArea] yMax]]

# -----------------------------------------------------------------------------
# Landmarks
# -----------------------------------------------------------------------------

proc macro_box {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      set box [$inst getBBox]
      return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    }
  }
  utl::error FLW 131 "no macro matches $pattern"
}

set frame_buf [macro_box {u_frame_buf}]
set bank0     [macro_box {g_wbank\\?\[0\\?\]}]
set bank1     [macro_box {g_wbank\\?\[1\\?\]}]
set bank2     [macro_box {g_wbank\\?\[2\\?\]}]
set bank3     [macro_box {g_wbank\\?\[3\\?\]}]
set bank4     [macro_box {g_wbank\\?\[4\\?\]}]
set history   [macro_box {u_history}]

foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] eq "NULL" && ![$blockage isSoft]} {
    set keepout_lx [ord::dbu_to_microns [[$blockage getBBox] xMin]]
  }
}

# -----------------------------------------------------------------------------
# Spreading
# -----------------------------------------------------------------------------

# Pins go on the layer's tracks (12 nm plus 48 nm multiples on M4 and M5),
# spread evenly over the segment between from and to. Each pin is 240 nm
# long and ends at the die edge.
proc spread {names edge from to} {
  set die_uy [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]
  set count  [llength $names]
  set step   [expr {($to - $from) / ($count + 1)}]
  set index  0
  foreach name $names {
    incr index
    set along [expr {round(($from + $index * $step - 0.012) / 0.048) * 0.048 + 0.012}]
    switch $edge {
      west  { place_pin -pin_name $name -layer M4 -location [list 0.120 $along] -pin_size {0.240 0.024} }
      north { place_pin -pin_name $name -layer M5 -location [list $along [expr {$die_uy - 0.120}]] -pin_size {0.024 0.240} }
      south { place_pin -pin_name $name -layer M5 -location [list $along 0.120] -pin_size {0.024 0.240} }
    }
  }
}

proc ports {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  lsort -dictionary $names
}

# -----------------------------------------------------------------------------
# West edge, M4: streams, above the history
# -----------------------------------------------------------------------------

set west_from [expr {[lindex $history 3] + 2.0}]
set west_to   [expr {$die_uy - 2.0}]
set west_mid  [expr {($west_from + $west_to) / 2}]

spread [ports s_axis_*] west $west_from $west_mid
spread [ports m_axis_*] west $west_mid $west_to

# -----------------------------------------------------------------------------
# North edge, M5: AHB-Lite and interrupt, west of the keep-out
# -----------------------------------------------------------------------------

set ahb_ports [concat [ports h*] [ports irq]]
set ahb_ports [lsearch -all -inline -not -exact $ahb_ports hclk]
set ahb_ports [lsearch -all -inline -not -exact $ahb_ports hresetn]

spread $ahb_ports north 4.0 $keepout_lx

# -----------------------------------------------------------------------------
# South edge, M5: clocks, resets and scan, in the gaps of the south row
# -----------------------------------------------------------------------------

# core_clk enters alone at the mouth of channel B, next to the MAC corridor.
# The scan ports are spread over the west gap and channels A and C, where
# the chains will be stitched by location.
set west_gap  [list [expr {[lindex $frame_buf 2] + 2.0}] [expr {[lindex $bank0 0] - 2.0}]]
set channel_a [list [expr {[lindex $bank0 2] + 2.0}] [expr {[lindex $bank1 0] - 2.0}]]
set channel_b [list [expr {[lindex $bank2 2] + 2.0}] [expr {[lindex $bank3 0] - 2.0}]]
set channel_c [list [expr {[lindex $bank4 2] + 2.0}] [expr {$die_ux - 2.0}]]

set scan_west {}
set scan_a    {}
set scan_c    {}

for {set chain 0} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
  set pair [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
  switch [expr {$chain * 3 / [llength [get_ports scan_in*]]}] {
    0 { lappend scan_west {*}$pair }
    1 { lappend scan_a {*}$pair }
    2 { lappend scan_c {*}$pair }
  }
}

spread [concat hclk hresetn test_mode $scan_west] south {*}$west_gap
spread [concat core_rst_n scan_en $scan_a] south {*}$channel_a
spread core_clk south {*}$channel_b
spread $scan_c south {*}$channel_c
