# =============================================================================
# cts_prepare.tcl
# Clock wire model and SRAM clock pins before the tree
# =============================================================================

# The tree is routed on M4 and above, so its wires are estimated as M5
# rather than by the platform's mean clock resistance, which is 2.7 times
# higher and inflates the buffer count.
set_wire_rc -clock -layer M5

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, whose arrival is not
# balanced with the registers. The SRAM clock pins are taken off the clock
# net here and hung on the register tree once it is built.
set detached 0

foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    utl::error FLW 301 "[$inst getName] has no connected clk pin"
  }
  $clock_pin disconnect
  incr detached
}

utl::info FLW 302 "$detached SRAM clock pins detached for the tree"
