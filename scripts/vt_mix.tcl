# =============================================================================
# vt_mix.tcl
# SLVT share of the standard cells
# =============================================================================

# openroad -exit scripts/vt_mix.tcl, with OWN_FLOW, OWN_VARIANT or OWN_ODB

set project_root [file normalize [file join [file dirname [info script]] ..]]
set flow_dir     [expr {[info exists ::env(OWN_FLOW)] ? $::env(OWN_FLOW) : "$project_root/build/flow"}]
set variant      [expr {[info exists ::env(OWN_VARIANT)] ? $::env(OWN_VARIANT) : "base"}]
set odb_file     [expr {[info exists ::env(OWN_ODB)] ? $::env(OWN_ODB) : "$flow_dir/results/asap7/jaleo_nr/$variant/6_final.odb"}]
set slvt_limit   28.0

proc verdict {text status} {
  puts "vt_mix: $text"
  exit $status
}

if {![file exists $odb_file]} {
  verdict "FAIL, missing $odb_file" 2
}

if {[catch {read_db $odb_file} message]} {
  verdict "FAIL, $odb_file not read: $message" 2
}

# -----------------------------------------------------------------------------
# Count by flavour
# -----------------------------------------------------------------------------

# Counted: every standard cell instance, clock, hold and tie cells included.
# Left out: taps (CORE WELLTAP), fill and decap (CORE SPACER) and macros.
set counts    {L 0 R 0 SL 0}
set left_out  0
set unknown   {}

foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    incr left_out
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    dict set unknown [$master getName] 1
  }
}

if {[dict size $unknown] > 0} {
  verdict "FAIL, no Vt flavour for [join [lrange [dict keys $unknown] 0 4] {, }]" 1
}

set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]

if {$total == 0} {
  verdict "FAIL, no standard cells in $odb_file" 1
}

# -----------------------------------------------------------------------------
# Share
# -----------------------------------------------------------------------------

foreach {flavour name} {L LVT R RVT SL SLVT} {
  puts [format "%-5s %7d  %5.1f%%" $name [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $total}]]
}
puts [format "%-5s %7d  (taps, fill, decap and macros: %d left out)" total $total $left_out]

set share [expr {100.0 * [dict get $counts SL] / $total}]
set text  [format "SLVT %.1f%% of %d standard cells, limit %.0f%%" $share $total $slvt_limit]

if {$share > $slvt_limit} {
  verdict "FAIL, $text" 1
}

verdict "PASS, $text" 0
