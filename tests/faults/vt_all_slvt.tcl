# =============================================================================
# vt_all_slvt.tcl
# Deliberate test bug: every cell swapped to SLVT
# =============================================================================

# Run from the project root of a scratch copy, whose final database it
# overwrites: openroad -exit tests/faults/vt_all_slvt.tcl

set odb_file build/flow/results/asap7/jaleo_nr/base/6_final.odb

read_db $odb_file

set db      [ord::get_db]
set swapped 0

foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin_name]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin ne "NULL" && $twin ne ""} {
    # Spare cells are dont-touch in the flow; the fault swaps them too, so
    # the mark is lifted for the swap and set again after it.
    set kept [$inst isDoNotTouch]
    if {$kept} { $inst setDoNotTouch 0 }
    $inst swapMaster $twin
    if {$kept} { $inst setDoNotTouch 1 }
    incr swapped
  }
}

if {$swapped == 0} {
  error "vt_all_slvt: no cell swapped"
}

puts "vt_all_slvt: $swapped cells swapped to SLVT"
write_db $odb_file
