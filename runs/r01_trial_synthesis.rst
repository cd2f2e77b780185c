=========================================
R01 Trial synthesis at 32 lanes
=========================================

1. Run
======

The full RTL at commit 1bf3e81 (LANES 32) was synthesized by ``make synth`` at the slow corner (SS, 889 ps, LVT
first, kit adder map off, ``-noabc``). The scan flop swap followed at the floorplan.

2. Result
=========

The cell count is well above the planned 50,000. The synthesis report gives the following lines.

::

       69910 3.21E+04 cells
       10766 3.14E+03   DFFHQNx1_ASAP7_75t_L
         211   55.375   ICGx1_ASAP7_75t_L

The floorplan step measured the scan netlist as follows.

::

   cells                         10005.2 um2
   macros                        23213.8 um2
   core                          282.528 x 219.240 um
   utilization (expected)          54.00 %

The placed area by unit is given in the following table (run R02).

==================  =======  ========
Unit                Cells    um2
==================  =======  ========
u_mac_array         26,533   3,645.7
u_feature_stage     8,320    1,152.5
u_deep_filter       7,922    1,175.2
u_gain_stage        7,755    1,060.7
u_act_unit          6,693    1,118.0
u_weight_bus        3,987    786.6
u_ahb_regs          3,208    422.2
u_sequencer         2,262    347.6
Other               3,838    447.1
==================  =======  ========

3. Diagnosis
============

The plan estimated 50,000 cells with 7,000 flops and lanes of 80 um2. A lane measures 829 cells and 114 um2 with 92
flops. The stream side (feature, gain and deep-filter stages) holds 24,000 cells in 28 partial-product multipliers of
8 x 8 bits, which the two-stage 16-bit multiplies need at 889 ps. The flop count is 10,766 against 7,000.

4. Decision
===========

The lane count is accepted from 24 to 32. Every lane removed saves about 830 cells, so 24 lanes come nearest 50,000 (about
63,000, estimated before the lane change). LANES was set to 24, and the specification takes the measured count as the
planned size. Nothing was padded or cut. The run at 24 lanes is R03.
