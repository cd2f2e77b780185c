=========================================
R02 Placement at 32 lanes
=========================================

1. Run
======

``make place-timing`` took the RTL at commit 1bf3e81 (LANES 32) through synthesis, floorplan, grid, global and
detailed placement, and timed it at the slow corner with estimated parasitics, ideal clocks, 5% OCV and the setup
uncertainty. The flow ran on 8 threads and took 21 minutes, 13 of them in timing-driven global placement. The first
placement of the compute core (commit c688138) read -92.6 ps, with the MAC broadcast at -17.8 ps. Broadcast copies kept
apart in synthesis and two-stage engine multiplies (commit 1bf3e81) cleared the MAC array.

2. Result
=========

The tool reported the following totals.

::

   slow   setup WNS    -61.6 ps   TNS     -483.1 ps
   fast   setup WNS    255.9 ps   TNS        0.0 ps

   failing setup endpoints at the slow corner by unit
   u_sequencer                        17
   u_feature_stage                     4

The worst path runs from the host row register across the clock boundary into a bank address register.

::

   Startpoint: u_ahb_regs.u_weight_loader.host_row[9]$_DFF_P_ (clocked by hclk)
   Endpoint: u_sequencer.g_bank[4].address_q[1]$_DFF_P_ (clocked by core_clk)
     4   19.9  222.8  109.2  412.3 ^ _109763_/Y (AND4x1_ASAP7_75t_SL)
     4   23.8  190.6  171.0  583.3 ^ _109869_/Y (AND2x2_ASAP7_75t_R)
                             904.2   data arrival time
                             851.3   data required time
                             -53.0   slack (VIOLATED)

3. Diagnosis
============

Both failing groups in the sequencer end at the bank address registers of the south row. The issued row register and
the host row are compared with the bank number (XNOR, AND4), merged into a bank select, and sent 11 levels deep across
the die from the centre-west to bank 4. The host row crosses from ``hclk`` and meets the 889 ps bound of the crossing.
The feature stage misses by 0.5 ps in its normalize and saturate logic. The MAC array (+19.4 ps), the deep filter
(+14.3 ps) and the accumulate loop (+41.5 ps) meet timing.

4. Fix
======

The bank one-hot is registered a cycle earlier, next to the issued row, and the host row is captured in a core
register when the synchronized request arrives, so that no decode follows the crossing. The lane count changed in the
same step (R01). The result is R03.
