# =============================================================================
# pdn.tcl
# Power grid: followpins, M9 straps, SRAM mesh up to M8
# =============================================================================

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# M9 straps run over the whole block and reach the rails by via stacks. The
# pitch keeps a strap of each net over the narrowest SRAM (16.72 um), and
# keeps the static drop under the 3% budget with bumps 50 um apart.
set m9_width   1.600
set m9_spacing 1.000
set m9_pitch   10.800
set m9_offset  3.000

define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset

# Two cuts a layer in each rail stack leave the vertical tracks beside it to
# signals. The 0.114 um cut pitch keeps pdngen's V6 and V8 arrays at the
# deck's cut spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch 0.114

# -----------------------------------------------------------------------------
# SRAM grid
# -----------------------------------------------------------------------------

# M8 straps lie over the SRAMs only. Over the rows M8 would run parallel to
# the rails and cut their stacks to M9, which pdngen can't join to a parallel
# layer. Over a macro they spread its current across the M9 straps above it.
#
# Below M8 a mesh of M5, M6 and M7 stripes collects the macro's M4 supply
# stripes. A direct M4 to M9 stack left a 1.6 um wide M7 pad at each
# crossing (M7.W.2 allows 0.64 um), and most of its V5 cuts were dropped, so
# R05 read 30% of drop at one weight bank. Cut pitches of 0.078 um (V6) and
# 0.114 um (V7, V8) keep pdngen's arrays at the deck's cut spacing.
set m5_width   0.120
set m5_spacing 0.072
set m5_pitch   2.160
set m6_width   0.288
set m6_spacing 0.096
set m6_pitch   4.320
set m7_width   0.544
set m7_spacing 0.500
set m7_pitch   5.400
set m8_width   1.600
set m8_spacing 1.000
set m8_pitch   10.800
set m8_offset  2.000

set sram_masters {}

foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $sram_masters [$master getName]] < 0} {
    lappend sram_masters [$master getName]
  }
}

define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo {2.0 2.0 2.0 2.0}

add_pdn_stripe -grid sram -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 1.000
add_pdn_stripe -grid sram -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 1.000
add_pdn_stripe -grid sram -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset 1.500
add_pdn_stripe -grid sram -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch 0.114
