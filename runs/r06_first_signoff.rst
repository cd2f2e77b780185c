=========================================
R06 First whole sign-off run
=========================================

1. Run
======

``signoff run signoff/jaleo_nr.toml`` judged the layout of R05 (commit b026ef3) in full, in both modes and at the
three corners, with the RTL and bench of that commit. It took 27 minutes. A second run of the power and drop checks
alone followed, with the feed points of the corrected bump script and the same grid.

2. Result
=========

The verdict was SIGNOFF FAIL with 22 checks passed. The failing checks printed the following lines.

::

   FAIL  rtl          4 of 6 items passed, 755 s
     fail registers: 329 of 10605 registers' next states differ from the RTL: u_act_unit.in_bias_q[0], ...
     fail macros: 4 of 2348 macro inputs differ from the RTL: u_history.u_macro/addr_in[4], ...
   FAIL  drc          3 of 4 items passed, 920 s
     fail rule/M7.W.2: 135 of 'Max. horizontal width of M7 : 640nm' at (90.48, 139.87) in jaleo_nr, ...
   FAIL  clocks       14 of 16 items passed, 1030 s
     fail port_skew/func/SS/core_clk: 0.065232 ns (at most 0.04445),
          u_mac_array.g_lane[21].u_lane.accumulate_q[12]$_DFF_P_/CLK at 0.4206, mean 0.3554; 6 of 240 port registers over
   FAIL  ir           0 of 2 items passed, 1114 s
     fail drop/VDD: 30.519 % (at most 3), 214 mV at g_wbank[2].u_wbank.u_macro (158.107, 43.176)
     fail drop/VSS: 28.759 % (at most 3), 201 mV at g_wbank[1].u_wbank.u_macro (124.857, 43.176)
   FAIL  slack        35 of 45 items passed, 709 s
     fail setup/func/SS: -0.045439 ns (at least 0), u_weight_bus.host_channel_return_q[1]$_SDFF_PN0_/QN to
          u_ahb_regs.u_weight_loader.read_return_q[24]$_DFF_P_/D; 6 of 23682 endpoints miss
     fail hold/func/SS: -0.052866 ns (at least 0), scan_in[12] to u_sequencer.word_q[26]$_DFF_P_/SI; 14 of 21855 endpoints miss
     fail removal/shift/SS: -0.11376 ns (at least 0), core_rst_n to u_core_reset.stage1_q$_DFF_PN0_/RESETN
   FAIL  electrical   7 of 13 items passed, 703 s
     fail slew/func/SS: 39 pins over; worst _085212_/A 0.3473 ns (at most 0.32)
   ERROR record       0 of 1 items passed, 0 s

Bench, coverage, mutants, gate-level runs, equivalence with the synthesized netlist, structure, crossings, LVS,
parasitics, routing, grid, power (96.2 mW), macros and constraints passed.

3. Diagnosis and fixes
======================

The causes were read from the reports, and the fixes went into R07, as the following table gives.

==============  =======================================================================  ============================================
Check           Cause                                                                    Fix
==============  =======================================================================  ============================================
slack, setup    Host weight read return crosses the die in one core cycle                Return registered in two stages
slack, hold     Chain heads behind clock gates, 90 ps after the mean arrival that the    Chains start and end on free-clock flops
                scan_in budget counts from
clocks          Six chain tails behind clock gates, up to 65 ps after the mean arrival   Same
slack, removal  Shift mode times core_rst_n into the synchronizer's clear pins, whose    False hold path with its reason, shift SDC
                output test mode does not select
electrical      A BUFx10 placement buffer drives 108 loads, 347 ps on extracted wires    Slew repaired to 80% of the limit
drc             M4 to M9 stacks over the SRAMs leave 1.6 um wide M7 pads                 Mesh of M5 to M8 stripes over the SRAMs
ir              Most V5 cuts of those stacks were dropped, so two banks hang on few       Same, and bumps at the core's edge
                cuts, and the bump script left out bumps whose pads pass the core's edge
rtl             Not found; registers that synthesis renamed or merged show as unmatched  Rerun on R07
record          No row in runs/signoff.csv yet                                           ``--record`` on the final run
==============  =======================================================================  ============================================

The grid of R07 was checked before its placement. On its floorplan database, with all unplaced cells removed and the
GDS streamed by the flow's own merge, ``signoff run --only drc`` passed (128 windows). Over one weight bank it has
1,526 V4, 280 V5, 120 V6, 40 V7 and 24 V8 arrays on VDD.
