# =============================================================================
# cts_finish.tcl
# SRAMs on the register tree, timing repair at both corners
# =============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# -----------------------------------------------------------------------------
# Clock wire rules
# -----------------------------------------------------------------------------

# The tree builder's rules double the spacing on every layer. On M1 and M2,
# where the wires reach the pins beside the rails, that spacing cannot be
# kept, and a detailed route checked again with no change flagged it on
# R16 (1,099 markers on 373 of 408 nets). The rules start at M3.
foreach rule [$block getNonDefaultRules] {
  foreach name {M1 M2} {
    set layer      [$tech findLayer $name]
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL"} {
      $layer_rule setSpacing [$layer getSpacing]
    }
  }
}

# -----------------------------------------------------------------------------
# Tree nets free of clock gates
# -----------------------------------------------------------------------------

# A net qualifies for an SRAM clock when only buffers lie between it and
# the core_clk port, so that the SRAM clock is never gated.
proc ungated_core_clock {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "core_clk"}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# -----------------------------------------------------------------------------
# Registers, taps and arrivals
# -----------------------------------------------------------------------------

# Registers clocked through a net, across buffers and clock gates
proc branch_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend pins $iterm
    } else {
      set output [[$iterm getInst] getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pins {*}[branch_registers [$output getNet]]
      }
    }
  }
  return $pins
}

# Late arrival of core_clk at a pin, or "" on another clock
proc pin_arrival {iterm} {
  set pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "lib_pin_name == [[$iterm getMTerm] getName]"]
  if {"core_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    return ""
  }
  get_property $pin arrival_max_rise
}

# Points on the nets driven by tree buffers, delay chains included, with no
# clock gate between them and core_clk: each load pin of such a net, with
# the net, the pin's arrival and its place. A branch taken at a load pin
# adds only a short wire to the net.
proc tree_taps {block} {
  set taps {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match clkbuf_sram_* $name]} {
      continue
    }
    set output [$inst findITerm Y]
    set net    [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![ungated_core_clock $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [string match clkbuf_sram_* [[$iterm getInst] getName]]} {
        continue
      }
      set arrival [pin_arrival $iterm]
      if {[string is double -strict $arrival]} {
        lappend taps [list $net $arrival {*}[center [[$iterm getInst] getBBox]]]
      }
    }
  }
  return $taps
}

# The tap point nearest in arrival to want, below limit, with 0.2 ps a um
# of distance added, within reach of (x, y)
proc pick_tap {taps want limit x y {reach_um 100.0}} {
  set reach [ord::microns_to_dbu $reach_um]
  set best  ""
  set best_cost 0
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$distance > $reach || $arrival >= $limit} {
      continue
    }
    set cost [expr {abs($arrival - $want) + 0.2 * [ord::dbu_to_microns $distance]}]
    if {$best eq "" || $cost < $best_cost} {
      set best      $tap
      set best_cost $cost
    }
  }
  return $best
}

# -----------------------------------------------------------------------------
# Branch balancing
# -----------------------------------------------------------------------------

# A branch is a clock gate, a leaf buffer or a register on a trunk net. One
# whose registers come early gets a chain of delay buffers at its input, and
# one that comes late is left as it is. Moving late branches to earlier tree
# nets, as R15 to R17 did, loaded those nets and made others late: on R18's
# placement it took the latest register from 329.4 to 341.4 ps, against
# 329.4 ps with no moves.
set delay_buffer   BUFx2_ASAP7_75t_L
set balance_tol    12.0
set balance_passes 5

# A delay buffer makes a branch's registers launch later. Where one of them
# launches a path with less than launch_guard ps of setup slack on
# estimated wires, the branch is delayed only to within launch_band ps
# below the target, which keeps it inside the tree plan's 30 ps. On R21's
# global route the host read return (u_weight_bus.host_channel_return_q
# into u_weight_loader.read_pipe_q) was launched from a leaf that a 29.5 ps
# delay buffer had taken from the early side of the median to the late
# end of the spread, 34.6 ps after its capture.
set launch_guard 40.0
set launch_band  24.0

