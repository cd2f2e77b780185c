# =============================================================================
# scan_swap.tcl
# Replaces every plain flop by its scan twin
# =============================================================================

# DFFHQN and SDFH have the same QN function while SE is low, so each flop is
# rebuilt in place with SE on scan_en. Until the chains are stitched after
# placement, SI takes the flop's own QN: no input floats, and each QN net
# already carries the load that its chain link will add. The reset
# synchronizer's two DFFASRHQN stages are left alone.

set db          [ord::get_db]
set block       [ord::get_db_block]
set scan_enable [$block findNet scan_en]

if {$scan_enable eq "NULL"} {
  utl::error FLW 101 "scan_en net not found"
}

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------

set swapped 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([LRS]L?)$} $master_name -> drive flavor]} {
    continue
  }

  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    utl::error FLW 102 "no scan twin for $master_name"
  }

  set name      [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net  [[$inst findITerm D] getNet]
  set out_net   [[$inst findITerm QN] getNet]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]

  [$scan_inst findITerm CLK] connect $clock_net
  [$scan_inst findITerm D]   connect $data_net
  [$scan_inst findITerm SE]  connect $scan_enable
  if {$out_net ne "NULL"} {
    [$scan_inst findITerm QN] connect $out_net
    [$scan_inst findITerm SI] connect $out_net
  }
  incr swapped
}

# -----------------------------------------------------------------------------
# Leftover flops
# -----------------------------------------------------------------------------

set plain {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match SDFH* [$master getName]]} {
    continue
  }
  if {[string match ICG* [$master getName]]} {
    continue
  }
  if {[string match *u_core_reset* [$inst getName]]} {
    continue
  }
  lappend plain "[$inst getName] ([$master getName])"
}

if {[llength $plain] > 0} {
  utl::error FLW 103 "flops without a scan twin: [join [lrange $plain 0 9] {, }]"
}

utl::info FLW 104 "$swapped flops swapped to scan flops"