# Worst setup slack of the paths that a branch's registers launch
proc launch_slack {registers} {
  set worst 1e9
  foreach register $registers {
    foreach pin [get_pins -of_objects [get_cells [[$register getInst] getName]] -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack]} {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  return $worst
}

# Branch inputs: the clock pin of each clock gate on core_clk, and the input
# of each tree buffer that drives registers with no gate between.
proc branch_inputs {block} {
  set inputs {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set clock [[$inst findITerm CLK] getNet]
      if {$clock ne "NULL" && [ungated_core_clock $clock]} {
        lappend inputs [$inst findITerm CLK]
      }
    } elseif {[string match BUF* $master] && [ungated_core_clock [[$inst findITerm A] getNet]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
        continue
      }
      # A trunk buffer that also drives registers is no branch, since other
      # branches lie below it, so each of those registers is one. The tree
      # builder hangs a few on trunk nets, up to 60 ps early. A leaf buffer
      # for them made some 30 ps late on R18's placement.
      set registers {}
      set leaf 1
      foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load [[$iterm getInst] getMaster]
        if {[$load isSequential] && ![string match ICG* [$load getName]] && ![$load isBlock]} {
          lappend registers $iterm
        } else {
          set leaf 0
        }
      }
      if {[llength $registers] == 0} {
        continue
      }
      if {$leaf} {
        lappend inputs [$inst findITerm A]
      } else {
        lappend inputs {*}$registers
      }
    }
  }
  return $inputs
}

set_propagated_clock [all_clocks]
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# -----------------------------------------------------------------------------
# Clock gate sizes
# -----------------------------------------------------------------------------

# cts_prepare.tcl places every gate as an ICGx5. A gate's clock pin takes
# the same 2.3 fF in each size, but its internal energy a cycle grows with
# the size (1.6 fJ for ICGx5, 1.3 for ICGx4, 1.1 for ICGx3 and 0.8 for
# ICGx2 at TT, enabled), and the gates toggle every cycle. Each gate takes
# the smallest size whose worst slew at its registers stays within
# CLOCK_GATE_SLEW ps on estimated wires at the slowest corner loaded. The
# registers' clock energy does not rise with slew in these libraries.
proc gate_slew {gate} {
  set worst 0.0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin  [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "lib_pin_name == [[$iterm getMTerm] getName]"]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

if {[info exists ::env(CLOCK_GATE_SLEW)] && $::env(CLOCK_GATE_SLEW) ne ""} {
  estimate_parasitics -placement
  set gate_sizes {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
  set sized {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ICGx5_ASAP7_75t_L" || [[$inst findITerm GCLK] getNet] eq "NULL"} {
      continue
    }
    foreach size $gate_sizes {
      $inst swapMaster [$db findMaster $size]
      if {$size eq [lindex $gate_sizes end] || [gate_slew $inst] <= $::env(CLOCK_GATE_SLEW)} {
        dict incr sized $size
        break
      }
    }
  }
  utl::info FLW 319 "clock gate sizes within $::env(CLOCK_GATE_SLEW) ps: $sized"

  # A gate whose registers then come late against the median register is
  # taken a size up at a time, since the balancing below only delays early
  # branches.
  estimate_parasitics -placement
  set arrivals {}
  foreach register [branch_registers [lindex [[$block findBTerm core_clk] getNet] 0]] {
    set arrival [pin_arrival $register]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  set sorted [lsort -real $arrivals]
  set median [lindex $sorted [expr {[llength $sorted] / 2}]]
  set upsized 0
  foreach inst [$block getInsts] {
    set size [lsearch $gate_sizes [[$inst getMaster] getName]]
    if {$size < 0 || [[$inst findITerm GCLK] getNet] eq "NULL"} {
      continue
    }
    while {$size < [llength $gate_sizes] - 1} {
      set registers [lmap register [branch_registers [[$inst findITerm GCLK] getNet]] {pin_arrival $register}]
      set registers [lsearch -all -inline -not -exact $registers ""]
      if {[llength $registers] == 0
          || [tcl::mathop::+ {*}$registers] / [llength $registers] <= $median + $::env(CLOCK_GATE_LATE)} {
        break
      }
      incr size
      $inst swapMaster [$db findMaster [lindex $gate_sizes $size]]
      incr upsized
    }
  }
  utl::info FLW 320 [format "median register at %.1f ps, %d size steps up for late gates" $median $upsized]
  detailed_placement
}

set inserted 0

for {set pass 1} {$pass <= $balance_passes} {incr pass} {
  estimate_parasitics -placement

  set branches {}
  set arrivals {}
  foreach input [branch_inputs $block] {
    set master [[$input getInst] getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      set below [list $input]
    } else {
      set below [branch_registers [[[$input getInst] getFirstOutput] getNet]]
    }
    set registers {}
    foreach register $below {
      set arrival [pin_arrival $register]
      if {[string is double -strict $arrival]} {
        lappend registers $arrival
        lappend arrivals $arrival
      }
    }
    if {[llength $registers] > 0} {
      lappend branches [list $input [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}] $below]
    }
  }
  set sorted [lsort -real $arrivals]
  set target [lindex $sorted [expr {[llength $sorted] / 2}]]

  set added   0
  set guarded 0
  foreach branch $branches {
    lassign $branch input mean below
    set inst [$input getInst]
    lassign [center [$inst getBBox]] x y

    if {$mean > $target + $balance_tol} {
      continue
    }

    set missing [expr {$target - $mean}]
    if {$missing <= $balance_tol} {
      continue
    }
    if {[launch_slack $below] < $launch_guard} {
      incr guarded
      set missing [expr {$missing - $launch_band}]
      if {$missing <= $balance_tol} {
        continue
      }
    }
    set stages [expr {max(1, int(round($missing / 16.0)))}]
    for {set stage 0} {$stage < $stages} {incr stage} {
      set feed   [$input getNet]
      set buffer [odb::dbInst_create $block [$db findMaster $delay_buffer] clkdelay_${pass}_$inserted]
      set net    [odb::dbNet_create $block clkdelay_net_${pass}_$inserted]
      $net setSigType CLOCK
      $input disconnect
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      $input connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr inserted
      incr added
    }
  }
  utl::info FLW 317 [format "balancing pass %d: target %.1f ps, %d registers from %.1f to %.1f ps, %d delay buffers added, %d early branches held by their launch slack" \
    $pass $target [llength $sorted] [lindex $sorted 0] [lindex $sorted end] $added $guarded]
  if {$added == 0} {
    break
  }
  global_connect
  detailed_placement
}

# -----------------------------------------------------------------------------
# SRAM clock buffers
# -----------------------------------------------------------------------------

# Registers whose outputs reach an SRAM's inputs through logic
proc launching_registers {sram} {
  set registers {}
  set visited   {}
  set pending   {}
  foreach iterm [$sram getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk" && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  while {[llength $pending] > 0 && [dict size $visited] < 20000} {
    set pending [lassign $pending net]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[dict exists $visited [$inst getName]]} {
      continue
    }
    dict set visited [$inst getName] 1
    set master [$inst getMaster]
    if {[$master isSequential]} {
      if {![$master isBlock] && [$inst findITerm CLK] ne "NULL"} {
        lappend registers $inst
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  return $registers
}

# Each SRAM is clocked with the core_clk registers that launch into it. Its
# own buffer is taken off a tree net at one of the net's load pins, of the
# right arrival and near the SRAM's clock pin, and stands there. Hung on the
# nearest leaf instead, the frame buffer was clocked 130 ps after its
# write-data registers, and hold repair then took thousands of buffers at
# its inputs (R09 tree). Standing at a tree buffer up to 100 um away and
# driving the wire to the pin (R19), three SRAMs came 22 to 32 ps late at
# FF on extracted wires while they were within 15 ps at SS, since wire
# delay shrinks less from SS to FF than cell delay does; a short wire keeps
# the branch's make-up close to a register's. The first guess allows 25 ps
# for the buffer, and later passes correct it with the delay measured from
# the buffer's input to the pin.
# Where no tree net of the right arrival comes within 40 um of the pin, the
# buffer stands half way from the tap to the pin, so that the tree net and
# the buffer each drive half the wire, which halves the wire's own delay.
proc sram_buffer_place {tap_x tap_y pin_x pin_y} {
  if {abs($tap_x - $pin_x) + abs($tap_y - $pin_y) <= [ord::microns_to_dbu 40.0]} {
    return [list $tap_x $tap_y]
  }
  list [expr {($tap_x + $pin_x) / 2}] [expr {($tap_y + $pin_y) / 2}]
}

set sram_buffer  BUFx12f_ASAP7_75t_L
set sram_rule    [$block findNonDefaultRule CTS_NDR_0]
set sram_tol     6.0
set sram_targets {}
set sram_reach   {}

estimate_parasitics -placement
set taps [tree_taps $block]
if {[llength $taps] == 0} {
  utl::error FLW 311 "no ungated buffer on core_clk"
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  if {[$clock_pin getNet] ne "NULL"} {
    continue
  }
  lassign [center [$clock_pin getBBox]] pin_x pin_y

  set launches {}
  foreach register [launching_registers $inst] {
    set arrival [pin_arrival [$register findITerm CLK]]
    if {[string is double -strict $arrival]} {
      lappend launches $arrival
    }
  }
  if {[llength $launches] == 0} {
    utl::error FLW 314 "no core_clk register launches into [$inst getName]"
  }
  set target [expr {[tcl::mathop::+ {*}$launches] / [llength $launches]}]

  foreach reach {30.0 60.0 100.0 160.0} {
    set tap [pick_tap $taps [expr {$target - 25.0}] [expr {$target - 10.0}] $pin_x $pin_y $reach]
    if {$tap ne ""} {
      break
    }
  }
  if {$tap eq ""} {
    utl::error FLW 315 "no ungated tree net within $reach um of [$inst getName]"
  }
  dict set sram_reach [$inst getName] $reach
  lassign $tap tap_net tap_arrival tap_x tap_y

  set name   [string map {. _ \\ {} \[ _ \] _} [$inst getName]]
  set buffer [odb::dbInst_create $block [$db findMaster $sram_buffer] clkbuf_sram_$name]
  set net    [odb::dbNet_create $block clk_sram_$name]
  $net setSigType CLOCK
  $net setNonDefaultRule $sram_rule
  [$buffer findITerm A] connect $tap_net
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  $buffer setLocation {*}[sram_buffer_place $tap_x $tap_y $pin_x $pin_y]
  $buffer setPlacementStatus PLACED

  dict set sram_targets [$inst getName] [list $buffer $target $pin_x $pin_y]
  utl::info FLW 312 [format "%s on %s (%.1f ps, %.1f um from its pin), %d launching registers at %.1f ps mean" \
    [$inst getName] [$tap_net getName] $tap_arrival \
    [ord::dbu_to_microns [expr {abs($tap_x - $pin_x) + abs($tap_y - $pin_y)}]] [llength $launches] $target]
}

global_connect
detailed_placement

# A new tap changes the wire to the buffer and so the delay, and a pass can
# land further off than the one before it, so each SRAM ends on the best
# tap seen.
set sram_best {}

for {set pass 1} {$pass <= 5} {incr pass} {
  estimate_parasitics -placement
  set taps  [tree_taps $block]
  set moved 0
  dict for {sram entry} $sram_targets {
    lassign $entry buffer target pin_x pin_y
    set sram_inst [$block findInst $sram]
    set now       [pin_arrival [$sram_inst findITerm clk]]
    set input     [$buffer findITerm A]
    set excess    [expr {$now - $target}]
    if {![dict exists $sram_best $sram] || abs($excess) < [lindex [dict get $sram_best $sram] 0]} {
      dict set sram_best $sram [list [expr {abs($excess)}] [$input getNet] {*}[$buffer getLocation]]
    }
    if {abs($excess) <= $sram_tol || $pass == 5} {
      continue
    }

    # The buffer drives the wire to the pin, which adds about 0.1 ps a um.
    lassign [$buffer getLocation] buffer_x buffer_y
    set buffer_um [ord::dbu_to_microns [expr {abs($buffer_x - $pin_x) + abs($buffer_y - $pin_y)}]]
    set delay     [expr {$now - [pin_arrival $input]}]
    set reach     [ord::microns_to_dbu [dict get $sram_reach $sram]]
    set tap       ""
    set best_cost 1e9
    foreach candidate $taps {
      lassign $candidate tap_net tap_arrival tap_x tap_y
      set distance [expr {abs($tap_x - $pin_x) + abs($tap_y - $pin_y)}]
      set tap_um   [ord::dbu_to_microns $distance]
      set cost     [expr {abs($tap_arrival + $delay + 0.1 * ($tap_um - $buffer_um) - $target) + 0.05 * $tap_um}]
      if {$distance <= $reach && $cost < $best_cost} {
        set tap       $candidate
        set best_cost $cost
      }
    }
    if {$tap eq ""} {
      continue
    }
    lassign $tap tap_net tap_arrival tap_x tap_y
    lassign [sram_buffer_place $tap_x $tap_y $pin_x $pin_y] place_x place_y
    if {$tap_net eq [$input getNet] && abs($place_x - $buffer_x) + abs($place_y - $buffer_y) < [ord::microns_to_dbu 2.0]} {
      continue
    }
    $input disconnect
    $input connect $tap_net
    $buffer setLocation {*}[sram_buffer_place $tap_x $tap_y $pin_x $pin_y]
    $buffer setPlacementStatus PLACED
    incr moved
    utl::info FLW 318 [format "%s %+.1f ps from its registers, moved to %s (%.1f ps, %.1f um from its pin)" $sram \
      $excess [$tap_net getName] $tap_arrival [ord::dbu_to_microns [expr {abs($tap_x - $pin_x) + abs($tap_y - $pin_y)}]]]
  }
  if {$moved == 0} {
    break
  }
  detailed_placement
}

set restored 0
dict for {sram entry} $sram_targets {
  set buffer [lindex $entry 0]
  set input  [$buffer findITerm A]
  lassign [dict get $sram_best $sram] excess best best_x best_y
  if {[$input getNet] ne $best || [lrange [$buffer getLocation] 0 1] ne [list $best_x $best_y]} {
    $input disconnect
    $input connect $best
    $buffer setLocation $best_x $best_y
    $buffer setPlacementStatus PLACED
    incr restored
  }
}
if {$restored > 0} {
  detailed_placement
}

# An SRAM still off by more than sram_tol then tries the taps that the
# passes' model ranks best, each one connected and timed on estimated
# wires, and keeps the one measured closest to its registers, the present
# tap included. On R21's placement the passes left g_wbank[5] 42 ps late:
# its buffer and wire took 58 ps against the 25 ps of the first guess, and
# no tap within its reach of 60 um was ranked better than its own. Moves by
# the model alone with a wider reach left several SRAMs 6 to 40 ps late
# pass after pass, since far taps took more than the model's wire delay
# and SRAMs on a shared tree net moved each other.
set sram_tries 4

proc sram_connect {buffer net x y} {
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -placement
  set taps  [tree_taps $block]
  set moved 0
  dict for {sram entry} $sram_targets {
    lassign $entry buffer target pin_x pin_y
    set sram_inst [$block findInst $sram]
    set clock_pin [$sram_inst findITerm clk]
    set input     [$buffer findITerm A]
    set now       [pin_arrival $clock_pin]
    if {abs($now - $target) <= $sram_tol} {
      continue
    }
    lassign [$buffer getLocation] buffer_x buffer_y
    set delay   [expr {$now - [pin_arrival $input]}]
    set wire_um [ord::dbu_to_microns [expr {abs($buffer_x - $pin_x) + abs($buffer_y - $pin_y)}]]
    set reach   [ord::microns_to_dbu [expr {max(100.0, [dict get $sram_reach $sram])}]]

    # The best-ranked load pin of each tree net within reach
    set ranked {}
    foreach candidate $taps {
      lassign $candidate tap_net tap_arrival tap_x tap_y
      set distance [expr {abs($tap_x - $pin_x) + abs($tap_y - $pin_y)}]
      if {$distance > $reach || $tap_net eq [$input getNet]} {
        continue
      }
      set tap_um [ord::dbu_to_microns $distance]
      lassign [sram_buffer_place $tap_x $tap_y $pin_x $pin_y] x y
      set buffer_um [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
      set cost   [expr {abs($tap_arrival + $delay + 0.1 * ($buffer_um - $wire_um) - $target) + 0.05 * $tap_um}]
      set key    [$tap_net getName]
      if {![dict exists $ranked $key] || $cost < [lindex [dict get $ranked $key] 0]} {
        dict set ranked $key [list $cost $tap_net $tap_x $tap_y $tap_um]
      }
    }
    set ranked [lrange [lsort -real -index 0 [dict values $ranked]] 0 [expr {$sram_tries - 1}]]

    lassign [$buffer getLocation] best_x best_y
    set best_net   [$input getNet]
    set best_error [expr {abs($now - $target)}]
    set best_um    -1
    foreach candidate $ranked {
      lassign $candidate cost tap_net tap_x tap_y tap_um
      lassign [sram_buffer_place $tap_x $tap_y $pin_x $pin_y] x y
      sram_connect $buffer $tap_net $x $y
      estimate_parasitics -placement
      set error [expr {abs([pin_arrival $clock_pin] - $target)}]
      if {$error < $best_error} {
        set best_net   $tap_net
        set best_error $error
        set best_um    $tap_um
        lassign [list $x $y] best_x best_y
      }
    }
    sram_connect $buffer $best_net $best_x $best_y
    if {$best_um >= 0} {
      incr moved
    }
    utl::info FLW 321 [format "round %d: %s %+.1f ps from its registers, %d taps tried, %.1f ps off on %s%s" \
      $round $sram [expr {$now - $target}] [llength $ranked] $best_error [$best_net getName] \
      [expr {$best_um >= 0 ? [format " (moved, %.1f um from its pin)" $best_um] : " (kept)"}]]
  }
  detailed_placement
  if {$moved == 0} {
    break
  }
}

# -----------------------------------------------------------------------------
# Constraints after the tree
# -----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival once the tree is built, so
# the SDC is read again. The flow's SDC leaves scan_en free, so the shift
# paths get hold repair with the functional ones.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

dict for {sram entry} $sram_targets {
  utl::info FLW 316 [format "%s clocked at %.1f ps, its launching registers at %.1f ps" $sram \
    [pin_arrival [[$block findInst $sram] findITerm clk]] [lindex $entry 1]]
}

proc report_corners {stage} {
  set report [open $::env(REPORTS_DIR)/4_cts_timing.rpt a]
  foreach corner {slow fast} {
    puts $report [format "%-14s %-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $stage $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
  close $report
}

file delete $::env(REPORTS_DIR)/4_cts_timing.rpt
report_corners "tree"

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# The setup margin of config.mk is for the repair after global route.
set route_setup_margin $::env(SETUP_SLACK_MARGIN)
set ::env(SETUP_SLACK_MARGIN) 0
repair_timing_helper
set ::env(SETUP_SLACK_MARGIN) $route_setup_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_corners "repaired"

report_clock_skew > $::env(REPORTS_DIR)/4_cts_skew.rpt
utl::info FLW 313 "[exec cat $::env(REPORTS_DIR)/4_cts_timing.rpt]"

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

source $::env(FLOW_DIR)/spare_cells.tcl
